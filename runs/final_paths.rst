Worst paths of the final layout
===============================

``make final-paths`` times a final database with the parasitics that sign-off
extracted from it, one mode at one corner in each session, with the mode's
constraints read as sign-off reads them. Setup is taken at SS and hold at FF. Each
session also gives its worst slack of both kinds, and compares it with the flow's
final report and with sign-off's figures for that mode and corner. Paths through the
memories rest on their typical-only views and are estimates. The layouts are read
below from the newest, release 1.4, back to release 1.0.1.

Release 1.4
-----------

Layout ``rtl14``, with the parasitics and figures of the release run ``release_1_4``
(setup +87.0 ps at SS, hold +12.6 ps at FF). Every session reached all 12,636 register
clock pins.

.. code-block:: text

   worst                func SS setup: slack 80.9 ps
       start u_reg.g_counter[6].u_counter.count[0]$_DFF_P_/QN, clock arrives at 292.6 ps
       end   u_reg.g_counter[6].u_counter.count[17]$_DFF_P_/D, clock arrives at 250.4 ps
   compare func SS setup: flow 80.9 ps, sign-off 87.0 ps, this session 80.9 ps, flow less sign-off -6.1 ps
   worst                func FF hold: slack 12.6 ps
       start cfg_wdata[10]
       end   u_reg.u_handshake.held_wdata[10]$_DFFE_PP_/D, clock arrives at 163.5 ps
   compare func FF hold: flow 12.7 ps, sign-off 12.6 ps, this session 12.6 ps, flow less sign-off +0.1 ps

The flow's timer finds a path between two bits of the event counter of link 0's
issued flits worst at SS. Sign-off times that path at +90.4 ps, and its worst is the request input
into the address hash (``req0_data[0]`` to ``u_in0.main_hash[2]``, +87.0 ps), which
this session times at +86.5 ps. The two timers were not compared further on the
counter path. The worst hold path at FF is the register port's write data input, in
both modes. Paths through the new hand-off order do not appear among the worst.

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Budget (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst setup path
   * - requests ``req*``
     - in
     - 500
     - +86.5
     - +21.8
     - ``req0_data[0]`` to ``u_in0.main_hash[2]``
   * - requests ``req*``
     - out
     - 500
     - +413.9
     - +58.1
     - ``u_in0.req_ready`` to ``req0_ready``
   * - releases ``rel*``
     - out
     - 500
     - +302.1
     - +78.8
     - ``u_rel.rel_data[5]`` to ``rel_data[5]``
   * - link channels ``lnk*``
     - out
     - 650
     - +203.9
     - +30.4
     - ``u_lq0.lnk_data[63]`` to ``lnk0_data[63]``
   * - credits ``crd*``
     - in
     - 600
     - +325.9
     - +30.9
     - ``crd1_return[2]`` to ``u_lq1.g_credit[2].u_credit.returned``
   * - responses ``rsp*``
     - in
     - 600
     - +340.9
     - +27.6
     - ``rsp3_valid`` to ``u_rsp.sampled_valid[3]``
   * - register port ``cfg_*``
     - in
     - 4000
     - +5746.9
     - +12.6
     - ``cfg_addr[3]`` to ``u_reg.u_handshake.held_word[1]``
   * - register port ``cfg_*``
     - out
     - 4000
     - +5786.8
     - +38.7
     - ``u_reg.u_handshake.cfg_rdata[8]`` to ``cfg_rdata[8]``
   * - into the memories
     -
     -
     - +133.2
     - +22.7
     - ``u_lq2.u_staging.read_pointer[1]`` to ``u_lq2.lo`` ``wdata_in[60]``
   * - out of the memories
     -
     -
     - +119.6
     - +177.4
     - ``u_lq0.hi`` ``rdata_out[11]`` to ``u_lq0.uncorrectable``

Release 1.3
-----------

Layout ``rtl13``, with the parasitics and figures of the release run ``release_1_3``
(setup +77.1 ps at SS, hold +13.1 ps at FF). Every session reached all 12,204 register
clock pins.

.. code-block:: text

   worst                func SS setup: slack 78.6 ps
       start req1_data[29]
       end   u_in1.main_hash[2]$_DFFE_PP_/D, clock arrives at 281.0 ps
   compare func SS setup: flow 78.6 ps, sign-off 77.1 ps, this session 78.6 ps, flow less sign-off +1.5 ps
   worst                func FF hold: slack 13.1 ps
       start u_ct.g_entry[8].u_entry.valid$_DFF_P_/QN, clock arrives at 176.4 ps
       end   u_ct.g_entry[6].u_entry.generation$_DFF_P_/SI, clock arrives at 202.7 ps
   compare func FF hold: flow 13.1 ps, sign-off 13.1 ps, this session 13.1 ps, flow less sign-off +0.0 ps

The request input into the address hash is again the worst setup path, as in releases
1.0.1 and 1.1, and sign-off finds the same path. The worst hold path at FF is a scan
link between two conflict-table entries. Paths through the new release and hand-off
selection do not appear among the worst.

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Budget (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst setup path
   * - requests ``req*``
     - in
     - 500
     - +78.6
     - +25.0
     - ``req1_data[29]`` to ``u_in1.main_hash[2]``
   * - requests ``req*``
     - out
     - 500
     - +366.8
     - +57.9
     - ``u_in0.req_ready`` to ``req0_ready``
   * - releases ``rel*``
     - out
     - 500
     - +292.5
     - +96.5
     - ``u_rel.rel_valid[0]`` to ``rel_valid[0]``
   * - link channels ``lnk*``
     - out
     - 650
     - +191.7
     - +29.3
     - ``u_lq0.lnk_data[57]`` to ``lnk0_data[57]``
   * - credits ``crd*``
     - in
     - 600
     - +313.3
     - +29.6
     - ``crd2_return[1]`` to ``u_lq2.g_credit[1].u_credit.returned``
   * - responses ``rsp*``
     - in
     - 600
     - +323.8
     - +28.1
     - ``rsp1_data[2]`` to ``u_rsp.response_index[8]``
   * - register port ``cfg_*``
     - in
     - 4000
     - +5736.4
     - +15.8
     - ``cfg_addr[10]`` to ``u_reg.u_handshake.held_word[8]``
   * - register port ``cfg_*``
     - out
     - 4000
     - +5757.3
     - +43.1
     - ``u_reg.u_handshake.cfg_ack`` to ``cfg_ack``
   * - into the memories
     - 
     - 
     - +115.8
     - +24.5
     - ``u_reg.inject[18]`` to ``u_lq3.lo`` ``wdata_in[62]``
   * - out of the memories
     - 
     - 
     - +119.5
     - +177.4
     - ``u_lq1.lo`` ``rdata_out[53]`` to ``u_lq1.lnk_data[63]``

Release 1.2
-----------

Layout ``route_balanced``, with the parasitics and figures of the whole sign-off run
``signoff_ninth`` (setup +99.9 ps at SS, hold +11.7 ps at FF). Every session reached
all 12,108 register clock pins.

.. code-block:: text

   worst                func SS setup: slack 90.7 ps
       start u_reg.accepted_q[1]$_SDFF_PP0_/QN, clock arrives at 305.7 ps
       end   u_reg.g_counter[0].u_counter.count[8]$_DFF_P_/D, clock arrives at 263.2 ps
       stage   78.0 ps to _077663_/Y (AO331x1_ASAP7_75t_R)
       stage   76.5 ps to _059256_/Y (AND2x2_ASAP7_75t_L)
       stage   76.0 ps to u_reg.accepted_q[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   compare func SS setup: flow 90.7 ps, sign-off 99.9 ps, this session 90.7 ps, flow less sign-off -9.2 ps
   worst                func FF hold: slack 11.8 ps
       start cfg_req
       end   u_reg.u_handshake.request_port$_DFF_P_/D, clock arrives at 175.1 ps
   compare func FF hold: flow 11.7 ps, sign-off 11.7 ps, this session 11.8 ps, flow less sign-off +0.0 ps

The worst register-to-register path at SS runs in the register block, from an
accepted-request flag into one of its counters, whose register is clocked 42.5 ps
before the flag's with the derates. The session reads it at the flow's +90.7 ps with
sign-off's own parasitics, where sign-off reads +99.9 ps, so the 9.2 ps lie between
the two timers (run record "Hand-off constraints that stand alone", section "Release
1.2"). The request input into the address hash, the worst path of releases 1.0.1 and
1.1, now has +112.1 ps. The worst hold path at FF is the register port's request
input, in both modes, behind a hold buffer and the port buffer, both delay cells,
because its minimum input delay is 0.

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Budget (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst setup path
   * - requests ``req*``
     - in
     - 500
     - +112.1
     - +15.9
     - ``req1_data[9]`` to ``u_in1.main_hash[2]``
   * - requests ``req*``
     - out
     - 500
     - +381.9
     - +76.1
     - ``u_in0.req_ready`` to ``req0_ready``
   * - releases ``rel*``
     - out
     - 500
     - +268.4
     - +85.0
     - ``u_rel.rel_valid[1]`` to ``rel_valid[1]``
   * - link channels ``lnk*``
     - out
     - 650
     - +217.7
     - +31.8
     - ``u_lq1.lnk_data[60]`` to ``lnk1_data[60]``
   * - credits ``crd*``
     - in
     - 600
     - +289.4
     - +21.1
     - ``crd2_return[2]`` to ``u_lq2.g_credit[2].u_credit.returned``
   * - responses ``rsp*``
     - in
     - 600
     - +317.0
     - +22.0
     - ``rsp0_data[4]`` to ``u_rsp.response_index[4]``
   * - register port ``cfg*``
     - in
     - 4,000
     - +5,762.5
     - +11.8
     - ``cfg_wdata[21]`` to ``u_reg.u_handshake.held_wdata[21]``
   * - register port ``cfg*``
     - out
     - 4,000
     - +5,786.7
     - +42.3
     - ``u_reg.u_handshake.cfg_rdata[0]`` to ``cfg_rdata[0]``

Through the memories, setup into a link queue memory holds +116.9 ps and out of one
+121.9 ps at SS, and hold into the waiter store +18.3 ps at FF. The waiter store's
clock pins come 6.0 ps before the earliest register at SS, which the paths into it
carry with that hold slack.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flow / sign-off (ps)
     - Difference (ps)
   * - func SS setup
     - +90.7 / +99.9
     - -9.2
   * - func SS hold
     - +33.4 / +35.5
     - -2.1
   * - func FF setup
     - +384.1 / +383.7
     - +0.4
   * - func FF hold
     - +11.7 / +11.7
     - 0.0
   * - shift SS setup
     - +4,786.4 / +4,786.4
     - 0.0
   * - shift SS hold
     - +30.5 / +30.4
     - +0.1
   * - shift FF setup
     - +4,895.2 / +4,895.2
     - 0.0
   * - shift FF hold
     - +11.7 / +11.7
     - 0.0

Release 1.0.1
-------------

Layout ``route_intake``, with the parasitics and figures of the whole sign-off run
``signoff_sixth`` on it, which passed (setup +57.6 ps, hold +5.3 ps).

Setup at SS
~~~~~~~~~~~

.. code-block:: text

   requests_input       func SS setup: slack 56.9 ps
       start req0_data[17]
       end   u_in0.main_hash[0]$_DFFE_PP_/D, clock arrives at 297.3 ps
       budget 500 ps
       stage  102.2 ps to _073354_/SN (FAx1_ASAP7_75t_R)
       stage   88.7 ps to _073355_/SN (FAx1_ASAP7_75t_R)
       stage   74.0 ps to rebuffer15477/Y (BUFx3_ASAP7_75t_L)

The worst functional path is a request input into the address hash. Behind the
500 ps input budget it passes a hold buffer, the port buffer and a repair buffer
before the masked parity tree, which synthesis built from the sum outputs of
full adders (``FAx1``, the kit's only size) and XOR2 cells. The next step would be parity
trees of XOR2 and XNOR2 cells alone, and failing that, a hash from the port
register a cycle later, which the 6-cycle issue limit allows (5 cycles are used).

.. code-block:: text

   worst                shift SS setup: slack 4810.7 ps
       start scan_lockup_3/Q, clock arrives at 5309.0 ps
       end   u_ws.free_map[28]$_DFF_P_/SI, clock arrives at 258.0 ps
       stage   76.9 ps to scan_lockup_3/Q (DLLx1_ASAP7_75t_R)

In shift mode the worst path leaves a lockup latch, which opens on the falling edge,
so it has half of the 10 ns shift period and little logic. Only a faster shift clock
would make it matter, and then the chains would be ordered to change tree at their
ends.

Hold at FF
~~~~~~~~~~

Both modes have the same worst hold path, a scan link between two units that the
stitching by location put next to each other.

.. code-block:: text

   worst                func FF hold: slack 5.3 ps
       start u_rsp.response_generation[0]$_DFF_P_/QN, clock arrives at 157.0 ps
       end   u_lq3.u_staging.entry_flit[431]$_DFFE_PP_/SI, clock arrives at 182.3 ps
       stage   37.2 ps to u_rsp.response_generation[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       stage    0.1 ps to u_lq3.u_staging.entry_flit[431]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)

The capturing register's clock arrives 25.3 ps after the launching one (17.5 ps
after pessimism removal), and with the 8 ps uncertainty and the 6.4 ps hold time
that takes most of the 37 ps clock-to-output. The scan input's hold arc has no
condition on ``SE``, so the functional mode checks it too. The next step is to
stitch the chains in the order of the clock tree's leaves, so that a link rarely
joins two leaves, rather than to add more hold margin.

Memories
~~~~~~~~

.. code-block:: text

   into_memory          func SS setup: slack 105.3 ps
       start u_lq2.u_staging.read_pointer[1]$_DFF_P_/QN, clock arrives at 295.4 ps
       end   u_lq2.hi.u_macro/wdata_in[62], clock arrives at 297.2 ps
       stage  228.2 ps to _082978_/SN (FAx1_ASAP7_75t_R)
       stage  117.2 ps to _079441_/SN (FAx1_ASAP7_75t_R)
       stage  100.6 ps to _079440_/SN (FAx1_ASAP7_75t_R)
   out_of_memory        func SS setup: slack 77.9 ps
       start u_lq2.lo.u_macro/rdata_out[32], clock arrives at 352.7 ps
       end   u_lq2.lnk_data[63]$_DFFE_PP_/D, clock arrives at 254.8 ps
       stage  239.8 ps to u_lq2.lo.u_macro/rdata_out[32] (fakeregfile_128x64)
       stage  120.1 ps to _056407_/SN (FAx1_ASAP7_75t_R)
       stage   84.1 ps to _075087_/SN (FAx1_ASAP7_75t_R)
   into_memory          func FF hold: slack 8.4 ps
       start u_ws.buffer_word[0][42]$_DFFE_PP_/QN, clock arrives at 148.4 ps
       end   u_ws.lo.u_macro/wd_in[42], clock arrives at 158.8 ps
       stage   42.7 ps to u_ws.buffer_word[0][42]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       stage   16.9 ps to _065098_/Y (OAI22x1_ASAP7_75t_R)

Into a link queue memory, the staging buffer's read multiplexer feeds the SEC-DED
encoder, whose last full-adder sum drives the wire to the macro's pins on its west
edge (228 ps for that stage). The encoder's last level would be placed at the macro's pins,
or built from XOR cells with a buffer for the wire, if this path had to improve.

Out of a link queue memory, the 240 ps read (typical view, 10% derate) and the
decoder's syndrome tree end at the link output register. The memory's clock arrives
98 ps after that register's, late against early (85 ps after pessimism removal), so
the next step is to feed the memory's own clock buffer from an earlier point of the
tree.

Hold into the waiter store is set by the memory's flat 50 ps hold time, which its
typical view gives at every corner, and by its clock arriving 10 ps after the
launching register's. If it had to improve, the write data would get a delay cell,
as hold repair adds under a larger margin.

Port groups
~~~~~~~~~~~

Budgets are those of the functional constraints, counted from the mean clock
arrival at the registers. The register port is timed against ``cfg_clk`` (10 ns).

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Budget (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst setup path
   * - requests ``req*``
     - in
     - 500
     - +56.9
     - +8.9
     - ``req0_data[17]`` to ``u_in0.main_hash[0]``
   * - requests ``req*``
     - out
     - 500
     - +333.8
     - +83.6
     - ``u_in0.req_ready`` to ``req0_ready``
   * - releases ``rel*``
     - out
     - 500
     - +234.5
     - +81.8
     - ``u_rel.rel_valid[1]`` to ``rel_valid[1]``
   * - link channels ``lnk*``
     - out
     - 650
     - +166.7
     - +37.5
     - ``u_lq1.lnk_data[58]`` to ``lnk1_data[58]``
   * - credits ``crd*``
     - in
     - 600
     - +229.6
     - +22.9
     - ``crd0_return[0]`` to ``u_lq0.g_credit[0].u_credit.returned``
   * - responses ``rsp*``
     - in
     - 600
     - +329.6
     - +12.3
     - ``rsp0_data[6]`` to ``u_rsp.response_generation[0]``
   * - register port ``cfg*``
     - in
     - 4,000
     - +5,756.8
     - +12.7
     - ``cfg_addr[4]`` to ``u_reg.u_handshake.held_word[2]``
   * - register port ``cfg*``
     - out
     - 4,000
     - +5,748.2
     - +49.7
     - ``u_reg.u_handshake.cfg_rdata[16]`` to ``cfg_rdata[16]``

The request input is the worst port path and is described above. For the others:

- Request, release and link outputs are limited by the register's clock-to-output,
  the inverter on its QN and the port buffer, which repair resized to an ``HB1xp67``
  delay cell (100 to 120 ps at SS). With 166 ps or more to spare, nothing is
  planned; a plain buffer at the port would be the first step.
- Credit inputs pass the port buffer, a repair inverter and an AND gate into the
  return register, 230 ps inside the budget. Nothing is planned.
- Response inputs carry two delay cells for hold (the port buffer ``input6691`` and
  ``hold15160``), because their minimum input delay is 0. Setup has 330 ps to
  spare, so nothing is planned for it.
- The register port runs on the 10 ns ``cfg_clk`` with 4 ns budgets and has more
  than 5.7 ns to spare either way.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The flow's final stage times all four scenes in one session from its own extraction.
Sign-off extracts afresh and times one mode at one corner in each session.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - ``route_credits`` flow / sign-off (ps)
     - Difference (ps)
     - ``route_intake`` flow / sign-off (ps)
     - Difference (ps)
   * - func SS setup
     - +33.6 / +45.5
     - -11.9
     - +50.2 / +57.6
     - -7.4
   * - func SS hold
     - +25.2 / +23.7
     - +1.5
     - +18.3 / +17.1
     - +1.2
   * - func FF setup
     - +365.3 / +370.2
     - -4.9
     - +367.9 / +367.4
     - +0.5
   * - func FF hold
     - +5.6 / +5.8
     - -0.2
     - +4.0 / +5.3
     - -1.3
   * - shift SS setup
     - +4,791.2 / +4,796.1
     - -4.9
     - +4,808.4 / +4,810.7
     - -2.3
   * - shift SS hold
     - +25.2 / +23.7
     - +1.5
     - +18.3 / +17.1
     - +1.2
   * - shift FF setup
     - +4,889.4 / +4,894.4
     - -5.0
     - +4,898.1 / +4,903.2
     - -5.1
   * - shift FF hold
     - +5.6 / +5.8
     - -0.2
     - +4.0 / +5.3
     - -1.3

The differences come from extraction. With the flow's own SPEF, the same session
gives the flow's figures (func SS setup +33.6 and +50.2 ps, hold +25.2 and +18.3 ps),
and with sign-off's it comes within 0.7 ps of sign-off, but for shift FF setup
(4.2 ps). The flow's SPEF carries 13% more net capacitance than sign-off's (131.9
against 116.4 pF on ``route_intake``), and most of that is the extractor's. The same layout
was extracted again with both sets of rules. The layout tool's own extraction gave
132.4 pF with the kit's rules and 131.9 pF with the reduced stack's copy, and
OpenROAD, as sign-off runs it, 116.4 and 123.3 pF. The flow's setup is
therefore pessimistic by up to 12 ps at SS, and its hold at SS optimistic by 1.2 to
1.5 ps. At FF the flow reads hold 0.2 to 1.3 ps below sign-off, on the safe side.

The hold margin is thin against these differences. On ``route_first`` sign-off read
FF hold 3.9 ps below the flow (-0.6 against +3.2 ps). The previous layout's +5.8 ps
at FF exceeds that by only 1.9 ps, and ``route_intake`` has +5.3 ps, while the ECO stage
repairs hold only to 3 ps in the flow's own reading.

Not checked
~~~~~~~~~~~

TT is not compared, because the flow does not time it (sign-off passed it). Removal,
recovery, pulse width and gating checks are sign-off's alone. The sessions use the
stock Liberty, and every one of them reached all 12,108 register clock pins.
