Soldotna-MIS integration notes
==============================

Soldotna-MIS is one flat block on ASAP7, hardened once and placed eight times in the
processor, one instance for each home-agent cluster. It uses M1 to M7 only, and the
chip keeps one M7 track in three across it for its own routing. What is seen at the
ports and registers is specified in "Soldotna-MIS interface".

Release 1.4.1
-------------

Release 1.4.1 changes the supply grid's layout only: six M5 strap ends beside the
waiter store's memories are 11 nm longer, so that every V5 cut is enclosed as the kit's
rules ask (see "Soldotna-MIS releases", section "Release 1.4.1"). For chip integration:

- Unchanged: the ports, the outline, the pins and their positions, the reserved M7
  tracks, the M7 supply straps and feed points, the scan chains, the netlist, the
  timing views and the stand-alone constraints. The abstract (``soldotna.lef``),
  ``pin_order.csv``, ``feed_points.csv``, ``scan_chains.csv``, ``soldotna.v``, the
  ``.lib`` views of SS, TT and FF and the constraints written by ``make views`` equal
  those of release 1.4 byte for byte.
- Changed: the GDS, and the SPEF of each corner in one net (an address bit of the
  waiter store's memories, 0.2 aF less). The block's clock latency is unchanged.

Release 1.4
-----------

Release 1.4 changes function inside the block: the order in which completed entries
with waiters are handed off (see "Soldotna-MIS interface", section "Where requests
meet"). For chip integration:

- Unchanged: the ports, the outline (134.784 x 215.730 um), the pins and their
  positions, the reserved M7 tracks, the supply straps and feed points. The abstract
  (``soldotna.lef``), ``pin_order.csv`` and ``feed_points.csv`` written by ``make
  views`` equal those of release 1.3 byte for byte (compared on a first layout of the
  1.4 RTL, whose flow up to the clock tree is the release's; the one flow change of
  1.4 acts at the clock tree and moves no pin or strap).
- Unchanged: the registers and what software sees.
- Changed: the scan chains (16 chains of 789 flops and one lockup latch,
  ``scan_chains.csv``), the timing views, netlist, SPEF and GDS, and the block's clock
  latency, which is about 30 ps shorter at SS. A chip tree balanced to the 1.3 views
  must be balanced again to the 1.4 views.

.. list-table:: Rising ``clk`` latency at the block's clock pins, SS, from the hand-off SPEF (ps)
   :header-rows: 1

   * - Pins
     - 1.3, earliest, mean, latest
     - 1.4, earliest, mean, latest
   * - ``clk`` registers
     - 310.5, 326.1, 344.4
     - 281.9, 292.9, 312.1
   * - registers on port paths
     - 313.2, 323.6, 337.5
     - 282.0, 291.5, 303.7
   * - memories' clock pins
     - 306.6, 323.3, 334.9
     - 269.5, 290.4, 299.9
   * - ``cfg_clk`` registers
     - 302.6, 326.6, 329.1
     - 264.7, 290.1, 291.8

The SS timing view's log gives the ``clk`` latency range with the derates as 223.6 to
300.8 ps (253.9 to 329.8 ps in 1.3), and that of ``cfg_clk`` as 223.7 to 286.2 ps
(257.8 to 323.3 ps). At FF the ``clk`` registers lie at 170.4 to 191.8 ps, mean
179.4 ps (190.4 to 210.6 ps, mean 200.6 ps, in 1.3), and the memories' clock pins from
165.9 ps.

What changed inside the block, and the runs that sign it off, are in "Soldotna-MIS
releases", section "Release 1.4".

Release 1.3
-----------

Release 1.3 changes function inside the block: the order in which completed entries
are released and handed off, and the register port across a core reset (see
"Soldotna-MIS interface", sections "Where requests meet" and "Resets"). For chip
integration:

- Unchanged: the ports, the outline (134.784 x 215.730 um), the pins and their
  positions, the reserved M7 tracks, the supply straps and feed points. The abstract
  (``soldotna.lef``), ``pin_order.csv`` and ``feed_points.csv`` written by ``make
  views`` equal those of a rebuild of release 1.2 byte for byte.
- Changed: software that reads a register across a core reset. An access made before
  the reset acts is no longer made again after it, so a write made then is undone by
  the reset and is not repeated, and a read returns the value that the register held
  when it was read.
- Changed: the scan chains' order (16 chains of 762 flops and one lockup latch,
  ``scan_chains.csv``), the timing views, netlist, SPEF and GDS, and the block's clock
  latency. A chip tree balanced to the 1.2 views must be balanced again to the 1.3
  views.

.. list-table:: Rising ``clk`` latency at the block's clock pins, SS, from the hand-off SPEF (ps)
   :header-rows: 1

   * - Pins
     - 1.2, earliest, mean, latest
     - 1.3, earliest, mean, latest
   * - ``clk`` registers
     - 294.6, 309.3, 336.9
     - 310.5, 326.1, 344.4
   * - registers on port paths
     - 302.3, 309.6, 336.9
     - 313.2, 323.6, 337.5
   * - memories' clock pins
     - 288.6, 305.9, 319.7
     - 306.6, 323.3, 334.9
   * - ``cfg_clk`` registers
     - 286.8, 309.4, 311.2
     - 302.6, 326.6, 329.1

The SS timing view's log gives the ``clk`` latency range with the derates as 253.9 to
329.8 ps (233.2 to 316.2 ps in 1.2), and that of ``cfg_clk`` as 257.8 to 323.3 ps
(242.6 to 305.5 ps). At FF the ``clk`` registers lie at 190.4 to 210.6 ps, mean
200.6 ps (177.8 to 200.6 ps, mean 185.5 ps, in 1.2).

What changed inside the block, and the runs that sign it off, are in "Soldotna-MIS
releases", section "Release 1.3".

Release 1.2
-----------

Release 1.2 changes the clock tree and the repair inside the block. For chip
integration:

- Unchanged: the outline (134.784 x 215.730 um), the pins and their positions, the
  reserved M7 tracks, the supply straps and feed points. The abstract
  (``soldotna.lef``), ``pin_order.csv`` and ``feed_points.csv`` written by ``make
  views`` equal those of release 1.1 byte for byte, so a chip floorplan made for 1.1
  takes 1.2 as it is.
- Changed: the scan chains' order. The chains are stitched along the new tree as in
  1.1, 16 chains of 756 flops with the ``cfg_clk`` flops behind the only lockup
  latch, and ``scan_chains.csv`` gives the new order. Test patterns made for 1.1 do
  not apply.
- Changed: the timing views, netlist, SPEF and GDS, and the block's clock latency. A
  chip tree balanced to the 1.1 views must be balanced again to the 1.2 views.

.. list-table:: Rising ``clk`` latency at the block's clock pins, SS, from the hand-off SPEF (ps)
   :header-rows: 1

   * - Pins
     - 1.1, earliest, mean, latest
     - 1.2, earliest, mean, latest
   * - ``clk`` registers
     - 277.1, 303.9, 377.8
     - 294.6, 309.3, 336.9
   * - registers on port paths
     - 280.9, 301.3, 338.7
     - 302.3, 309.6, 336.9
   * - memories' clock pins
     - 256.6, 285.6, 337.4
     - 288.6, 305.9, 319.7
   * - ``cfg_clk`` registers
     - 272.8, 290.1, 293.7
     - 286.8, 309.4, 311.2

The SS timing view's log gives the ``clk`` latency range with the derates as 233.2 to
316.2 ps (213.2 to 366.5 ps in 1.1), and that of ``cfg_clk`` as 242.6 to 305.5 ps
(230.0 to 287.9 ps). At FF the ``clk`` registers lie at 177.8 to 200.6 ps, mean
185.5 ps (164.4 to 240.2 ps, mean 183.3 ps, in 1.1).

What changed inside the block, and the runs that sign it off, are in "Soldotna-MIS
releases", section "Release 1.2".

Release 1.1
-----------

Release 1.1 changes the layout inside the block only. For chip integration:

- Unchanged: the outline (134.784 x 215.730 um), the pins and their positions, the
  reserved M7 tracks, the supply straps and feed points. The abstract
  (``soldotna.lef``), ``pin_order.csv`` and ``feed_points.csv`` written by ``make
  views`` equal those of release 1.0.1 byte for byte, so a chip floorplan made for
  1.0.1 takes 1.1 as it is.
- Changed: the scan chains' order. The chains were stitched again along the clock
  tree; each still runs from ``scan_in[i]`` to ``scan_out[i]`` through 756 flops, the
  ``cfg_clk`` flops lead one chain behind its only lockup latch, and
  ``scan_chains.csv`` gives the new order. Test patterns made for 1.0.1 do not apply.
- Changed: the timing views, netlist, SPEF and GDS. The port budgets hold as before
  (sign-off run ``signoff_eighth``), but the block's own clock latency moved: the
  latest rising ``clk`` latency in the SS view's log is 366.5 ps against 340.5 ps, and
  the range of ``clk`` latency at SS 213.2 to 366.5 ps against 206.4 to 340.5 ps. A
  chip tree balanced to the 1.0.1 views must be balanced again to the 1.1 views.

What changed inside the block, and the runs that sign it off, are in "Soldotna-MIS
releases", section "Release 1.1".

Placement
---------

The block is 134.784 x 215.730 um, with its long edges east and west. Its width is 78
steps of 1.728 um (three M7 tracks and 32 sites) and its height 799 rows of 0.27 um.
The block's M7 tracks lie at x = 0.016 + 0.064 n um from its west edge. Every instance
must be placed at an x that is a multiple of 0.192 um, so that these tracks, and the
reserved ones among them, fall on the chip's M7 grid.

The abstract declares symmetry about the x axis only, so R0 and MX are the only
orientations allowed.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Orientation
     - Allowed
     - Effect
   * - R0
     - yes
     - as drawn, link 0 at the north end of the east edge
   * - MX
     - yes
     - North and south swap. The reserved tracks and the supply straps keep their x.
       The west and east pins then run from the south, with link 0 at the south end,
       the south-edge pins face north, and a feed point at y moves to
       215.730 - y.
   * - MY, R180
     - no
     - The block's M7 tracks would move to x = 0.048 + 0.064 n, half a track off the
       chip's grid, and the reserved tracks to x = 0.112 + 0.192 j.
   * - rotations by 90 degrees
     - no
     - M7 would run across the chip's M7, and the long edges would face north and
       south.

Reserved M7 tracks
------------------

The chip owns M7 tracks 3j + 1, at x = 0.080 + 0.192 j um from the block's west edge
(j = 0 to 701), over the full height. The block has no shape within 0.016 um of the
centre of any of them, which is the footprint of a minimum-width wire. Its own M7 wires
on the free tracks on either side sit at the minimum spacing of 0.032 um from that
footprint, so the chip's wire on a reserved track must be 0.032 um wide and centred on
the track.

The abstract leaves 0.048 um open on each side of a reserved track's centre (the
footprint and M7's spacing) and gives its M7 obstructions a design-rule width of
0.032 um. All else on M1 to M7 is obstructed, except the pins with their layer's
spacing around them, so the chip crosses the block on the reserved tracks only.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps. Each strap is a single
0.032 um wire on a free track, from y = 1.071 to 214.659 um, and each net has 25 of
them, 5.376 um apart. Power must enter at the feed points, which lie on every second
M7 strap, over every second M6 strap of the same net. The feed pitch is therefore
10.752 um both ways, with 260 points on each net.

.. list-table::
   :header-rows: 1

   * - Net
     - M7 straps, x (um)
     - Feed points, x (um)
     - Feed points, y (um)
   * - ``VDD``
     - 3.856 + 5.376 i, i = 0 to 24
     - 3.856 + 10.752 i, i = 0 to 12
     - 3.920 + 10.752 k, k = 0 to 19
   * - ``VSS``
     - 1.168 + 5.376 i, i = 0 to 24
     - 1.168 + 10.752 i, i = 0 to 12
     - 1.232 + 10.752 k, k = 0 to 19

The grid stage writes the same points, as net, layer, x and y, to
``build/pnr/feed_points.csv``, which the hand-off views include, and the sign-off
configuration uses them as its power sources.

The specification allows a static drop of 3% of the supply, 18.9 mV a rail at SS
(0.63 V), and shares it between the levels because their drops add. The block's own
drop is measured from ideal feed points, so the chip's drop up to the feed points must
fit in what is left. The figures below come from the IR report of the sign-off run
``signoff_ninth`` on the release 1.2 layout (``route_balanced``), at the power of the bench workload at SS with
the specification's memory power added (2 mW for each 128x64 and 3 mW for each
256x64). A feed point's current is the sum of the currents in the grid segments at its
M7 node. The figures rest on the memories' typical-only views and are estimates.

.. list-table:: Supply figures, run ``signoff_ninth``
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``VDD``
     - ``VSS``
   * - Power of the workload at SS (mW)
     - 72.8
     - 72.8
   * - Current through the rail (mA)
     - 115.6
     - 115.6
   * - Current at a feed point, mean (mA)
     - 0.445
     - 0.445
   * - Current at a feed point, largest (mA)
     - 1.55, at (122.128, 79.184)
     - 1.73, at (119.440, 184.016)
   * - Block's static drop, worst cell (mV)
     - 9.95 (1.58%)
     - 8.90 (1.41%)
   * - Left for the chip, 18.9 mV less the block's drop (mV)
     - 8.95
     - 10.00

The currents at the feed points are those of release 1.0 (run ``signoff_sixth``) to
the figures given, because the power, the grid and the feed points did not change.
The worst drop on each rail moved from 9.93 and 8.88 mV in releases 1.0 and 1.1 to
9.95 and 8.90 mV.

The feed points over the link queues' memories in the east carry the most current,
three to four times the mean, and those at the south-west corner less than 0.05 mA.
The kit sets no current-density limits, so these currents are not judged against any.

Pins
----

Signal pins are 0.024 um wide and reach 0.240 um into the block from its edge. They
lie on the tracks that the power grid leaves free, so their pitch varies along an edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Contents
   * - west
     - M4
     - 254
     - request and release ports, in the middle 120 um of the edge
   * - east
     - M4
     - 604
     - link, credit and response channels, 151 pins a link within the link's quarter
       of the edge, link 0 at the north
   * - south
     - M5
     - 120
     - register port with ``cfg_clk`` and ``cfg_rst_n`` (85), ``clk`` at the middle,
       ``rst_n``, scan (33)

The pin order file lists every pin by edge and group, in order along its edge, from
the north on the west and east edges and from the west on the south edge. On the east
edge it holds the link controllers' order. The tables below are generated from that
file and the final layout. Positions are pin centres in um from the block's
lower-left corner (y on the west and east edges, x on the south edge), and a bus range
names the bit of its first pin first.

.. include:: pin_order.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Notes
   * - ``clk``
     - 800 MHz (1.25 ns)
     - 100 MHz (10 ns)
     - core clock, every port but the register port
   * - ``cfg_clk``
     - 100 MHz (10 ns), asynchronous to ``clk``
     - 100 MHz (10 ns)
     - register port only
   * - ``rst_n``
     - synchronous, active low, sampled by ``clk``
     -
     - every core unit, register and counter
   * - ``cfg_rst_n``
     - synchronous, active low, sampled by ``cfg_clk``
     -
     - the ``cfg_clk`` side of the register port only

In shift mode (``scan_en`` high) both clock ports must be driven from one shift clock,
because one scan chain passes between the two clock trees through a lockup latch and
the shift constraints time the two clocks together.

Each reset is registered at its port and acts two cycles of its clock after it is
first sampled low. It must be held low for at least four cycles of its own clock. The
rules that follow are given in full in "Soldotna-MIS interface", sections "Clocks and
resets", "Resets" and "Scan".

- ``rst_n`` alone discards every accepted request without a release, so the cache must
  treat those requests as lost. A drain of 128 cycles follows, in which no request is
  accepted and every snoop response and credit return is dropped. Register accesses
  are served during the drain.
- ``cfg_rst_n`` alone returns the register handshake to idle. The core side and the
  registers keep running and keep their values.
- After a return from shift to functional mode both resets must be applied, and
  ``cfg_rst_n`` must be low for at least four ``cfg_clk`` cycles before ``rst_n`` is
  first sampled high. The two may overlap. The block then behaves as after power-up.

Link partners and software
--------------------------

The block counts credits itself. For each link and VC it counts the flits that it has
granted and whose credit has not come back, and it grants a flit only while that count
is below the VC's limit in ``CREDIT_LIMITn``. A link partner therefore has these duties
(see "Soldotna-MIS interface", sections "Ports", "Link queues and credits" and
"Resets"):

- It sends no initial credits, and returns one credit for each flit on
  ``crdN_return`` (bit v for VC v) once the flit has left its buffer.
- It accepts every flit, since the link channels have no ready.
- It answers every flit, with its snoop responses or its credit, within 100 cycles.
  Everything sent before a ``rst_n`` then arrives within the drain and is dropped, so
  the partner needs no reset of its own.
- Each snoop response echoes the entry index (bits 5:0) and generation (bit 6) of its
  flit.

``CONTROL`` returns to 0 and every ``CREDIT_LIMITn`` to 32 a VC on every ``rst_n``,
power-up included. Both ``reqN_ready`` stay low until software sets the intake enable,
so after every ``rst_n`` software makes these writes in this order.

.. list-table::
   :header-rows: 1
   :widths: 6 28 14 52

   * - Step
     - Register
     - Address
     - Value
   * - 1
     - ``CREDIT_LIMIT0`` to ``CREDIT_LIMIT3``
     - 0x040 to 0x04C
     - the partner's buffer count of each VC of link N, in bits 7:0 (VC 0), 15:8
       (VC 1) and 23:16 (VC 2), never above the partner's buffers
   * - 2
     - hash masks, ``WAITER_CAP``, ``REGION0`` to ``REGION3``
     - 0x010 to 0x030, 0x050 to 0x05C
     - only where the defaults do not suit
   * - 3
     - ``CONTROL``
     - 0x004
     - bit 0 set (intake enable)

Intake opens no later than 136 ``clk`` cycles after ``rst_n`` is first sampled high and
no later than four ``clk`` cycles after the ``cfg_ack`` of the enabling write rises,
whichever is later. A ``cfg_rst_n`` alone leaves every register as it was, so it needs
no setup. Register accesses use a four-phase level handshake on ``cfg_clk`` and are
acknowledged within 16 ``cfg_clk`` cycles while ``clk`` runs and ``rst_n`` is high
(section "Register port").

Port budgets
------------

The budgets are the delays outside the block that the constraints allow, with a
minimum of 0. An input may arrive up to its budget after the clock edge, and an output
must leave the chip its budget before the next edge. They count from the mean arrival
of the clock at the block's registers, not from the clock port. The block was closed
with 5% OCV at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 40 ps
setup and 8 ps hold uncertainty, inputs driven by ``BUFx4_ASAP7_75t_R`` and outputs
loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 42 8 16 17 17

   * - Ports
     - Dir
     - Clock
     - Functional (ps)
     - Shift (ps)
   * - ``req0_valid``, ``req0_data``, ``req1_valid``, ``req1_data``
     - in
     - ``clk``
     - 500
     - 2,000
   * - ``req0_ready``, ``req1_ready``, ``rel_valid``, ``rel_data``
     - out
     - ``clk``
     - 500
     - 2,000
   * - ``lnkN_valid``, ``lnkN_vc``, ``lnkN_data``
     - out
     - ``clk``
     - 650
     - 2,000
   * - ``crdN_return``, ``rspN_valid``, ``rspN_data``
     - in
     - ``clk``
     - 600
     - 2,000
   * - ``rst_n``, ``scan_en``
     - in
     - ``clk``
     - 500
     - 2,000
   * - ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - ``cfg_clk``
     - 4,000
     - 2,000
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - ``cfg_clk``
     - 4,000
     - 2,000
   * - ``scan_in``
     - in
     - both in functional, ``clk`` in shift
     - 500
     - 2,000
   * - ``scan_out``
     - out
     - both in functional, ``clk`` in shift
     - 500
     - 2,000

``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode. A scan
chain may start or end in either clock domain, so the functional mode times the scan
ports against both clocks.

Each of the 16 chains holds 756 scan flops. Since release 1.1 the flops of
``cfg_clk`` lead one chain, followed by its only lockup latch, and which chain that is
follows the layout. ``scan_chains.csv`` in the hand-off views gives every chain's order.

Timing views
------------

.. list-table::
   :header-rows: 1

   * - View
     - Corner
   * - ``soldotna_SS.lib``
     - SS, 0.63 V, 100 C
   * - ``soldotna_TT.lib``
     - TT, 0.70 V, 25 C
   * - ``soldotna_FF.lib``
     - FF, 0.77 V, 0 C

Each view is written from the final layout with its corner's cell libraries and SPEF,
with the clocks propagated through the block's own tree, one corner a session. They
model the functional mode only, with ``scan_en`` at 0. These limits apply:

- The views are written from the functional constraints without their driving cells,
  so the chip's own drivers apply at the inputs.
- The memories have typical views only, which every corner reads. The constraints give
  them a 10% derate, and every arc through them is an estimate.
- The parasitics come from OpenROAD's extraction with the reduced stack's rules
  (``build/kit/rcx_patterns.rules``, seven routing layers), the extraction that
  sign-off times at every corner. The stack has one set of rules, so the three SPEF
  files hold the same parasitics.
- There is no view of the shift mode. Shift timing is held by the shift constraints.

Hand-off files
--------------

``make views`` writes these into ``build/views`` from the final layout. The GDS is
copied only after the check that it has no shape on M8, on M9 or on a reserved M7
track has passed. ``make check-abstract`` checks the abstract against the die, the
netlist's ports, the pin order, the reserved tracks and the supply straps.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``soldotna.gds``
     - layout, with the kit's cells merged in. The memories are empty cells, because
       the kit's memory macros have no layout.
   * - ``soldotna.lef``
     - abstract with size, pins and obstructions on M1 to M7, the reserved M7 tracks
       open, symmetry about the x axis
   * - ``soldotna.v``
     - final netlist without filler cells
   * - ``soldotna_SS.lib``, ``soldotna_TT.lib``, ``soldotna_FF.lib``
     - timing views, see Timing views
   * - ``soldotna_SS.spef``, ``soldotna_TT.spef``, ``soldotna_FF.spef``
     - parasitics of the final layout from OpenROAD's extraction with the reduced
       stack's rules, equal to the parasitics that sign-off times
   * - ``sdc/soldotna_MODE_CORNER.sdc``
     - constraints that read without any other file, one for each mode (``func``,
       ``shift``) and corner (``SS``, ``TT``, ``FF``), with the port budgets'
       reference pins resolved from the final layout
   * - ``constraints/``
     - copies of the source constraints (``soldotna_func.sdc``, ``soldotna_shift.sdc``,
       ``soldotna_common.sdc``). They source the sign-off command's SDC procedures
       ``/opt/signoff/sdc.tcl`` for their port budgets and read only where it is
       installed.
   * - ``model_sdc/``
     - the source constraints without their driving cells. The timing views are
       written from its functional file.
   * - ``pin_order.csv``
     - the pin order file
   * - ``feed_points.csv``
     - the feed points of both supply nets (net, layer, x, y in um), as the table
       under Supply gives them
   * - ``scan_chains.csv``
     - the scan chains of the final netlist (chain, position from ``scan_in``, instance,
       clock port), as the clock tree stage stitched them
   * - ``abstract.log``, ``timing_SS.log``, ``timing_TT.log``, ``timing_FF.log``
     - logs of the abstract and the timing views

In the shift mode an open timer sees no clock edge through the kit's clock gates
while ``scan_en`` is held high, because their falling arc is conditional. It must read
the kit's sequential libraries without that condition, as the layout's own copies in
``build/kit/timer_liberty`` are made (the rule is in the hand-off views' make file).
The script that derives the reduced
stack from the installed ASAP7 kit, ``flow/stack/derive_stack.tcl``, is part of the
hand-off.
