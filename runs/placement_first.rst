First placement of the synthesized netlist
==========================================

The first synthesis gave 60,374 cells (12,914 registers) and 8,971 um2 of standard
cells. After the swap to scan flops the cells alone took 9,986 um2, and with the taps
and the ten macros the plan's die of 120.96 x 193.59 um would have been 60.6 % full
before any buffer was added.

The die was sized again from that figure. Placement and repair add about 3 %, so the
target was 14,100 um2 of cells, taps and macros at 48 %, which gives a core of about
29,400 um2. At the ratio of 1.6 and on the grids of 1.728 um and 0.27 um the die is
80 x 1.728 = 138.24 um wide and 819 rows = 221.13 um high. The regions were redrawn
from the unit areas that the floorplan script finds by name and connectivity:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area with scan (um2)
   * - ``u_ct``
     - 22,960
     - 3,587
   * - ``u_ws``
     - 7,209
     - 1,688
   * - ``u_lq0`` to ``u_lq3``
     - 4,141 to 4,174 each
     - 713 to 723 each
   * - ``u_reg``
     - 3,542
     - 599
   * - ``u_in0``, ``u_in1``
     - 1,381 and 1,389
     - 262 and 261

The intake pipelines are a third of the plan's estimate, so the west strip is 10 um
wide, not 15. The conflict table's region is x 10 to 92 um and y 55 to 155 um
(8,200 um2, 44 % with its own cells), the waiter pair sits flush with the north edge,
and the link bands start at x 92 um.

Timing at placement
-------------------

Without repair after legalization the worst path ran from the conflict table's
waiter counts through the release selection into ``u_rel.rel_data``, 29 cells deep:

.. code-block:: text

   u_ct.g_entry[31].u_entry.waiters[2]$_DFF_P_/CLK ... u_rel.rel_data[17]$_DFF_P_/D
   -142.3   slack (VIOLATED)

The path is logic, not wire, so setup repair was added after detailed placement and a
second legalization. It resized about 23,000 cells and added 1.1 % of area:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Design area (um2)
   * - ``placement_first``
     - -142
     - -4.49
     - 14,199
   * - ``placement_repair``
     - +50
     - 0
     - 14,386

Repair at first resized about 12,000 cells to the kit's thin ``xp`` cells, which
synthesis does not use and the later stages bar. Placement now bars them as well
(``placement_final``). The worst path then ends at the intake's hash register
``u_in1.main_hash[6]`` with +41 ps, and the design area is 14,318 um2 (48.1 % of the
core).

Slack is at SS with ideal clocks, 5 % OCV, 10 % on the macros and 40 ps of
uncertainty. Hold was not judged, because there is no clock tree yet.
