Eighth whole sign-off run, on the release 1.1 layout
====================================================

The layout is ``route_recovery`` (run record "Area recovery for release 1.1"), built
by the flow of commit ``d30ade0``; later commits up to ``00a8e52`` change documents and
tools only. A clean clone of commit ``eb283a3`` rebuilt it from an empty ``build``
link with ``make gds views`` to a final DEF equal byte for byte, and its abstract, pin
order file and feed points equal those of release 1.0.1 byte for byte.

``signoff run signoff/soldotna.toml -j 4 --record`` ran in a clone of commit
``eb283a3``, beside the locked limits, on a copy of that layout's build (synthesis,
layout and reduced stack). It took 142 minutes on four cores, the constraint audit
ending last at 8,501 s, and gave SIGNOFF PASS.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 927 s
   PASS  electrical   13 of 13 items passed, 1818 s
   PASS  slack        36 of 36 items passed, 1831 s
   PASS  power        4 of 4 items passed, 2878 s
   PASS  rtl          7 of 7 items passed, 3464 s
   PASS  ir           2 of 2 items passed, 4618 s
   PASS  gatesim      24 of 24 items passed, 5293 s
   PASS  drc          3 of 3 items passed, 5682 s
   PASS  mutants      2 of 2 items passed, 6161 s
   PASS  clocks       16 of 16 items passed, 8500 s
   PASS  sdc          21 of 21 items passed, 8501 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS soldotna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was rewritten by this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_seventh`` (1.0.1)
     - ``signoff_eighth`` (1.1)
   * - Setup slack, functional SS
     - +52.8 ps
     - +69.7 ps
   * - Hold slack, FF (both modes)
     - +5.5 ps
     - +9.8 ps
   * - Hold slack, SS (both modes)
     - +16.8 ps
     - +24.9 ps
   * - Clock skew, ``clk``
     - 72.6 ps
     - 96.0 ps
   * - Port register skew, ``clk`` at SS (limit 62.5 ps)
     - not read
     - 56.3 ps
   * - Cell area without the memories
     - 10,252 um2
     - 10,078 um2
   * - Wire length
     - 733,138 um
     - 741,536 um
   * - Power, bench workload at SS
     - 72.92 mW
     - 72.81 mW
   * - Static drop, worse rail
     - 9.93 mV (1.58%)
     - 9.93 mV (1.58%)
   * - Timed endpoints, of them excepted
     - 53,622, 1,782
     - 53,610, 1,770

The worst setup path at SS is the input ``req1_data[8]`` to ``u_in1.main_hash[0]``.
The worst hold path at FF is the same in both modes, the scan link from
``u_ct.g_entry[17].u_entry.head_vc[1]`` to the scan input of
``u_ct.g_entry[26].u_entry.head[5]``, across two leaves; at SS it is the input
``rsp1_data[0]`` to ``u_rsp.response_index[6]``. The latest port register of ``clk``
is ``u_ct.g_entry[17].u_entry.address[3]``, the first flop of chain 2, behind a line
gate of the conflict table (run record "Area recovery for release 1.1", section "Two
differences traced"); it leaves 6.2 ps of the port skew limit. The synthesized count
(53,253 in sign-off's count without the memories), die, core, bench figures, coverage
and mutants did not move.
