Sixth whole sign-off run, on the layout with the intake enable reset to 0
=========================================================================

Design review row S7 showed that a core reset alone reopened intake on the default
credit limits. Commit ``c2f549f`` resets the intake enable to 0, and the bench now
enables intake after every reset (commit ``af4e8df``). Synthesis gives 53,263 cells.
The layout ``route_intake`` was built from it with the unchanged flow, and the whole
sign-off ran on it with ``--record`` (commit ``cf02fbf``, clean clone, the layout from
the working tree's build). It took 145 minutes on four cores. The constraint audit
took 2 hours 25 minutes of that, single-threaded, while other runs loaded the machine.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1996 s
   PASS  gatesim      24 of 24 items passed, 4624 s
   PASS  mutants      2 of 2 items passed, 5801 s
   PASS  sdc          21 of 21 items passed, 8687 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS soldotna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the locked limits, with the new goal on the die area, and
passed. The die area, 29,077 um2, lies inside the goal's 28,800 to 29,350 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_credits`` (``signoff_fourth``)
     - ``route_intake`` (``signoff_sixth``)
   * - Cells at synthesis
     - 53,283
     - 53,263
   * - Logic cells as placed
     - 64,950
     - 63,876
   * - Setup slack, functional SS
     - +45.5 ps
     - +57.6 ps
   * - Hold slack, FF (both modes)
     - +5.8 ps
     - +5.3 ps
   * - Hold slack, SS
     - +23.7 ps
     - +17.1 ps
   * - Static drop, worse rail
     - 9.95 mV (1.58%)
     - 9.93 mV (1.58%)
   * - Power, bench workload at SS
     - 73.1 mW
     - 72.8 mW
   * - Coverage, lines and branches
     - 99.7% and 99.7%
     - 99.7% and 99.7%
   * - Mutants, all and control
     - 100% and 100%
     - 100% and 100%
   * - Steady park intake
     - 0.804
     - 0.798

The steady park figure moved because the bench's extra register writes after the
reset shift its random stream. The floorplan check (47.7% placed) and the GDS
check passed on the same layout. The other own checks ran in the release run.
