First routed layout
===================

The run took the placed design of ``placement_gates`` through the clock tree, routing,
the ECO stage and the final stage. The router finished with no violation, the GDS
kept off M8, M9 and the reserved M7 tracks, and the flow's own timing met at both
corners. Sign-off then found three faults of the layout and one of the constraints.

The DEF was refused
-------------------

Sign-off reads the DEF with the kit's technology LEF, which still has M8 and M9. The
tree builder had given the upper clock nets a non-default rule, and the DEF's
section for it lists the layers of the reduced stack only:

.. code-block:: text

   [WARNING ODB-0387] error: Non-default rule (CTS_NDR_0) has no rule for layer M8.
   [WARNING ODB-0387] error: Non-default rule (CTS_NDR_0) has no rule for layer M9.
   [ERROR ODB-0421] DEF parser returns an error!

The trees are now built without a non-default rule, so that any reader of the
hand-off DEF can take it with either LEF. No clock net needed the wider spacing to
route.

Hold at the fast corner
-----------------------

Sign-off extracts afresh and read 4 ps less hold slack at FF than the final stage:

.. code-block:: text

   fail hold/func/FF: -0.000649 ns (at least 0),
        u_ct.g_entry[24].u_entry.address[31]$_DFF_P_/QN to
        u_ct.g_entry[23].u_entry.address[30]$_DFF_P_/SI; 1 of 27965 endpoints miss

The path is a scan link between two conflict-table entries. The ECO stage now treats
hold under 8 ps as a violation and repairs to that margin. On this layout it added
the buffers in one round, routed 1,354 nets again without a violation, and raised the
FF hold slack from 3.2 to 8.2 ps.

Scan ports in the shift mode
----------------------------

Every chain's first and last register missed setup in the shift mode by about 1 ns
at all three corners:

.. code-block:: text

   fail setup/shift/SS: -1.2468 ns (at least 0), scan_in[7] to
        u_reg.u_handshake.held_word[12]$_DFFE_PP_/SI; 16 of 27956 endpoints miss
   fail output_setup/shift/SS: -0.97952 ns (at least 0),
        u_ws.g_row[22].row_value[9]$_DFF_P_/QN to scan_out[2]; 16 of 537 endpoints miss

The scan ports carry delays of 2 ns against both clocks, and the bound of 1.25 ns
that the constraints set between ``clk`` and ``cfg_clk`` then applies to every scan
port that meets a register of the other clock. The required time is the 1.25 ns
bound, not the 10 ns shift period. This was a fault of the shift constraints, not
of the layout. They were rewritten after this run to time the two clocks together,
and the record of hold in the shift mode follows from there.

Ports without a buffer
----------------------

The electrical check found 89 ports, among them ``cfg_addr[10]`` to ``cfg_addr[14]``,
that meet logic with no buffer between. Port buffers belong to placement, and this
stays open there.

Figures
-------

Timing is this flow's, on the extracted layout, before the ECO margin was raised.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Design area (um2)
   * - Clock tree
     - +18.9
     - +6.3
     -
     - 14,908
   * - Global route, after repair
     - +11.7
     - +8.1
     -
     - 15,033
   * - Final
     - +29.0
     - +8.1
     - +3.2
     - 15,041

Global routing ended with no overflow against the layers' real capacity. 4,220 gcell
edges stayed above the 75 % that the routing stage leaves to global routes, the
tightest at (19.4, 53.6) um, the south-west corner of the conflict table's region.
The detailed router reached zero violations in its sixth pass. The clock tree had a
skew of 85.8 ps, which the record of the clock tree follows up.

Not checked here: DRC, LVS, the grid, IR drop and power, and the clock check of
sign-off, which was stopped after an hour in favour of the next layout.
