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
2000 ps in the functional constraints that was withdrawn after the reading. Rows W1 to
W14 come from a reading of the release 1.2 clock changes against the requirements and
the plan, by a reviewer with no part in them, on the layouts of runs
``gates_planned``, ``regions_removed``, ``global_bars_kept``, ``hold_margins`` and
``leaf_sinks`` (run record "Clock structure for release 1.2"). The released layout
``route_balanced`` came after the reading and takes its fixes, and the reviewer did
not read it. Rows X1 to X4 come from a reading of the first release 1.3
RTL change (round-robin release, a hand-off turn, and register read data held by a
load flag) against the requirements, the plan and the interface note, made
independently of the change, with unit simulations of ``release_select`` and
``reg_port``. The
RTL that the release 1.3 layout is built from takes its fixes. Row X5 was found in a
simulation of release 1.3 after its release, and release 1.4 takes its fix. Each was run on the design as it then stood. Runs are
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
     - Both ports offer requests that park for longer than the store can absorb.
       A parked request is written and read once through one single-port pair,
       unless its hand-off takes it from the write buffer, and a hand-off read takes
       the port ahead of a park write, so about one request parks every two cycles
       (somewhat more where hand-offs take buffered waiters) against the required
       one a cycle. One hot line
       also reaches the cap long before the store fills.
     - high
     - None, and the requirement is missed. One park a cycle, sustained, needs two
       store accesses a cycle, which the two single-port 256x64 macros do not give.
       The burst of one a cycle is met, measured over enough hot lines to stay under
       the cap.
     - ``workload`` (``park_intake_per_cycle`` for the burst,
       ``steady_park_intake_per_cycle`` for the miss)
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
   * - W1
     - Clock gate copies defeat the equivalence proof. The final netlists of
       ``gates_planned``, ``regions_removed``, ``hold_margins`` and ``leaf_sinks``, and
       the placed netlist of ``global_bars_kept``, end INCONCLUSIVE after about 13
       minutes, with 1,170 registers, 255 of them clock gates, left without a
       partner. The stitched netlist with the copy step alone ends the same way, and a
       placement with every repair step but no copies proves in under a minute.
     - high
     - Gates are no longer copied. The final netlist of ``route_balanced`` proves
       EQUIVALENT.
     - ``make final-equivalence``, ``make ci-equivalence``, sign-off ``equiv``
   * - W2
     - The planned lead on a gate's clock pin is inherited by every register behind
       the gate. At placement the 9,888 gated registers were timed 60 ps early with
       their gates, so every path between a gated and an ungated register was 60 ps
       off, and an enable launched by a gated register had no lead.
     - medium
     - The registers keep a latency of 0 at placement, after the gates' lead.
     - ``make clock-gates GATES_CLOCKS=planned``
   * - W3
     - Copies were grouped by count, not by distance. A group spanned up to 100.8 um,
       91 of the 192 line gates and copies had one to seven buffers behind them, and
       their leads ran from 33 to 122 ps against the planned 60 ps.
     - low
     - Gates are no longer copied, and the tree is told each gate's measured delay.
       ``clockgate$_83``, whose six registers lie 60 um apart, leads them by 92 ps
       after the tree and its enable holds +60.0 ps.
     - ``make clock-gates``
   * - W4
     - The tree passes do not converge. Each gate's measured delay stays at 32.5 to
       37.9 ps in every pass, and the mean arrival moves by up to 36 ps between
       passes. Building the best pass again from its latencies gave 316.0 ps, not
       285.4 ps. On one placement a single tree without any lead left the line-gated
       registers 2.8 ps after the ungated ones, so the lead bought 8 to 12 ps of
       skew for 20 to 30 ps more insertion delay.
     - low
     - Unchanged in release 1.2, whose tree meets the plan's figures. The run record
       gives each pass's arrival, and a single tree without lead stays open as a
       simpler choice.
     - ``make clock-skew``
   * - W5
     - Ending the placement regions before the tree is the step that balanced it:
       on one placement the spread fell from 99.2 to 33.8 ps. The plan did not say
       so, and after the tree nothing holds new cells to the table's area.
     - low
     - The plan's floorplan section and the run record state it. The table area's
       utilization after the tree was not measured.
     - ``make clock-skew``, sign-off ``clocks``
   * - W6
     - Line gate case (entry 18 and its copies) at SS and FF on ``leaf_sinks``. The
       worst line gate enable holds +150.7 ps of setup at SS and at least +128.9 ps
       of hold at FF. Line-gated registers average 280.1 ps at SS against 280.7 ps
       ungated, and hold from a line-gated to an ungated register is at least
       +49.2 ps on data and +20.7 ps on scan links at FF.
     - note
     - None needed.
     - sign-off ``slack``, ``make clock-skew``
   * - W7
     - Port budget reference. The register nearest the mean is ungated at SS and
       behind ``clockgate$_244`` at FF, and the 1,027 port registers lie within
       -8.4 and +16.7 ps of the mean at SS on ``leaf_sinks``. The reference moves
       with the tree's mean, so views of release 1.1 do not hold.
     - note
     - None needed. The integration notes give the new latency.
     - sign-off ``clocks``
   * - W8
     - Memories on ``leaf_sinks``. The waiter store pair is clocked 23.2 ps before the
       registers' mean at SS and the rest lie inside the registers' range. Setup into
       the memories holds +149.7 ps at SS, hold into them +19.0 ps at FF, on the
       memories' estimated timing.
     - note
     - None needed. On ``route_balanced`` the earliest memory pin comes 6.0 ps
       before the earliest register at SS.
     - sign-off ``slack``
   * - W9
     - Scan shift. A copy took the original's clock, enable and test enable nets and
       changed no chain. The tree stage stitched 16 chains of 756 flops with one
       lockup latch, and the scan shift simulation passed on the final netlists of
       ``gates_planned``, ``hold_margins`` and ``leaf_sinks``.
     - note
     - None needed.
     - ``make scan-shift``, ``make scan-links``, ``make mode-change``
   * - W10
     - Register clock crossing. The ``cfg_clk`` delay chain follows the core
       insertion delay (8 to 11 buffers between runs). In the shift mode at FF, hold
       from ``cfg_clk`` to ``clk`` is +46.9 ps and from ``clk`` to ``cfg_clk``
       +30.6 ps on ``leaf_sinks``.
     - note
     - None needed.
     - sign-off ``slack`` (shift), sign-off ``crossings``
   * - W11
     - ``leaf_sinks`` placed 62,427 logic cells, 292 of its 1,061 hold buffers from the
       ECO, which now repairs every layout under its floors of +10 ps hold and
       +53 ps setup.
     - note
     - ``route_balanced`` places 61,648 logic cells, and its ECO changed nothing.
     - ``make cell-account``, sign-off ``record``
   * - W12
     - The layout scripts called options of the place-and-route tool's own that
       OpenROAD's commands do not have, against the requirements' paragraph "Tools".
     - low
     - The scripts call them through the layout hooks of the tools folder, in a
       commit of their own, together with the tree builder's options of release 1.1.
     - none
   * - W13
     - The integration notes and the release note gave release 1.1's clock latency.
     - low
     - Both have a section for release 1.2 with the latency by group.
     - ``make views``
   * - W14
     - The plan's account of cells and its clocking section, and the run records,
       did not cover release 1.2.
     - low
     - The plan and the run record "Clock structure for release 1.2" give the
       figures of ``route_balanced``.
     - none
   * - X1
     - A core reset cleared the acknowledge level before the core side had seen the
       request of a finished read fall. With ``clk`` stopped at that moment, the
       ``cfg_clk`` side started the next read, the load flag was never cleared, and
       the read of ``LINK_MASK0`` returned the value of the read before it.
     - medium
     - The acknowledge level and the flag of the request seen are kept through a core
       reset, and the acknowledge falls only once the request has. The next request
       cannot start before the core side has seen the last one end, and every access
       is made once and loads the read data, so the load flag is gone.
     - ``core_reset`` (reads racing ``rst_n``, and a read started with ``clk``
       stopped in a core reset)
   * - X2
     - After a scan load and a return with ``rst_n`` alone, a read left in flight
       with the load flag set returned the shifted read data.
     - low
     - No load flag. The request seen is kept through the reset only while its
       acknowledge is up, so a scan state with the request seen and no acknowledge
       makes the access after the reset.
     - unit simulation; ``mode_change`` returns with a write in flight, not a read
   * - X3
     - The turn register was updated from the selection, and the round-robin search
       lengthened the path from ``slot_ready`` to the hand-off select, by 176 ps in a
       synthesis of ``release_select`` alone.
     - medium (estimate)
     - The hand-off order is kept in one bit for each pair of entries, which depends
       on the waiting entries alone and never on the selection, and the hand-off
       select is one AND-OR level over the candidates. The release 1.4 layout is timed
       in full.
     - sign-off timing of release 1.4
   * - X4
     - With the turn held on an entry whose waiter never gets a slot (a credit limit
       of 0 and a full region), the entries that went ahead were chosen by fixed
       priority from that entry, and entries far from it waited over 900 cycles in a
       unit simulation.
     - low
     - Hand-offs go oldest first among the entries whose waiter has a slot ready, so
       an entry whose waiter never gets a slot passes no other. The interface note
       states the bound.
     - ``credits`` (a hand-off beside an entry held by a credit limit of 0)
   * - X5
     - With the turn held on an entry whose waiter never gets a slot, the entries
       that went ahead were chosen by a rotation over those with a slot ready in that
       cycle. An entry that shared a one-slot region with a hot line found the slot
       taken each time the rotation reached it, and was not handed off in 998 cycles.
     - medium
     - As X4. An entry is passed, in cycles in which its waiter has a slot ready, only
       by entries that completed before it, each at most once.
     - ``credits`` (a hand-off sharing a one-slot region with a hot line beside an
       entry held by a credit limit of 0)

Not reached by the review: changes of credit limits, region sizes, hash masks and
caps while traffic runs, the register port under ``cfg_rst_n`` alone, and the change
from shift to functional mode for clock gates and memory outputs. The interface note
now states their rules. The first four are covered by ``credits`` and ``regport``, and
``cfg_reset`` covers the fifth. The mode change is covered by the gate-level run
``mode_change`` on the routed netlist.

Not run by the release 1.2 review: any sign-off run, ``make views``, ``make
mode-change`` and the static drop, and ``make scan-links`` and ``make clock-gates``
except the reports of ``gates_planned``.

Not run by the release 1.3 reading: a synthesis, layout or sign-off of the whole
design (row X3 rests on a synthesis of ``release_select`` alone), the four-state run,
the gate-level ``mode_change`` run, and a model check of the turns.
