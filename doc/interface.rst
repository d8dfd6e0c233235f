Soldotna-MIS interface
======================

Soldotna-MIS accepts up to two last-level-cache misses a cycle, hashes each line
address to a home socket, link and memory channel, and issues the request on one of
four coherent links. Requests to one line are kept in acceptance order. A later
request to a line that is still in flight is parked in the waiter store and is issued
only once the earlier request has been issued and has received all of its snoop
responses. The cache is told through the release channel when each request's ordering
is complete.

This note gives everything that can be seen at the ports and registers. The testbench
and its reference model are written from it. The block's own parameter is
``CT_ENTRIES``, the number of conflict-table entries (32).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Notes
   * - ``clk``
     - core clock, 1.25 ns
     - every port except the register port
   * - ``cfg_clk``
     - register clock, 10 ns
     - register port only, asynchronous to ``clk``
   * - ``rst_n``
     - synchronous, active low, sampled by ``clk``
     - core domain: every unit, every register and counter
   * - ``cfg_rst_n``
     - synchronous, active low, sampled by ``cfg_clk``
     - the ``cfg_clk`` side of the register port only

Both resets are registered at the port before use, so a reset acts two cycles of its
own clock after it is first sampled low. A reset must be held low for at least four
cycles of its clock. Every output of the core domain is 0 while ``rst_n`` is low, from
the third cycle on. In scan shift mode (``scan_en`` high) both clocks run at 10 ns.

``clk`` may be stopped low and started again. The core side keeps its state, and a
register access that waits for it is acknowledged once ``clk`` runs again.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - ``clk``
     - a request is offered
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - ``clk``
     - the request is accepted in a cycle in which valid and ready are both high
   * - ``req0_data``, ``req1_data``
     - in
     - 112
     - ``clk``
     - request, format below
   * - ``rel_valid``
     - out
     - 2
     - ``clk``
     - one bit a release slot
   * - ``rel_data``
     - out
     - 24
     - ``clk``
     - slot 0 tag in bits 11:0, slot 1 tag in bits 23:12
   * - ``lnkN_valid`` (N = 0 to 3)
     - out
     - 1
     - ``clk``
     - a flit is on link N in this cycle
   * - ``lnkN_vc``
     - out
     - 2
     - ``clk``
     - virtual channel of the flit (0 to 2)
   * - ``lnkN_data``
     - out
     - 112
     - ``clk``
     - flit, format below
   * - ``crdN_return``
     - in
     - 3
     - ``clk``
     - bit v high returns one credit of VC v on link N
   * - ``rspN_valid``
     - in
     - 1
     - ``clk``
     - a snoop response on channel N
   * - ``rspN_data``
     - in
     - 32
     - ``clk``
     - response, format below
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - 
     - ``cfg_clk``
     - register access request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - 
     - ``cfg_clk``
     - register access acknowledge and read data
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - 
     - 
     - scan enable and chain inputs; ``scan_en`` is 0 in functional mode
   * - ``scan_out[15:0]``
     - out
     - 
     - 
     - chain outputs

The link channels have no ready. A link partner accepts every flit for which it has
returned a credit. The release channel has no ready either, because the cache accepts
every release.

Request format
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 45:0
     - line address
   * - 57:46
     - tag, returned on the release channel
   * - 61:58
     - opcode
   * - 63:62
     - virtual channel (0 to 2; 3 is issued as 2)
   * - 66:64
     - expected snoop-response count (0 to 7)
   * - 111:67
     - attributes (45 bits), passed through to the flit

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 45:0
     - line address
   * - 49:46
     - opcode
   * - 52:50
     - home socket (hash)
   * - 55:53
     - memory channel (hash)
   * - 61:56
     - conflict-table entry index (0 to ``CT_ENTRIES`` - 1)
   * - 62
     - entry generation
   * - 63
     - poison: the stored copy of this flit, or of the request it was built from, had an
       uncorrectable error
   * - 108:64
     - attributes
   * - 111:109
     - expected snoop-response count

``lnkN_vc`` carries the request's virtual channel. Every snoop response for the flit
echoes its entry index and generation.

Response format
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - entry index
   * - 6
     - generation
   * - 31:7
     - responder status, carried for the link partner's use and not read by this block

Address hash
------------

Each hash output bit is the parity of the line address's bits 31:0 under its own mask
register: ``link[j] = ^(address[31:0] & LINK_MASKj)``, and likewise for the three
socket bits and the three channel bits. Address bits 45:32 take no part. A request is
hashed with the masks in force in the cycle of its acceptance. A request accepted
after the mask write's ``cfg_ack`` has risen uses the new masks. For a request accepted
while the write is crossing, either set of masks is allowed.

Each mask register takes effect on its own. To change several masks together, software
first writes ``CONTROL`` with intake disabled, writes the masks, and then enables intake
again: no request is accepted between the writes, so none is hashed with a half-changed
set. Requests already accepted keep the hash of their acceptance, because it is taken at
the port. A line keeps the home of its first in-flight request: a request parked on a
line whose first request was hashed with the old masks is issued on that request's link
with its home socket and memory channel (see Normal operation), and a request to the
line accepted after the line's entry has been freed takes the new masks.

Normal operation
----------------

A request is accepted on a port when ``reqN_valid`` and ``reqN_ready`` are both high at
a rising edge of ``clk``. Port 0's request is older than port 1's when both are
accepted at one edge. Acceptance order is the order of all later decisions about one
line.

An accepted request looks up its line in the conflict table.

- If no request to the line is in flight, the request takes a free entry, which holds
  the line until its ordering completes. Its flit is written into the queue of the
  link that the hash gives, in the region of its virtual channel.
- If a request to the line is in flight, the request is parked in the waiter store
  behind the line's earlier requests.

A flit leaves its link when its virtual channel has a credit. The link takes one credit
of that VC for each flit. Among the VCs that have a queued flit and a credit, the link
picks round-robin, and each link can send one flit every cycle, from one VC alone too.
Flits of one VC on one link leave in the order in which they were written.

A request's ordering is complete when its flit has left and all of its expected snoop
responses have arrived. A request with an expected count of 0 is complete once its
flit has left. The request's tag is then sent on the release channel. If waiters are
parked behind it, the oldest is issued on the same link, with the same home socket and
memory channel as the line's first request, and with the waiter's own address, opcode,
attributes, VC and count. Otherwise the entry is freed.

Guarantees that the testbench checks:

- Every accepted request gets exactly one flit and exactly one release, unless a fatal
  error has been raised (see Errors) or ``rst_n`` has been asserted since it was
  accepted. A core reset discards every accepted request without a release.
- Requests to one line get their flits and their releases in acceptance order.
- A flit for a line leaves only after every earlier request to that line has been
  released, so at most one request a line is issued and not yet complete. The link
  partner samples it at a later ``clk`` edge than the one at which the cache samples
  that release.
- A release is sent only for a request whose flit has left and whose expected
  responses have all arrived. The cache samples the release at a later ``clk`` edge
  than the one at which the link partner samples the flit.
- A link never sends a flit of a VC for which it holds no credit.
- Requests to different lines are independent, and their relative order on links and
  on the release channel is free.

When a single release goes out in a cycle, it uses slot 0. Two releases in one cycle
come from two different lines, and their slot order is free.

Entries and generations
-----------------------

Each entry has a generation bit, which toggles every time the entry is given to a new
request, either by allocation or when a waiter takes it over. ``rst_n`` clears every
generation bit, so the first request given an entry after a reset carries generation 1. A snoop response
matches an entry when its index is below ``CT_ENTRIES``, the entry is in flight, its
flit has left, and the generation is equal. Each matching response lowers the entry's
count by one. Up to four responses may match one entry in one cycle. The count never
goes below zero. Every response that does not match, or that would take the count
below zero, is dropped and counted in ``PROTOCOL_ERRORS``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both ports, same line, same edge, line idle
     - Port 0 takes the entry and port 1 parks behind it.
   * - Both ports, same line, line in flight
     - Both park, port 0 first. One park is made a cycle, so port 1's request waits at
       lookup for a cycle and keeps its place ahead of any later request to the line.
   * - A request held at lookup (cap, store full, region full, park slot taken) and a
       later request on the other port
     - The held request stays older. A later request to the same line never passes
       it. A later request to another line goes ahead.
   * - Lookup while the line's entry is complete and has no waiter (its release may
       still be waiting for a slot)
     - The lookup waits until the entry is freed and then takes a free entry. It is
       never lost. If the complete entry has waiters, the lookup parks as usual.
   * - Hand-off and park on one line in one cycle
     - Both are made. The parked request is the newest waiter, and the waiter taken
       over is the oldest, even when it is the only one.
   * - Hand-off of a waiter whose park is still in the write buffer
     - The waiter is issued with its own data.
   * - Two or more responses to one entry in one cycle
     - The count falls by the number of matches, never below zero (see above).
   * - Response sampled at or before the edge at which the partner samples the
       entry's flit
     - Either matched or dropped and counted. The outcome is free, because no
       partner can send it.
   * - Several entries complete in one cycle
     - Two releases a cycle. A hand-off's release takes slot 0 and leaves one slot
       for entries without waiters. Completed entries without waiters are released in
       round-robin order of entry index, starting after the entry last released, so
       each is released at most ``CT_ENTRIES`` - 1 cycles later than it would be
       alone.
   * - Two intake flits and a hand-off for one link in one cycle
     - All three are taken while the link's staging buffer has room, else the intake
       requests wait at lookup. A hand-off never waits for room, because its slot was
       reserved before its waiter store read began.
   * - An entry with waiters completes while its waiter's VC region is full
     - The release and the hand-off wait together until a slot of that region can
       be reserved for the waiter.
   * - Two entries with waiters complete in one cycle
     - One hand-off read is made a cycle, so the other entry's release and hand-off
       wait. Hand-offs go oldest first: of the completed entries with waiters whose
       waiter has a slot ready, the one that completed earliest is handed off, and of
       those that completed in the same cycle the lower entry index. A waiter has a
       slot ready when its VC region on its link has a free slot after the slots
       already reserved, and the link's staging buffer could take a full cycle of
       arrivals. In a cycle in which its waiter has a slot ready, a completed entry
       with waiters is therefore either handed off or passed by an entry that
       completed before it. Each such entry passes it at most once, because it
       completes again later, so the entry is passed in at most ``CT_ENTRIES`` - 1
       of those cycles. While every waiter has a slot ready, it is handed off at most
       ``CT_ENTRIES`` - 1 cycles later than it would be alone. An entry whose waiter
       can get no slot (its VC's credit limit is 0 and its region is full) keeps its
       waiter until the limit is raised, and passes no other entry, so the same
       bound holds for every other entry beside it.
   * - Register write during traffic
     - See the register table for when each write takes effect.

Admission
---------

A request waits at lookup, with ``reqN_ready`` low once its port's buffer fills, while
any of these holds:

- an older request to the same line, accepted on the other port, has not yet made
  its lookup (it may still be in that port's buffer or lookup register);
- the line's entry is complete and has no waiter;
- it would park, and the line already has ``WAITER_CAP`` waiters (the count at the
  start of the cycle);
- it would park, and the waiter store's two-entry write buffer is full;
- it would park, and the waiter store has no free slot;
- it would park, and the other port's older request parks in this cycle;
- it would take an entry, and no entry is free;
- it would take an entry, and its VC region on its link has no free slot after the
  slots already reserved;
- it would take an entry, and its link's staging buffer could not take a full cycle of
  arrivals (two intake flits and a hand-off) after this cycle's drain.

No other condition holds a request: one for which none of these holds makes its
lookup, and takes its entry or parks, at the first edge after it enters the lookup
register. A request that waits never blocks a later request to another line on the
other port.

The waiter store holds 256 parked requests in one single-port memory pair. A parked
request is written into it once and read from it once, and a hand-off read takes the
port ahead of a park write. A hand-off of a waiter whose park is still in the write
buffer takes the buffered word, and that write is dropped. While both ports offer
requests that park, one request a cycle is accepted in a burst, for as long as no
hand-off is read and the store and its write buffer have room. While a hand-off is
read in every cycle, no park is written into the memory, so requests park only while
the write buffer has room, and a hand-off of a buffered waiter makes room. Sustained,
about one request parks every two cycles, and somewhat more where hand-offs take
waiters that are still in the write buffer. The requirement of one request a cycle,
sustained, while both requests park is therefore not met.

Link queues and credits
-----------------------

Each link queue holds 128 flits, split into three VC regions whose sizes come from the
link's ``REGION`` register.

Credits are counted on this side. For each link and VC the block counts the flits it
has granted and whose credit has not come back, the VC's outstanding count. A flit of
the VC may be granted while the outstanding count is below the VC's limit in
``CREDIT_LIMIT``, which is therefore the partner's buffer count for that VC. The count
rises by one at each grant, up to three cycles before the flit is on the port, and
each ``crdN_return`` bit lowers it by one. A return in the same cycle as a grant is
judged against the count after the grant, and a return that finds the count at zero is
dropped. A return sampled at edge R can first allow a grant at edge R + 2. ``rst_n`` sets every count to zero, and returns while ``rst_n`` is low or
during the drain that follows it are dropped.

The partner sends no initial credits: it returns one credit for each flit, once the
flit has left its buffer. A partner that drops the credits of its held flits at a reset
of this block needs nothing more, because ``rst_n`` sets every count to zero.
``CREDIT_LIMIT`` returns to 32 a VC on ``rst_n`` and ``CONTROL`` returns to 0, so after
every ``rst_n``, power-up included, both ``reqN_ready`` stay low until software has
written the limits that match the partners' buffers and then set the intake enable. No
flit is granted before a request has been accepted, so no partner receives more flits
than the limits that software wrote. A limit change applies from the next grant. A lowered limit
stops the VC until enough flits have come back, and a raised one lets it issue again
at once, so no credit is ever lost by a limit change. A limit of 0 stops the VC.

Latency
-------

Cycles are counted between the rising edge at which the block samples an event and
the rising edge at which the link partner samples the result.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles, at most
   * - Accepted request, queue empty, credit available, no other traffic, to its flit
       on the link
     - 6 (the RTL takes 5)
   * - Last snoop response of a request with waiters, to the oldest waiter's flit on
       the link, no other traffic
     - 7

Errors
------

Stored entries carry (64,56) SEC-DED: each 128-bit word is two codewords of 56 data bits,
one in each macro of a pair. The low codeword carries bits 55:0 of the request or
flit and the high one bits 111:56. Within a codeword, data bit i is bit i and the
check bits are 63:56. Every read is checked.

- A single-bit error in a codeword is corrected and counted in ``CORRECTED`` (one count
  a codeword).
- An uncorrectable error is fatal. The flit built from the word leaves with poison
  set and with the word's data bits as read, uncorrected. A poisoned flit from the
  waiter store carries its entry's index, home socket and memory channel and the
  entry's new generation, as any hand-off does. Nothing in the conflict table is
  updated from the word, ``STATUS.fatal`` is set and ``UNCORRECTABLE`` counts it.

  After a fatal error the block stops safely until ``rst_n``. It matches no snoop
  response and starts no release or hand-off. Flits already queued or granted may
  still leave, and no flit is promised. No request is accepted from the second
  ``clk`` edge after the one at which the link partner samples the poisoned flit, or
  earlier for a waiter-store error, until ``rst_n``. Every response sampled at or after
  the edge at which the link partner samples a poisoned queue flit is dropped without
  being counted. A waiter-store error stops the matching earlier, when the word is
  read, so responses sampled before its poisoned flit leaves may be dropped uncounted
  too. For either store, the cache samples no release two or more cycles after the
  edge at which the partner samples the poisoned flit. The register port keeps
  working, so that software can read the status and counters.
- Protocol errors are responses that match nothing or would take a count below zero.
  They are dropped and counted in ``PROTOCOL_ERRORS``.

``ECC_INJECT`` flips chosen bits of the next write into a store, so that tests can
reach the decoders. For a link queue, only a flit that is written into the queue's
memory is affected, never one that bypasses it.

Register port
-------------

The register port uses a four-phase level handshake on ``cfg_clk``. The requester
raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds
them until ``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack`` is high. The
requester then drops ``cfg_req``, and ``cfg_ack`` falls after it. A new access may
start once ``cfg_ack`` is low. An access is acknowledged within 16 ``cfg_clk`` cycles
while ``clk`` runs and ``rst_n`` is high.

Registers are 32 bits at byte addresses that are multiples of 4. ``cfg_addr[1:0]`` is
ignored. An address not in the map reads 0 and ignores writes. Unused bits read 0.
All registers and counters are in the core domain and return to their defaults on
``rst_n``. Counters count up, hold at all ones, and are cleared by a write of any
value. Events in the cycle in which the clearing write takes effect are counted in the
cleared value, so a later read covers every event from the write on.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Fields and effect
   * - 0x000
     - ``ID``
     - RO
     - ``CT_ENTRIES``
     - 7:0 ``CT_ENTRIES``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0
     - 0 intake enable. While 0, both ``reqN_ready`` are low, from the fifth ``clk``
       edge after ``cfg_ack`` of the write that clears it rises. Requests already
       accepted carry on. It is 0 after every ``rst_n``, power-up included, so
       software sets it once it has written the credit limits (see Credits and
       Resets).
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - 0 fatal (sticky until ``rst_n``), 1 drain in progress, 2 intake open (the
       intake enable is set, and neither a drain nor a fatal error closes intake).
       Holds at lookup (region, entries, cap) do not clear bit 2.
   * - 0x010, 0x014
     - ``LINK_MASK0``, ``LINK_MASK1``
     - RW
     - 0x55555555, 0xAAAAAAAA
     - hash masks, see Address hash
   * - 0x018 to 0x020
     - ``SOCKET_MASK0`` to ``SOCKET_MASK2``
     - RW
     - 0x49249249, 0x92492492, 0x24924924
     - hash masks
   * - 0x024 to 0x02C
     - ``CHANNEL_MASK0`` to ``CHANNEL_MASK2``
     - RW
     - 0x00FF00FF, 0x0F0F0F0F, 0x33333333
     - hash masks
   * - 0x030
     - ``WAITER_CAP``
     - RW
     - 32
     - 8:0 waiters a line may have (0 to 256). A change applies to the next park. A
       value above 256 acts as 256, the size of the waiter store, and reads back as
       written.
   * - 0x040 to 0x04C
     - ``CREDIT_LIMIT0`` to ``CREDIT_LIMIT3``
     - RW
     - 0x00202020
     - 7:0 VC0, 15:8 VC1, 23:16 VC2 credit limits of link N: the flits of each VC
       that may be outstanding, the partner's buffer count. A change applies from the
       next grant.
   * - 0x050 to 0x05C
     - ``REGION0`` to ``REGION3``
     - RW
     - 0x00203030
     - 7:0 VC0, 15:8 VC1, 23:16 VC2 region sizes of link N (48, 48, 32). A write is
       ignored unless every size is at least 1 and they add up to at most 128. The
       read value is the last accepted write. It takes effect in the first cycle in
       which the link's queue holds no flit and no slot is reserved.
   * - 0x060
     - ``ECC_INJECT``
     - RW
     - 0
     - 0 armed, 1 target (0 waiter store, 1 link queue), 3:2 link, 10:4 first bit,
       17:11 second bit, 18 flip the second bit too. Bit numbers count in the stored
       128-bit word: 63:0 is the low macro's codeword, 127:64 the high one's. Bit 0
       clears itself once the write has been made.
   * - 0x080
     - ``ACCEPTED``
     - counter
     - 0
     - requests accepted
   * - 0x084
     - ``RELEASED``
     - counter
     - 0
     - releases sent
   * - 0x088
     - ``PARKED``
     - counter
     - 0
     - requests parked in the waiter store
   * - 0x08C
     - ``CORRECTED``
     - counter
     - 0
     - codewords corrected, both stores
   * - 0x090
     - ``UNCORRECTABLE``
     - counter
     - 0
     - uncorrectable words, both stores
   * - 0x094
     - ``PROTOCOL_ERRORS``
     - counter
     - 0
     - responses dropped as errors
   * - 0x098 to 0x0A4
     - ``ISSUED0`` to ``ISSUED3``
     - counter
     - 0
     - flits sent on link N
   * - 0x0B0
     - ``OCCUPANCY``
     - RO
     - 0
     - 5:0 entries in flight, 24:16 requests in the waiter store

Resets
------

``rst_n`` alone
   Every core unit, register and counter returns to its default, and the ``cfg_clk``
   side keeps running. A request can still be accepted at the first three ``clk``
   edges at which ``rst_n`` is sampled low, before the reset acts, and it is then
   discarded with the others. None is accepted from the fourth such edge on. The core
   side makes no register access from the third such edge until the reset ends, and
   credit returns and responses are dropped while ``rst_n`` is low.

   A register access that the core side made before the reset acted is not made
   again. Its ``cfg_ack`` can still rise up to four ``cfg_clk`` cycles after the access,
   during the reset or after a short one, because the core side keeps its acknowledge
   up until it has seen the request fall. A read made
   before the reset acted returns the value that the register held when it was read,
   and a write made then is undone by the reset. An access whose request reaches the
   core side only once the reset acts is made after the reset, so a read returns the
   value that follows the reset and a write takes effect on the reset defaults.

   After ``rst_n`` rises, a drain follows, in which ``reqN_ready`` stays low and every
   response and credit return is dropped without being counted, so a response or
   credit sent before the reset can never match a new entry or overrun a partner. A
   response sampled up to the 128th ``clk`` edge after the first one at which ``rst_n``
   is sampled high is dropped, and one sampled from the 129th on is served. A credit
   return is dropped up to the 129th such edge and counted from the 130th. Register
   accesses are served during the drain. The drain outlasts the partners' longest
   answer, so every flit sent before the reset has had its credit returned, and
   dropped, before a new flit can be granted. The partner needs no reset of its own
   and sends nothing at the end of the drain.

   Intake stays closed after the drain until software sets the intake enable in
   ``CONTROL``, whose default is 0, so software writes the credit limits and any other
   setting first. Once intake is enabled, a request offered on a port with nothing
   waiting is accepted at the latest at the 137th ``clk`` edge after the first one at
   which ``rst_n`` is sampled high, or at the fifth ``clk`` edge after ``cfg_ack`` of the
   enabling write rises, whichever is later. Because the reset undoes every write
   made before it, software enables intake again after each reset. A register access
   that was waiting during the reset is served after it.

``cfg_rst_n`` alone
   The ``cfg_clk`` side returns to idle and ``cfg_ack`` is low. The core side keeps
   running. An access interrupted by ``cfg_rst_n`` before its ``cfg_ack`` rises is
   made once or not at all, never twice, so software reads the register to learn
   which. An access that starts in the first cycle after ``cfg_rst_n`` rises is
   served, and its acknowledge can come late while the interrupted access finishes.

Link partner model of the sustained workload
--------------------------------------------

The workload and latency runs use this partner on every link.

- It has a buffer of 32 flits a VC, the default limit, and sends no initial credits.
- It returns each flit's credit 4 cycles after the flit.
- A quarter of the requests expect snoop responses, with a count of 1 to 3. Their
  responses arrive on the response channels between 4 and 16 cycles after the flit,
  the last one no later than 16 cycles after it. The others expect none.
- The longest time in which any partner answers a flit, with a response or a credit,
  is 100 cycles. It sets the drain.

The workload run prints the figures below. Windows are counted from the first
acceptance in the window to the last.

.. list-table::
   :header-rows: 1

   * - Line
     - Window
     - Target
   * - ``FIGURE intake_per_cycle X``
     - both ports offer every cycle, distinct lines, links taken in turn
     - 2.0
   * - ``FIGURE random_intake_per_cycle X``
     - as above with links at random
     - recorded
   * - ``FIGURE park_intake_per_cycle X``
     - both ports offer requests that park, fewer than the store's free slots, over
       enough hot lines that no cap is reached, hot responses held until the burst ends
     - 1.0
   * - ``FIGURE steady_park_intake_per_cycle X``
     - both ports parking for several times the store's size
     - 1.0, not met (see Admission)

The latency run prints ``FIGURE release_loop_cycles N`` and ``FIGURE
empty_issue_cycles N``, the worst over uncontended probes, with targets 7 and 6.

Scan
----

In shift mode (``scan_en`` high) every flop but the first stage of each synchronizer
shifts, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Clock gates are forced open
by ``scan_en`` and the memories are disabled while it is high.

After a return to functional mode (``scan_en`` low) the block must be reset with both
resets, and ``cfg_rst_n`` must be held low for at least four ``cfg_clk`` cycles before
``rst_n`` is first sampled high. The two may overlap. The block then behaves as after
power-up: intake stays closed until software has written the credit limits and set the
intake enable, and a register access that starts in the first cycle after
``cfg_rst_n`` rises is served.

A return followed by one reset alone leaves the other side in the state that the last
shift left in its flops:

- ``rst_n`` alone: the core side is at its defaults, as after any ``rst_n``. The
  ``cfg_clk`` side keeps its shifted state. Where that state holds an access in flight,
  or a request sampled at the port, the core side makes one access after the reset,
  with the shifted direction, address and data, or with those on the port in the first
  functional cycle. A write sets the register it names, and ``cfg_ack`` can rise once
  without a request. No other access is made without a request.
- ``cfg_rst_n`` alone: the ``cfg_clk`` side is idle, and register accesses are served.
  The core side keeps the shifted state, which need not be one that functional
  operation reaches, so no output of the core domain is defined until ``rst_n``. A
  read of a configuration register returns the value that the shift left in it.
