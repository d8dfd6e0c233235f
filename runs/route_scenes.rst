Routed layout with four scenes
==============================

This is the back end as it now stands, from the placement of ``placement_final``
(die 138.24 x 221.13 um) to the GDS and the hand-off views. The clock tree,
routing and ECO stages repair over four scenes, the functional and the shift mode
at SS and FF, and the register clock is delayed to the core clock's arrival.

Timing
------

The final stage times each scene from its own reading of the constraints and that
corner's SPEF. The functional scenes hold ``scan_en`` low.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func_slow``
     - +8.4
     - 0
     - +18.3
     - 0
   * - ``func_fast``
     - +333.0
     - 0
     - +6.1
     - 0
   * - ``shift_slow``
     - +4,785.6
     - 0
     - +18.3
     - 0
   * - ``shift_fast``
     - +4,898.2
     - 0
     - +6.1
     - 0

Sessions of one corner each, as sign-off runs them, found no hold miss at FF in
either mode. Clock pins at TT see at most 47.8 ps of slew. Figures on paths through
the memories rest on their typical views and are estimates.

Clocks
------

From ``make clock-skew`` on the extracted layout, late arrivals of the rising edge:

.. list-table::
   :header-rows: 1

   * - Clock, pins
     - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Largest distance from the mean (ps)
   * - ``clk``, 12,828 registers
     - SS
     - 260.5 / 294.2 / 354.9
     - 94.5
     - 60.8
   * - ``clk``, 1,027 port registers
     - SS
     - 274.7 / 296.5 / 324.1
     - 49.4
     - 27.6
   * - ``clk``, 18 memory clock pins
     - SS
     - 234.2 / 279.2 / 332.5
     - 98.2
     - 53.3
   * - ``cfg_clk``, 91 registers
     - SS
     - 286.2 / 290.2 / 292.3
     - 6.1
     - 3.9
   * - ``clk``, 12,828 registers
     - FF
     - 158.9 / 184.0 / 232.6
     - 73.7
     - 48.6
   * - ``clk``, 1,027 port registers
     - FF
     - 166.7 / 186.8 / 209.6
     - 43.0
     - 22.8
   * - ``cfg_clk``, 91 registers
     - FF
     - 160.8 / 162.7 / 163.7
     - 2.9
     - 1.9

Layout
------

- Global routing: no overflow against the layers' capacity. 1,909 gcell edges stay
  above the 75 % held for global routes after repair, the tightest at
  (92.3, 95.8) um at the west edge of the link bands.
- Detailed routing: 0 violations after 15 passes, 806,261 um of wire and 951,987
  vias on M2 to M7. The ECO stage routed 1,337 nets again, also to 0.
- Antennas: none, because the stack's LEF has no antenna rules.
- Cells: 70,478 in the final netlist, 0 % SLVT (``make check-vt``). Design area
  14,946 um2, 50 % of the core.
- GDS: no shape on M8, M9, V7 to V9, nor on any of the 720 reserved M7 tracks
  (``make check-gds``). The bad case in ``tests/cases`` fails on M8, M9 and the
  reserved track, as expected.

Not run on this layout: sign-off, and with it DRC, LVS, power and IR drop. The
placement it starts from is the previous netlist's, with 40 conflict-table entries.
