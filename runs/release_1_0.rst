Release 1.0 run, from a clean clone
===================================

The run cloned commit ``4c6022f`` into an empty folder beside the locked limits, so that
the sign-off command compared them, with an empty ``build`` link, and ran ``make
signoff`` once. It rebuilt the reduced stack, synthesis, the layout to GDS and the
hand-off views from the committed files, ran the whole sign-off in both modes at SS, TT
and FF, and then the project's own checks. It took 164 minutes on four cores, two
hours of it in the constraint audit, and exited with status 0. A second clean clone
of the same commit ran ``make ci`` with an empty home folder at the same time: 9 of 9
steps passed in 19.9 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1941 s
   PASS  gatesim      24 of 24 items passed, 4976 s
   PASS  mutants      2 of 2 items passed, 5414 s
   PASS  sdc          21 of 21 items passed, 7784 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS soldotna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found every main figure of the rebuild within its bound of run
``signoff_sixth`` in ``runs/signoff.csv``, and the figures it printed are the same
(53,253 cells in synthesis's count without the memories, die 29,077 um2, cell area
10,252 um2, wire length 733,138 um): the flow repeats exactly at its fixed thread
count, so the rebuilt layout is ``route_intake``.

The project's own checks, from the same run:

.. code-block:: text

   floorplan check: all passed                      (47.7% placed, 16 chains of 756 flops)
   build/pnr/final.gds keeps off M8, M9 and the reserved M7 tracks
   build/views/soldotna.lef matches the die, the netlist's ports, the pin order and the supply straps, and keeps off the reserved tracks
   pin_order_table: PASS, doc/pin_order.rst matches the pin order and the layout
   cells 63876: RVT 54309, LVT 9567, SLVT 0, SRAM 0
   scan shift: PASS on 16 chains
   mode change: PASS, 10 loads checked on 16 chains, the bench passed every step
   pass  test=xcheck  1327 ms
   clk      registers       12012    276.0    302.6    350.8     74.8     48.2   (SS, ps)
   clk      registers       12012    166.2    184.4    227.2     61.0     42.8   (FF, ps)

Not run here: ``make view-sdc-compare``, which fails against the flow's own report
(run record "Hand-off constraints that stand alone"), and the protocol models, which
run outside CI.
