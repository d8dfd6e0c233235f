First whole sign-off run
========================

The sign-off command ran on the first layout with 32 conflict-table entries
(run ``route_ct32``: die 134.784 x 215.730 um, flow slack +69.7 ps setup and +22.9
ps hold at SS, +8.4 ps hold at FF, no router violation). The run was stopped after 52
minutes, once every check had reported except mutants, routing, clocks, the
constraint checks and goals, because the faults it had shown called for a new
layout.

Passed: lock, size, design, placement, bench (16 items), coverage, crossings, grid,
equiv, lvs, macros, parasitics, corners, power, gatesim (24 items), drc and ir.

Faults
------

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_5, ...
           fail unread_input: 2 unread inputs not listed ...: cfg_addr[0], cfg_addr[1]
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 81 ports meet logic with no buffer or pad between: cfg_addr[10], ...
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.13373 ns (at least 0), u_reg.u_handshake.request_level$_DFFE_PP_/QN
                to u_reg.u_request_sync.first_stage$_DFF_P_/D; 214 of 26263 endpoints miss
   FAIL  rtl          4 of 6 items passed
           fail registers: 12 of 12098 registers' next states differ from the RTL:
                u_lq0.g_credit[0].u_credit.returned, ...

- The lockup latches and the two ignored address bits are intended. Both are now
  listed in the configuration with their reasons.
- Placement had no port buffers. It now runs ``buffer_ports`` before repair, which
  added 314 input and 537 output buffers.
- The shift mode took the scan ports against both clocks, with the asynchronous
  bound of 1.25 ns between them, and the worst hold misses ran from ``scan_in`` into
  core registers against the register clock's arrival. Both clocks come from one
  shift clock in that mode, so the shift constraints now time them together, take
  the scan ports against the core clock only, and check no hold into the
  synchronizers' first stages, which hold no test data. The asynchronous bounds
  moved to the functional constraints.
- The ``rtl`` misses were a stale netlist: the drop of credit returns during the
  drain was written while that layout's synthesis ran. The next layout was built
  from a fresh synthesis.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells (synthesis)
     - Port buffers
     - Structure
     - Worst shift hold at SS (ps)
   * - ``route_ct32``
     - 53,446
     - 0
     - 2 misses
     - -133.7
   * - ``route_buffers``
     - 52,869
     - 851
     - pass
     - see the second run
