Release 1.0.1 run, from a clean clone
=====================================

The run cloned commit ``0d281b7`` into an empty folder beside the locked limits, so
that the sign-off command compared them, with an empty ``build`` link, and ran ``make
gds views`` there. That rebuilt the reduced stack, synthesis, the layout to GDS and the
hand-off views from the committed files in 21 minutes. The final DEF equals that of
release 1.0 byte for byte. The whole run ``signoff_seventh`` was running meanwhile.
Once it had written ``runs/signoff.csv``, the clone was brought to the release commit
``fb62463``, whose
changes since ``0d281b7`` are that record, run records, documents and the prerequisite
of CI's bench step, none of them an input of the layout. ``make signoff`` then found
the layout and views current, ran the whole sign-off in both modes at SS, TT and FF,
every corner extracted with the derived rules, and then the project's own checks. It
took 139 minutes on four cores, 128 of them in the constraint audit, and exited with
status 0. A second clean clone of ``fb62463`` ran ``make ci`` with an empty home
folder at the same time: 11 of 11 steps passed in 14.7 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 1763 s
   PASS  slack        36 of 36 items passed, 1767 s
   PASS  corners      14 of 14 items passed, 1767 s
   PASS  gatesim      24 of 24 items passed, 4061 s
   PASS  mutants      2 of 2 items passed, 4580 s
   PASS  sdc          21 of 21 items passed, 7702 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS soldotna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found every main figure within its bound of ``signoff_seventh``, and
the figures it printed are the same (setup +52.8 ps, hold +5.5 ps, power 72.92 mW,
53,253 cells in synthesis's count without the memories, die 29,077 um2, wire length
733,138 um).

The project's own checks, from the same run:

.. code-block:: text

   PASS build/kit/rcx_patterns.rules: LayerCount 7, 133 tables in reading order for 7 routing layers
   floorplan check: all passed                      (47.7% placed, 16 chains of 756 flops)
   build/pnr/final.gds keeps off M8, M9 and the reserved M7 tracks
   build/views/soldotna.lef matches the die, the netlist's ports, the pin order and the supply straps, and keeps off the reserved tracks
   pin_order_table: PASS, doc/pin_order.rst matches the pin order and the layout
   cells 63876: RVT 54309, LVT 9567, SLVT 0, SRAM 0
   scan shift: PASS on 16 chains
   mode change: PASS, 10 loads checked on 16 chains, the bench passed every step
   pass  test=xcheck  1592 ms
   clk      registers       12012    278.1    304.5    354.5     76.3     50.0   (SS, ps)
   clk      registers       12012    168.0    186.8    232.3     64.4     45.5   (FF, ps)

The clock skew of the ``clk`` registers, read from the hand-off SPEF, rose from 74.8
to 76.3 ps at SS and from 61.0 to 64.4 ps at FF against release 1.0, because that SPEF
is now sign-off's extraction in place of the place-and-route tool's. Sign-off's own
clock skew figure is 72.6 ps in ``signoff_seventh``.

Not run here: ``make view-sdc-compare``, which fails against the flow's own report on
two figures (run record "Hand-off constraints that stand alone", section "Release
1.0.1"), and the protocol models, which run outside CI.
