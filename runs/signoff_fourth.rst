Fourth whole sign-off run, recorded
===================================

The whole sign-off ran with ``--record`` on commit ``f1f55c2``, on the layout
``route_credits`` that ``make signoff`` had built from a clean checkout in the third
run. The flow, rebuilt in the working tree from the same RTL and scripts, gave a DEF
and a synthesized netlist byte-identical to the clean checkout's. The bench carries
the power-up fix of the link partner (commit ``3fcc535``) and the exact-timing cases
of commit ``93f3bc7``.

The verdict is SIGNOFF PASS: every check that applies passed in both modes at SS, TT
and FF. The run wrote its 19 main figures to ``runs/signoff.csv``, which later runs
compare against. It took 76 minutes on four cores.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS soldotna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (floorplan, GDS layers, SLVT share, scan shift, four-state
reset run, clock skew) were run again on the same layout after it and passed.

What the run does not judge: ``lock`` compares the limits with their locked copies
only where those are present, and the clean checkout of the third run had none. The
ASAP7 kit has no antenna rules and no device-level LVS deck, so LVS traces metal to
the cells' pins only. Timing, power and drop through the memories rest on their
typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (clean checkout)
     - Fourth run
   * - Setup slack, functional SS (ps)
     - +45.5
     - +45.5
   * - Hold slack, worst (ps)
     - +5.8 (FF)
     - +5.8 (FF)
   * - Static drop, worse rail
     - 9.95 mV (1.58%)
     - 9.95 mV (1.58%)
   * - Power, bench workload (mW)
     - 73.1
     - 73.1
   * - Mutants caught, all and control
     - 96.7% and 95%
     - 100% and 100%
   * - Gate-level runs passed
     - 22 of 24
     - 24 of 24
   * - Verdict
     - FAIL (gatesim, record)
     - PASS
