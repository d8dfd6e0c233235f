Soldotna-MIS design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements
and the plan. They worked concrete cases through it and reported the faults they
could show, each with its failing case. Rows R1 to R15 are their findings, and rows
M1 to M4 are faults that the protocol models found later in the same plan. Rows S1
to S6 come from a second reading of the plan against the requirements, after the RTL
freeze, and row S7 from a reading of the signed-off design. Rows V1 to V12 come from a
reading of the release 1.1 changes against the requirements and the plan, by a reviewer
with no part in them, before the changed layout was run through the clock tree. The
changes read were the regions that follow the die, the chains stitched again along the
clock tree, shared tie cells, the planned ``scan_en`` tree, and a ``scan_en`` budget of
2000 ps in the functional constraints that was withdrawn after the reading. Each was run on the design as it then stood. Runs are
the testbench's, named as the bench selects them, and model cases are in
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Entry E (line A, one response left, no waiters) completes in the cycle in which
       a lookup for A hits it. E is freed under the new waiter, which is never issued
       or released. A pop and a push on a one-waiter list leave the head on a stale
       pointer, and a hand-off read of a slot whose park write was deferred issues
       the slot's previous occupant.
     - high
     - A lookup that hits a completed entry with no waiter waits until it is freed.
       A pop and a push on a one-waiter list set the head to the pushed slot. Park
       data waits in a two-entry write buffer, and a hand-off read of a buffered slot
       takes its data from there.
     - pipeline model, ``order``, ``model_one_waiter_pop_push``,
       ``model_buffered_handoff``
   * - R2
     - Both ports offer hot line H every cycle and one park is made a cycle. The
       port 1 request held at lookup loses to a newer port 0 request each cycle under
       "port 0 first", so port 1 starves and H is released out of order.
     - high
     - Acceptance order with an age bit in each lookup register. A request never
       passes an older request to its line held in the other register.
     - pipeline model, ``order``, ``model_held_lane_age``
   * - R3
     - One link-queue write a cycle against two intake requests and a hand-off to
       one link gives 1.75 to 1.97 requests a cycle, short of 2.0.
     - medium
     - A staging buffer of four flits a link, sized by a queue model. The 2.0
       figure is measured with links taken in turn, and the random-link rate is
       recorded beside it.
     - queue model in the plan, ``workload`` (``intake_per_cycle``,
       ``random_intake_per_cycle``)
   * - R4
     - Six VC0 flits queued on one link with credits. With per-VC head registers
       refilled after each grant, one VC issues a flit every 3 cycles and intake
       falls to about 1.33.
     - high
     - Arbitrate and take the credit before the memory read, so that the read
       pipeline carries granted flits only, one a cycle.
     - ``credits`` (one VC alone)
   * - R5
     - A VC region is full when a hand-off for that VC reaches staging. The waiter
       overwrites a queued flit, or stalls while intake takes every slot that frees.
     - medium
     - Each waiter's VC is kept beside its next pointer, and a region slot is
       reserved before the waiter read starts, ahead of intake.
     - ``credits`` (region full when a hand-off arrives)
   * - R6
     - Every parked request is written and read once through one single-port pair,
       so the steady rate while both ports park is 0.5 a cycle, and one hot line
       reaches the cap long before the store fills.
     - medium
     - "One a cycle while both park" is a burst rate, measured over enough hot lines
       to stay under the cap. The steady rate of 0.5 is stated and recorded.
     - ``workload`` (``park_intake_per_cycle``, ``steady_park_intake_per_cycle``)
   * - R7
     - A double-bit error in a queue word corrupts the entry index, so another entry
       is marked issued and released early and the real one leaks. In a waiter word
       a wrong tag is released or a wrong count completes early or never.
     - high
     - An uncorrectable error stops the block safely. The flit leaves poisoned,
       nothing in the conflict table is updated from it, a sticky fatal bit is set
       and intake stays closed until ``rst_n``.
     - ``ecc`` (uncorrectable words)
   * - R8
     - Two responses for entry E (one left) arrive in one cycle. The 3-bit count
       wraps from 1 to 7, E never completes, and the line stops at the cap.
     - high
     - The count never goes below zero, and the excess is counted as a protocol
       error and dropped.
     - ``errors`` (duplicates in one cycle)
   * - R9
     - A 4-cycle ``rst_n`` alone with 8 VC0 flits outstanding at a limit of 8.
       Returns during the reset are lost and the pool resets full, so the block
       overruns the partner. A response from before the reset matches entry 0
       generation 0 again and completes a new request early.
     - high
     - After ``rst_n`` intake stays closed and responses and credit returns are
       dropped for a drain of 128 cycles, which outlasts the partners' longest
       response time, so the partner's buffers are empty before a new flit. The
       first fix, pools that reset empty, was replaced after S1 by credit counts
       that reset to zero.
     - message model, ``core_reset``, ``model_stale_response``
   * - R10
     - A released waiter written through a non-empty queue keeps the request form's
       check bits, although the flit's fields differ, so half of such words are
       miscorrected.
     - medium
     - The flit is encoded at link staging for every queue write, from intake and
       hand-offs alike.
     - ``ecc`` (hand-offs through a busy queue)
   * - R11
     - The north-centre waiter region holds 1,404 um2 of macros and about
       1,310 um2 of logic in 2,475 um2, over 100% before halos, while the west
       strip is about 11% full.
     - high
     - Regions drawn from unit areas and redrawn from the first placement.
     - first placement's region utilization, recorded in runs
   * - R12
     - Blockages of each reserved wire plus its spacing on both sides meet the free
       tracks' wire edges with no gap, so no M7 strap, pin or signal fits.
     - high
     - Block exactly each reserved wire's footprint (x within 0.016 um), so minimum
       spacing lands on the free tracks.
     - CI floorplan check, first routing with M7 in use, sign-off GDS check of the
       reserved tracks
   * - R13
     - The feed pitch came from an M8 strap pitch that the product does not have.
       M7 straps can only be 0.032 um wide, so a feed midway between M6 straps loses
       about 10 mV of the 18.9 mV budget.
     - medium
     - Feeds over M6 crossings at a pitch derived from the budget at SS with
       minimum-width M7 straps (10.752 um both ways).
     - sign-off IR check with the chosen feed points
   * - R14
     - At 40 entries the mean residency must stay under 20 cycles. With half the
       requests snooped and responses 32 cycles after issue, intake is at most
       1.67, and four response channels limit the mean expected count to two.
     - medium
     - The partner model is stated within both bounds, and ``CT_ENTRIES`` is chosen
       against them as well as the cell count.
     - ``workload`` under the stated partner model
   * - R15
     - The south edge was counted as 124 pins, and the port table gives 120.
     - low
     - Corrected.
     - pin order file and CI pin check
   * - M1
     - Three entries complete in one cycle against two release slots, so one
       release waits. A lookup on that line in the next cycle parks on the entry,
       which is freed in the same cycle, and the new request is lost.
     - high
     - The lookup waits for as long as its entry is complete and has no waiter,
       not only in the cycle in which the count reaches zero.
     - pipeline model, ``model_pending_release_lookup``
   * - M2
     - Hand-off reads on consecutive cycles keep the waiter store port busy. A slot
       that one hand-off empties is parked into again while its old write is still
       buffered, and a hand-off read of it takes the old write.
     - high
     - A hand-off read takes the newest buffered write of its slot.
     - pipeline model, ``model_slot_reuse_buffer``
   * - M3
     - Two hand-off reads on consecutive cycles and a park in each of three cycles
       overrun the two-entry park write buffer.
     - high
     - A park waits at lookup while both buffer entries are full.
     - pipeline model, ``model_park_buffer_full``
   * - M4
     - A flit leaves just before ``rst_n``. Its credit returns during the drain and
       is taken, and the partner then returns its whole buffer at the end of the
       drain, so the block holds one credit more than the partner has buffers.
     - high
     - Credit returns are dropped during the drain as well as during the reset.
       Since S1 the partner returns no whole buffer, and a return with nothing
       outstanding is dropped as well.
     - message model, ``model_drain_return``

   * - F1
     - Port 0's lookup register is held by the cap on line X, and request B to line W
       waits behind it in port 0's buffer. Port 1 accepts C to line W, younger than
       B. C's lookup compares only with the other lookup register (line X) and takes
       line W ahead of B.
     - high
     - Each request carries the count of the other port's older requests that have
       not made their lookup (two bits, in place of the age bit), and waits while
       any of them, in the lookup register or the port buffer, has its line.
     - ``order`` and ``random`` bench runs (hot line with the cap reached)

   * - S1
     - A core reset alone with the link idle and the partner's buffers empty. The pools
       restart empty and fill only from returns, and the partner has nothing to return,
       so no flit ever leaves again. Power-up with the partner's first credits sent
       during the reset ends the same way. A limit lowered to 4 with 16 flits out
       drops 12 returns for good, and raising it again does not recover them.
     - high
     - Credits are counted on this side: flits granted and not yet returned, against
       the limit, cleared by ``rst_n``. The partner sends no initial credits. Returns
       during the reset and the drain are still dropped (R9, M4).
     - ``credits``, ``core_reset``, message model (``model_core_reset_credits``,
       ``model_lowered_limit_credits``)
   * - S2
     - Port 0's lookup is held at the cap with A (line X) behind it in its buffer, and
       port 1 then accepts B for line X. B compares only with the other lookup
       register and passes A.
     - high
     - Already handled by F1: a lookup waits for every older request of the other
       port, in its lookup register, head or skid register.
     - ``order``
   * - S3
     - Both ports send distinct lines hashed to one link for ten cycles. Staging takes
       three flits a cycle and drains one, and only the region is checked, so the
       staging buffer overflows and a flit is lost.
     - high
     - Already handled: the link offers no region slot while its staging buffer, with
       every reserved hand-off counted, could not take a full cycle of arrivals.
     - ``capacity``
   * - S4
     - The hash masks change while line X is in flight. A waiter parked after the write
       would go out with the new home on the old link, and a change that needs two
       writes hashes some requests with a half-changed set.
     - medium
     - Already handled for waiters: the entry keeps the first request's link, socket
       and channel, and hand-offs use them. The specification now gives the rule for
       several masks: intake is disabled across the writes.
     - ``regport``
   * - S5
     - Three entries complete in one cycle and one release waits. In the next cycle its
       release goes out and the entry is freed while a lookup on its line parks on it.
     - high
     - Already handled by M1: a lookup waits while its entry is complete and has no
       waiter, whenever its ordering completed.
     - ``order``, pipeline model
   * - S6
     - A double-bit error turns the index in entry 5's queued flit into 6. The poisoned
       flit's snoop responses echo index 6 and complete entry 6 early.
     - high
     - After a fatal error no response is matched or counted, and no release or
       hand-off is started, until ``rst_n``.
     - ``ecc``
   * - S7
     - Link 0's partner has 16 VC0 buffers and software has written 16 to
       ``CREDIT_LIMIT0`` VC0. ``rst_n`` is pulsed alone in mid-traffic. ``CONTROL``
       returned to 1 and the limit to 32, so intake reopened after the drain and up
       to 32 VC0 flits could be sent into 16 buffers, unless a register write landed
       inside the drain. Power-up had the same exposure.
     - high
     - The intake enable resets to 0: after every ``rst_n`` both ``reqN_ready`` stay
       low until software has written the limits and set it. Every run enables intake
       after each reset.
     - ``core_reset``

   * - V1
     - The layout times the functional mode with ``scan_en`` free. A 2000 ps budget on
       it cannot be met in the 1250 ps period, so at placement 13,542 scan enable and
       memory enable ends failed (worst -1316 ps), repair gave up on the rest, and with
       ``scan_en`` held at 0 the placement missed by 299.6 ps.
     - high
     - The 2000 ps budget was withdrawn before any layout was kept. ``scan_en`` keeps its
       500 ps budget, and the placement of run ``route_recovery`` has +63.6 ps of setup
       slack with ``scan_en`` free.
     - ``make place``, sign-off ``slack``
   * - V2
     - With V1, every later stage and the ECO's pass test would see only the
       ``scan_en`` paths, and a functional regression would be hidden.
     - medium
     - Withdrawn with V1.
     - route and ECO logs of ``route_recovery``
   * - V3
     - With V1, the hand-off constraints would give ``scan_en`` 2000 ps while the
       integration notes give 500 ps.
     - medium
     - Withdrawn with V1, so both say 500 ps.
     - ``make views``
   * - V4
     - The placed area with V1 was 48.02% of the core, so the outline rule picked 79
       columns, a die larger than release 1.0.1's and than the outline goal allows.
       The hold buffers that the new chains save come after placement, where the
       outline does not see them.
     - medium
     - The die shrinks only when the computed outline is at least one step smaller.
       Without V1 the placement of ``route_recovery`` fills 47.8% of the core, and
       ``make outline`` gives 78 columns and 799 rows, the release 1.0.1 die, which is
       kept.
     - ``make outline``, ``make check-floorplan``, sign-off goals
   * - V5
     - CI stops at placement, so its floorplan check holds the placed chains (seven
       lockup latches), not the ones that ship. The check reads the newest of the
       placed, tree and final layouts by date.
     - medium
     - ``make signoff`` runs the floorplan check after the final layout is written, so
       it holds the shipped chains. The placed chains in CI are the input of the tree
       stage's stitch. No change was made to the choice by date.
     - ``make check-floorplan`` in ``make signoff``
   * - V6
     - The new chains, the ``scan_en`` tree and the shared ties had not run through the
       clock tree together.
     - medium
     - The first full run stopped in the tree stage on a chain whose output buffer
       repair at placement had removed. The next one failed sign-off's ``rtl`` check,
       because repair at placement had also moved functional loads onto a chain's
       output buffer, which the second stitch then moved to the new chain end. The
       port's own driver now takes each chain's end, old output buffers stay on their
       flops, and the final netlist of ``route_recovery`` proves equal to the RTL.
     - ``make final-equivalence``, sign-off ``rtl``, ``make scan-shift``,
       ``make mode-change``, ``make scan-links``, ``make check-floorplan``,
       ``make cell-account``
   * - V7
     - A synchronizer's source second to last in the order, with its second stage
       last, is not moved apart, and nothing checks the rule after stitching.
     - low
     - The rule now covers the last position. No check of the order was added, and a
       source reached through logic other than buffers and inverters is not found.
     - ``make mode-change``
   * - V8
     - Which chain carries the 85 ``cfg_clk`` flops and the lockup latch follows the
       placement, and the hand-off had no chain list.
     - low
     - The hand-off views carry the final chain list.
     - ``make views``, ``make scan-shift``
   * - V9
     - The lockup latch sits on a register clock leaf ahead of the clock gate of the
       flop that launches into it. It closes before the launch, so hold gains margin
       and setup has half of the 10 ns cycle.
     - note
     - None needed.
     - ``make scan-links``, sign-off ``slack``
   * - V10
     - Shared tie nets are kept from repair by dont_touch, so an ECO that must drive a
       memory's mask bit has to clear it first.
     - note
     - None needed. The flow's ECO touches no tie net.
     - sign-off ``electrical``, ``make cell-account``
   * - V11
     - A smaller die (76 columns) would hold the regions, link bands, memories, pins
       and M7 tracks, but the integration notes give the die, the track range, the
       straps and the feed points as fixed tables.
     - note
     - The die is unchanged in release 1.1. Those tables must be regenerated with any
       change of die.
     - ``make check-floorplan``, ``make check-abstract``, ``make check-gds``
   * - V12
     - The plan, the cell account and the integration notes describe the chains as
       stitched before the tree, with several lockup latches and a tie cell for every
       tied pin.
     - low
     - The documents were updated with the figures of ``route_recovery``.
     - ``make cell-account``

Not reached by the review: changes of credit limits, region sizes, hash masks and
caps while traffic runs, the register port under ``cfg_rst_n`` alone, and the change
from shift to functional mode for clock gates and memory outputs. The interface note
now states their rules. The first four are covered by ``credits`` and ``regport``, and
``cfg_reset`` covers the fifth. The mode change is covered by the gate-level run
``mode_change`` on the routed netlist.
