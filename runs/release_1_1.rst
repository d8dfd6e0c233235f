Release 1.1 run, from a clean clone
===================================

The run cloned the release commit ``d6dd11a`` itself into an empty folder beside the
locked limits and testbench, so that the sign-off command compared them, with an
empty ``build`` link, and ran ``make signoff`` once. It rebuilt the reduced stack,
synthesis, the layout to GDS and the hand-off views from the committed files in
23 minutes. The final DEF equals that of ``route_recovery``, on which the whole
run ``signoff_eighth`` was made, byte for byte, and the abstract, pin order file,
feed points, scan chain file and netlist of the views equal those of a clean build of
commit ``eb283a3``. It then ran the whole sign-off in both modes at SS, TT and FF,
every corner extracted with the derived rules, and the project's own checks. It took
161 minutes in all: 23 to build, 129 for the sign-off command on four cores (the
constraint audit ending last at 7,739 s) and 9 for the own checks; ``make signoff``
exited with status 0. A second clean clone of ``d6dd11a`` ran ``make ci`` with an
empty home folder at the same time: 11 of 11 steps passed in 18.5 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 1934 s
   PASS  slack        36 of 36 items passed, 1939 s
   PASS  corners      14 of 14 items passed, 1939 s
   PASS  rtl          7 of 7 items passed, 2042 s
   PASS  ir           2 of 2 items passed, 3222 s
   PASS  gatesim      24 of 24 items passed, 4652 s
   PASS  mutants      2 of 2 items passed, 5456 s
   PASS  sdc          21 of 21 items passed, 7739 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS soldotna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every main figure with those of run ``signoff_eighth`` in
``runs/signoff.csv``: 21 of 21 passed, and the figures it printed are the same as
that run's (setup +69.7 ps, hold +9.8 ps, power 72.81 mW, 53,253 cells in synthesis's
count without the memories, die 29,077 um2, wire length 741,536 um).

The project's own checks, from the same run:

.. code-block:: text

   PASS build/kit/rcx_patterns.rules: LayerCount 7, 133 tables in reading order for 7 routing layers
   floorplan check: all passed                      (47.8% placed, 16 chains of 756 flops, 1 lockup latch)
   build/pnr/final.gds keeps off M8, M9 and the reserved M7 tracks
   build/views/soldotna.lef matches the die, the netlist's ports, the pin order and the supply straps, and keeps off the reserved tracks
   pin_order_table: PASS, doc/pin_order.rst matches the pin order and the layout
   cells 62105: RVT 50216, LVT 11889, SLVT 0, SRAM 0
   scan shift: PASS on 16 chains
   mode change: PASS, 10 loads checked on 16 chains, the bench passed every step
   pass  test=xcheck  1171 ms

   clk      registers       12012    277.1    303.9    377.8    100.6     73.9
   clk      port_registers   1027    280.9    301.3    338.7     57.8     37.4
   clk      registers       12012    164.4    183.3    240.2     75.8     56.9
   clk      port_registers   1027    170.8    179.9    202.9     32.1     23.0

The clock skew lines are SS then FF. The ``clk`` register range of 100.6 ps at SS
(76.3 ps in release 1.0.1) comes from the conflict table's line-gated branches (run
record "Area recovery for release 1.1", section "Two differences traced").

``make final-equivalence`` was not part of this run. In the clean build of commit
``eb283a3``, whose final netlist equals this one byte for byte, it gave EQUIVALENT:
the final netlist against the RTL with ``scan_en`` held at 0.

Not run here: ``make view-sdc-compare``, which fails against the flow's own final
report on four figures (run record "Hand-off constraints that stand alone", section
"Release 1.1"), and the protocol models, which run outside CI.
