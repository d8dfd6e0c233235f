Link output registers
=====================

Each link's 115 output registers are held in a region along the east edge of their
band, so that the registers stand within 20 um of the band's pins. The first regions
were 19 um wide. The placer then pulled the registers to the region's west and south
corner, towards the read data of the macros, and the strip beyond the east macros held
only those registers (39 um2 in 1,002 um2 a band). The link bands were 26 to 31 % full
while the waiter region was 52 %.

Each region was then narrowed to a 5 um strip beside the core's east edge. The registers
now lie within 6.1 um of the edge, and the rest of the strip takes link logic:

.. list-table::
   :header-rows: 1

   * - Region
     - 19 um strips
     - 5 um strips
   * - west strip
     - 41.5 %
     - 30.6 %
   * - south strip
     - 52.2 %
     - 42.1 %
   * - conflict table
     - 45.0 %
     - 44.5 %
   * - waiter
     - 52.3 %
     - 48.2 %
   * - link 0 to 3
     - 30.9, 28.8, 29.9, 25.8 %
     - 32.7, 49.5, 45.0, 29.4 %
   * - farthest output register from the edge
     - 19.0 um
     - 6.0 um
   * - WNS at placement
     - +42 ps
     - +60 ps

Global routing of this placement, run as a trial outside the flow, ended without
overflow after three extra rounds, with M7 at 15 % of its free tracks. Its tightest
spot was the conflict table region's north-west corner (x 16 to 18 um, y 153 to
155 um) at 120 % of what detailed routing can fill, and 2.6 % of the die was above
100 %. The router's capacity for M7 counted the free tracks next to the reserved ones.
Whether the detailed router uses them is left to the first routing.
