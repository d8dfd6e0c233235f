Soldotna-MIS units
==================

The block is one flat level. This note gives the units, their instance names and
the signals between them, so that each unit can be written and tested on its own.
Port behaviour is in the interface note, and sizes are derived in the plan.

Every unit takes ``clk`` and its own active-low synchronous reset ``rst_n``, driven by
one register in the top that follows the port register of ``rst_n``. Flops have a
synchronous reset or none. Constants and field positions are in ``soldotna_pkg``.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contains
   * - ``u_in0``, ``u_in1``
     - ``req_intake``
     - port register (skid buffer), ``addr_hash``, SEC-DED encode of the request
       form, lookup register with its count of older requests on the other port
   * - ``u_ct``
     - ``conflict_table``
     - ``CT_ENTRIES`` entries, two lookups and two allocations a cycle, four response
       decrements, waiter list pointers, ``release_select`` (release turn,
       hand-off order), hand-off control
   * - ``u_ws``
     - ``waiter_store``
     - ``lo`` and ``hi`` (``sram_256x64_1rw``), next-pointer and VC array, free map,
       two-entry park write buffer, two decoders
   * - ``u_lq0`` to ``u_lq3``
     - ``link_queue``
     - ``lo`` and ``hi`` (``sram_128x64_1r1w``), staging buffer, encoders, three VC
       regions, credit pools, VC arbiter, read pipeline, decoders, output register
   * - ``u_rsp``
     - ``response_rx``
     - response registers, index decode, drain counter after reset
   * - ``u_rel``
     - ``release_tx``
     - two release slots, output register
   * - ``u_reg``
     - ``reg_port``
     - ``cfg_clk`` handshake side, ``sync_2ff`` crossings, registers, counters,
       sticky fatal status

Inside each memory wrapper the macro instance is ``u_macro``, so the ten macros are
``u_lq0.lo.u_macro`` to ``u_lq3.hi.u_macro``, ``u_ws.lo.u_macro`` and
``u_ws.hi.u_macro``. Every wrapper holds its macro's enables low while ``scan_en`` is
high.

Shared modules
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``secded_encode``
     - ``data[55:0]`` in, ``code[63:0]`` out (combinational)
   * - ``secded_decode``
     - ``code[63:0]`` in, ``data[55:0]``, ``corrected``, ``uncorrectable`` out
       (combinational)
   * - ``sram_128x64_1r1w``
     - ``clk``, ``scan_en``, ``write_enable``, ``write_address[6:0]``,
       ``write_data[63:0]``, ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``
       (read data one cycle after the read enable)
   * - ``sram_256x64_1rw``
     - ``clk``, ``scan_en``, ``enable``, ``write_enable``, ``address[7:0]``,
       ``write_data[63:0]``, ``read_data[63:0]`` (read data one cycle after an enabled
       read)
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk`` (the kit's ICG cell)
   * - ``sync_2ff``
     - ``clk``, ``d``, ``q`` (parameter ``WIDTH``, no reset)

A 128-bit stored word is ``{code_hi, code_lo}``. ``code_lo`` carries data bits 55:0 of
the 112-bit request or flit, and ``code_hi`` bits 111:56.

Link queue
----------

``link_queue`` has a parameter ``LINK`` (0 to 3). In the table, cycle numbers follow
the intake path and the release loop of the plan.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``in_valid[1:0]``, ``in_vc[1:0][1:0]``, ``in_flit[1:0][111:0]``
     - in
     - intake flits allocated by the conflict table in the lookup cycle (the cycle
       after edge 1), combinational from it. Lane 0 is the older. Staged at the edge that ends the
       cycle. Poison is 0.
   * - ``reserve_valid``, ``reserve_vc[1:0]``
     - in
     - a hand-off reserves one slot of its VC (release loop cycle 1)
   * - ``handoff_valid``, ``handoff_vc[1:0]``, ``handoff_flit[111:0]``
     - in
     - the hand-off flit, corrected (release loop cycle 3, staged at edge 4). Its
       poison bit may be set. It uses the slot reserved for it.
   * - ``vc_free[2:0][7:0]``
     - out
     - registered. Region size less every flit staged, queued, in the read pipeline
       or reserved, counting everything taken up to the previous cycle. In one cycle
       the conflict table takes at most ``vc_free[v]`` slots of VC v, reservations
       first. Every ``vc_free`` of a link is 0 while its staging buffer could not
       take a full cycle of arrivals after its own drain.
   * - ``crd_return[2:0]``
     - in
     - the ``crdN_return`` port, registered inside
   * - ``credit_limit[2:0][7:0]``, ``region_size[2:0][7:0]``
     - in
     - register values. Region sizes are taken when the queue is empty.
   * - ``inject_arm``, ``inject_bit_a[6:0]``, ``inject_bit_b[6:0]``, ``inject_two``
     - in
     - error injection for this link's next memory write
   * - ``inject_done``
     - out
     - pulse when the injection was applied
   * - ``lnk_valid``, ``lnk_vc[1:0]``, ``lnk_data[111:0]``
     - out
     - output register
   * - ``issue_valid``, ``issue_index[5:0]``
     - out
     - high in the cycle in which a flit without poison is on the link, with its
       entry index. The conflict table marks the entry issued at the end of that
       cycle.
   * - ``corrected[1:0]``, ``uncorrectable``
     - out
     - pulses, one bit a codeword, for the counters and the fatal status
   * - ``empty``
     - out
     - no flit staged, queued, in flight or reserved

Region v occupies queue addresses from the sum of the sizes below it. A flit is
written into the memory through the staging buffer, one a cycle. A flit whose VC has
nothing queued or in flight goes from the staging buffer to the arbiter by the bypass
and is never written. The arbiter takes the credit before the memory read, so the
read pipeline carries only granted flits. Each VC's credit count holds the flits
granted and not yet returned, and the VC can be granted while the count is below its
``credit_limit``.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``
     - in/out
     - the ports
   * - ``intake_enable``, ``link_mask[1:0][31:0]``, ``socket_mask[2:0][31:0]``,
       ``channel_mask[2:0][31:0]``, ``waiter_cap[8:0]``,
       ``credit_limit[3:0][2:0][7:0]``, ``region_size[3:0][2:0][7:0]``
     - out
     - register values
   * - ``inject_arm``, ``inject_target``, ``inject_link[1:0]``, ``inject_bit_a[6:0]``,
       ``inject_bit_b[6:0]``, ``inject_two``
     - out
     - ``ECC_INJECT`` fields
   * - ``inject_done``
     - in
     - clears the armed bit
   * - ``accepted[1:0]``, ``released[1:0]``, ``parked``, ``corrected[3:0]`` (a count),
       ``uncorrectable[4:0]`` (waiter store, links 0 to 3),
       ``protocol_errors[2:0]`` (a count), ``issued[3:0]``
     - in
     - event pulses for the counters
   * - ``draining``, ``entries_busy[5:0]``, ``waiters_stored[8:0]``
     - in
     - status
   * - ``fatal``
     - out
     - sticky until ``rst_n``, set by any ``uncorrectable`` bit

The ``cfg_clk`` side captures ``cfg_req`` and the request fields in flops, and hands
the request to the core side through ``sync_2ff``. It forwards a new request only
once the synchronized acknowledge is low. The core side makes the access once for
each rising edge of the synchronized request, never while ``rst_n`` is low, loads the
read data register (which has no reset) and answers with an acknowledge level that
returns through ``sync_2ff``. The acknowledge level and the flag of the request seen
are kept through a core reset, and the acknowledge falls only once the request has, so
an access made before a core reset is not made again after it.

Core pipeline
-------------

The conflict table, waiter store, intake, response and release units follow the
intake path and release loop of the plan. Intake is closed (both ``reqN_ready`` low)
while ``rst_n`` is low, during the drain, after a fatal error and while the intake
enable is clear, which it is after every ``rst_n``. The waiter store's port serves one access a cycle, and a hand-off
read goes ahead of a park write, which waits in the two-entry write buffer. One
hand-off read is made a cycle. A park waits at lookup while the write buffer is full.
A hand-off read of a slot with a buffered write takes the newest buffered write of
that slot. Credit returns are dropped before they reach the link queues while
``rst_n`` is low and during the drain. After a fatal error the response unit passes
no response on, and the conflict table selects no release or hand-off, until
``rst_n``.
