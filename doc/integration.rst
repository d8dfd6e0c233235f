Soldotna-MIS integration notes
==============================

Soldotna-MIS is one flat block, placed eight times in the processor, once for each
home-agent cluster. It uses M1 to M7 only, and the chip keeps one M7 track in three
across it for its own routing.

Placement
---------

- The block is placed at an x that is a multiple of 0.192 um.
- Only R0 and MX are allowed. MY and R180 mirror the x coordinates and would move
  the reserved tracks off the chip's grid.
- The die is 134.784 x 215.730 um. Its width is a multiple of 1.728 um and its height
  a multiple of 0.27 um.

Reserved M7 tracks
------------------

The chip owns M7 tracks 3j+1, at x = 0.080 + 0.192 j um from the block's west edge.
The block has no shape within 0.016 um of any of them, and the LEF abstract shows them
open over the whole height. The chip's wire on such a track must be 0.032 um wide,
because the block's wires sit at minimum spacing on both sides.

Supply
------

The supply pins are the block's M7 straps, single 0.032 um wires on free tracks. Each
net's straps repeat every 5.376 um, and VSS lies half a pitch from VDD. Power must
enter at the feed points, which lie over M6 straps of the same net on every second
M7 strap and every second M6 strap, 10.752 um apart both ways. The layout writes their
coordinates with the hand-off views. A feed point carries up to about 0.4 mA at the
estimated load.

The block's static drop limit is 3% of 0.63 V at SS, 18.9 mV a rail, counted from the
feed points. The chip's own drop to the feed points adds to it and must be budgeted at
the chip level.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - requests and releases (254), in the middle 120 um
   * - east
     - M4
     - link, credit and response channels of each link (151 a link) within the link's
       band, link 0 at the north, in the link controllers' order
   * - south
     - M5
     - register port and ``cfg_clk``, ``cfg_rst_n`` (85), ``clk`` at the middle,
       ``rst_n``, scan (33)

The pin order file lists every pin by edge and group in its order along the edge,
from the north on the west and east edges and from the west on the south edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``clk``
     - 800 MHz
     - 100 MHz
   * - ``cfg_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

``rst_n`` and ``cfg_rst_n`` are synchronous and active low, each in its own clock's
domain, and each must be low for at least four cycles of its clock. ``rst_n`` alone discards
every accepted request without a release, so the cache must treat those as lost. It
is followed by a drain of 128 cycles in which the block accepts no request. Each link
partner must answer every flit within 100 cycles, so that nothing from before the reset
arrives after the drain. The block counts credits itself: a partner sends no initial
credits, needs no reset with the block, and returns one credit a flit. ``CREDIT_LIMIT``
must hold each partner's buffer count a VC, and returns to 32 on ``rst_n``. The intake
enable in ``CONTROL`` returns to 0 on every ``rst_n``, power-up included, so the block
accepts no request after a reset until software has written the limits and set it. After a return from shift to
functional mode both resets must be applied.

Timing views
------------

Timing is closed at SS, 0.63 V, 100 C with OCV for setup and at FF for hold, in the
functional and shift modes. Inputs are assumed driven by ``BUFx4_ASAP7_75t_R`` and
outputs loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in functional mode
   * - ``req0_*``, ``req1_*`` in, ``rel_*`` out
     - 500 ps
   * - ``lnk*`` out
     - 650 ps
   * - ``crd*``, ``rsp*`` in
     - 600 ps
   * - ``cfg_*``
     - 4 ns each way
   * - all ports in shift mode
     - 2 ns each way

The memories have typical views only, so figures that rest on them are estimates.

Hand-off
--------

``make views`` builds, from one clean checkout, the GDS, the LEF abstract with the
reserved tracks open, Liberty views for each corner and mode, the netlist, SPEF, the
constraints for each mode, the pin order and the feed point list. The script that
derives the reduced stack from the installed ASAP7 kit is part of the hand-off.
