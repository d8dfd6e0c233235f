Third whole sign-off run, from a clean checkout
===============================================

The run cloned commit ``f1558ff`` into an empty folder, linked ``build`` to an empty scratch
folder and ran ``make signoff``. It rebuilt the reduced stack, synthesis, the layout
to GDS and the hand-off views, ran the whole sign-off in both modes at every corner,
and then the project's own checks. It took 93 minutes on four cores, 75 of them in
the sign-off command. The RTL carries the change after the freeze (commit
``55cf1aa``: block-side credit counts and the stop after a fatal error). The layout,
``route_credits``, has the same die as ``route_buffers`` and 53,273 cells at
synthesis by the sign-off's count.

The run's verdict is SIGNOFF FAIL, with 26 checks passed and two failed. The
constraint audit (sdc, constrained, exceptions, clocks), routing and goals, which had
given no verdict in the second run, all passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=credits: fails from seed2, seed3, ones: BENCH FAIL, after:
                ERROR cycle 213: partner returned 2 credits before any flit
           fail final/test=credits: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
                ERROR cycle 229: partner returned 6 credits before any flit
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for soldotna: run once with --record, and commit it
   SIGNOFF FAIL soldotna (not signed off): 26 passed; failed: gatesim, record

The project's own checks all passed after it: floorplan, GDS layers, SLVT share
(0% of 64,950 cells), scan shift through 16 chains of 756 flops, the four-state reset
run and the clock-skew report.

Faults
------

``gatesim``: the bench's link partner has no reset and watches the links from power-up.
The gate-level runs start every flop at a random value or at one, so ``lnkN_valid`` can
be high in the first cycles before ``rst_n`` takes effect, when the interface note
leaves the outputs undefined. The partner took those values for flits and returned
their credits, which the block dropped, and the credits run's power-up check then
counted the returns. The RTL simulator starts flops at zero and never shows it. It is
a bench fault, and the partner now ignores the links until the first reset has held
for three cycles.

``record``: the sign-off keeps its main figures in ``runs/signoff.csv``, which a run
with ``--record`` writes. No such run had been made.

Two mutants survived here. The bench of this commit had no exact-timing case for
them yet, and commit ``93f3bc7`` adds two.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (``route_buffers``)
     - Third run (``route_credits``)
   * - Cells at synthesis
     - 52,859
     - 53,273
   * - Setup slack, functional SS (ps)
     - +63
     - +45.5
   * - Hold slack, worst (ps)
     - +0.5
     - +5.8
   * - Power, bench workload (mW)
     - not read
     - 73.1
   * - Checks failed
     - gatesim; no verdict
     - gatesim, record
