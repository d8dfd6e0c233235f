Hold in the shift mode and at the fast corner
=============================================

The shift constraints now time ``clk`` and ``cfg_clk`` together, because the tester
drives both ports from one shift clock. The layout flow had repaired with the
functional constraints alone, in which the two clocks are asynchronous. Sign-off on
``route_macro_arrival`` found hold misses in the shift mode and a few in the
functional mode at FF:

.. code-block:: text

   fail hold/func/FF: -0.003171 ns (at least 0), scan_in[3] to
        u_ws.g_row[201].row_value[8]$_DFF_P_/SI; 3 of 27965 endpoints miss
   fail hold/shift/TT: -0.12857 ns (at least 0), scan_in[3] to
        u_ws.g_row[201].row_value[8]$_DFF_P_/SI; 346 of 27954 endpoints miss
   fail hold/shift/FF: -0.11567 ns (at least 0), scan_in[3] to
        u_ws.g_row[201].row_value[8]$_DFF_P_/SI; 559 of 27954 endpoints miss

Causes
------

There were two. Timing the final layout one corner a session, as sign-off does,
separated them:

- The register clock's tree was 190 ps shorter than the core clock's at SS (94 ps
  against 284 ps at its registers) and 135 ps shorter at FF. In the shift mode every
  path from a ``cfg_clk`` register or from a scan port timed against ``cfg_clk``
  into a ``clk`` register then missed hold by up to 116 ps. 517 of the misses at FF
  were register paths of this kind.
- The flow read the constraints once with both corners loaded. The port budgets
  count from a reference pin near the mean clock arrival, and one pin served both
  corners. Its early arrival at FF was 176 ps, where a session of the fast corner
  alone chose a pin at 143 ps, so the flow saw port paths at FF 33 ps better than
  sign-off did.

Fixes
-----

- The clock tree stage delays the register clock's root with a chain of BUFx2
  until its registers are clocked with the core clock's. Ten buffers brought the
  mean arrivals to 290 and 294 ps at SS (163 and 184 ps at FF).
- The clock tree, routing and ECO stages time four scenes, each mode at each corner
  with its own reading of the constraints, and repair hold over all of them.

Figures, at FF with one corner a session:

.. list-table::
   :header-rows: 1

   * - Layout
     - Shift: hold misses
     - Shift: worst (ps)
     - Functional: hold misses
     - Functional: worst (ps)
   * - ``route_macro_arrival``
     - 652
     - -115
     - not timed
     - -3.2 (sign-off)
   * - register clock delayed
     - 99
     - -21.7
     - 96
     - -16.4
   * - delayed, four scenes (``route_scenes``)
     - 0
     - n/a
     - 0
     - n/a

The scenes cost time: the clock tree stage took 4.5 minutes instead of 1, and the
back end as a whole 16.5 minutes instead of 8. The ECO stage added 686 hold buffers
for the last misses and routed 1,337 nets again without a violation.

Sign-off was not run again on ``route_scenes``. The hold figures above come from
the project's own timing sessions of one corner each, on the final SPEF.
