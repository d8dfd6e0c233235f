Soldotna-MIS releases
=====================

Release 1.4.1
-------------

Release 1.4.1 mends a fault in the layout of release 1.4: six V5 cuts of the supply
grid broke the kit's rule V5.M5.EN.1, which asks M5 to enclose a V5 cut by 11 nm on two
opposite sides. Sign-off's DRC passed release 1.4, because it runs the deck on a
sample of the die's windows and the deck's rule misses some gaps at a cut's short
edges. The RTL is that of commit ``a6bfbcf``, the flow that of commit ``379eaff``, and
the layout is ``rtl14_ends`` (run record "Release 1.4.1").

What changed, and why:

- The grid generator trims each strap to its last via. Six M5 straps run in the halos
  of the waiter store's two memories, beside them, with no rail or memory pin above
  their last M6 strap, so each ended flush with that strap's V5 cut (at x = 26.652,
  44.124, 44.796, 57.564, 75.036 and 75.708 um, y = 210.896 or 213.584 um). An M5
  strap is as wide as its cut, so its short edges need the 11 nm. The grid stage now
  draws such strap ends on along their own track until every cut is enclosed, and M6
  straps likewise for V6.M6.EN.1, where none needs it ("Soldotna-MIS plan", section
  "Power grid").
- A new own check, ``make check-vias``, measures every cut of V1 to V6 against the
  merged metal over the whole die, on all four sides, with the kit's minimum for each
  rule of enclosure on two opposite sides. It found the six cuts on release 1.4 and
  passes on 1.4.1. Its bad case is a CI step, and ``make signoff`` runs it after the
  sign-off command.

The final DEF differs from release 1.4's in those six wires alone. The final netlist,
the abstract, ``pin_order.csv``, ``feed_points.csv``, ``scan_chains.csv``, the timing
views and the stand-alone constraints equal those of release 1.4 byte for byte; the
GDS and the SPEF changed, the SPEF in one net whose capacitance falls by 0.2 aF. Every
sign-off figure equals release 1.4's, and ``runs/signoff.csv`` written by the release
run is byte for byte the same.

Runs: the release run ``release_1_4_1`` (``make signoff`` with ``--record`` on the
release commit ``4ed21bd`` in a clean clone with an empty ``build`` link), and ``make
ci`` from a clean clone with an empty home folder (12 of 12 steps).

What is open: as for release 1.4, below, and sign-off's DRC judges every rule but via
enclosure on a sample of the die's windows only (62 of 308).

Release 1.4
-----------

Release 1.4 mends one fault in function that a simulation of release 1.3 found: a
completed entry with waiters could wait without bound for its hand-off beside an entry
whose waiter can get no slot. The RTL is that of commit ``a6bfbcf``, the flow that of
commit ``1ade560``, and the layout is ``rtl14`` (run record "Release 1.4"). The die,
the macro places, the pins and the supply grid are those of release 1.3.

What changed, and why:

- The hand-off goes oldest first: a completed entry with waiters is handed off once
  no entry that started waiting before it has a slot ready. In release 1.3 a turn
  stayed on an entry until it was handed off and the others went ahead in a rotation
  over the entries whose slot was ready in that cycle. An entry whose waiter can never
  get a slot (a credit limit of 0) held the turn for good, and the rotation passed an
  entry whose one-slot region had just been taken by another entry's hand-off each
  time it reached it. Now an entry whose waiter has a slot ready is passed only by
  entries that started waiting before it, each at most once (at most ``CT_ENTRIES`` -
  1 passes), and an entry whose waiter can get no slot passes no other ("Soldotna-MIS
  interface", section "Where requests meet"; design review row X5).
- The interface note's row "Two entries with waiters complete in one cycle" and the
  plan's hot-line bound state that bound, beside an entry whose waiter can get no slot
  too.
- A new ``credits`` case, a hand-off that shares a one-slot region with a hot line
  beside an entry held by a credit limit of 0, fails on release 1.3 (release 1,013 and
  waiter 1,017 cycles after the last response, against a bound of 20) and passes on
  1.4 (5 and 9). A new model checks the hand-off and release selection cycle by cycle
  at four entries (``make model``).
- At the clock tree stage the scan order also moves a core reset register out of the
  place after a synchronizer's source on a chain, as it already moved a second stage,
  so that the mode change check finds a load that holds the core in reset with a write
  in flight.
- The interface note, the plan and design review row R6 state the sustained park rate
  as the design gives it: while a hand-off is read in every cycle, no park is written
  into the memory, so requests park only while the write buffer has room, and a
  hand-off of a buffered waiter makes room; about one request parks every two cycles
  sustained, somewhat more where hand-offs take waiters that are still in the write
  buffer.

The abstract, the pin order file and the feed points equal those of release 1.3 byte
for byte (compared on a first layout of the 1.4 RTL; the flow change acts at the clock
tree). The scan chains, the block's clock latency and the views changed (see
"Soldotna-MIS integration notes", section "Release 1.4").

Runs: the release run ``release_1_4`` (``make signoff`` with ``--record`` on the
release commit ``1ade560`` in a clean clone with an empty ``build`` link), which wrote
``runs/signoff.csv``, and ``make ci`` from a clean clone of the same commit with an
empty home folder (11 of 11 steps).

.. list-table:: Figures that moved: sign-off's from ``release_1_3`` and ``release_1_4``, cell counts from ``make cell-account``, clock arrivals from ``make clock-skew`` with the hand-off SPEF
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Change
   * - Synthesized cells, of them flip-flops
     - 54,157, 12,194
     - 55,986, 12,626
     - +1,829, +432
   * - Logic cells as placed
     - 63,722
     - 65,300
     - +1,578 (+2.5%)
   * - Setup slack, functional SS
     - +77.1 ps
     - +87.0 ps
     - +9.9 ps
   * - Hold slack, FF (both modes)
     - +13.1 ps
     - +12.6 ps
     - -0.5 ps
   * - ``clk`` registers, earliest to latest at SS
     - 310.5 to 344.4 ps
     - 281.9 to 312.1 ps
     - span -3.7 ps
   * - Memories' earliest clock pin before the registers', SS
     - 3.9 ps
     - 12.4 ps
     - +8.5 ps
   * - Clock skew and port register skew, sign-off
     - 31.4, 12.4 ps
     - 27.4, 9.7 ps
     - -4.0, -2.7 ps
   * - Cell area without the memories
     - 10,215 um2
     - 10,490 um2
     - +2.7%
   * - Power, bench workload at SS
     - 72.87 mW
     - 73.30 mW
     - +0.6%

The worst setup path in sign-off is again the request input into the address hash
(``req0_data[0]`` to ``u_in0.main_hash[2]``). Intake, park burst, steady park, release
loop, empty-queue issue, coverage, mutants, the die and the static drop did not move.

What is open
~~~~~~~~~~~~

- The sustained intake of one request a cycle while both requests park is missed:
  0.502 parks a cycle, because parks and hand-offs share the waiter store's single-port
  pair (``signoff/pending``; "Soldotna-MIS interface", section "Admission"). The
  release is therefore SIGNOFF OPEN, not signed off.
- The block places 65,300 logic cells, 39% over the specification's planned size of
  about 47,000; the account is in "Soldotna-MIS plan", section "Cells as placed".
- The waiter store's memory clock pins come 12.4 ps before the earliest register at
  SS, and 4.5 ps at FF.
- The tree stage's passes do not settle on one tree (design review row W4).
- ``make view-sdc-compare`` fails against the flow's own final report on two figures
  (run record "Hand-off constraints that stand alone", section "Release 1.4").
- The bench's register port monitor is about one ``cfg_clk`` cycle stricter than the
  interface note across a core reset; no run places a reset where this shows.
- The release order model checks four entries only; the bound at 32 entries rests on
  the interface note's argument and the bench cases.

Release 1.3
-----------

Release 1.3 mends three faults in function that directed tests written from the
interface note found in release 1.2, and restores three targets and checks to the
specification. The flow (commit ``4a98e00``), the die, the macro places, the pins and
the supply grid are those of release 1.2; the RTL is that of commit ``dc054d9``, and
the layout is ``rtl13`` (run record "Release 1.3").

What changed, and why:

- Completed entries without waiters are released in round-robin order. With fixed
  priority to the lowest entry, an entry above a steady stream of completions was
  never released while intake ran.
- The hand-off keeps a turn on each completed entry with waiters until that entry is
  handed off, and the entries whose slots are ready go ahead in a round-robin order
  of their own. With fixed priority, and with a plain rotation that passed an entry
  whose slot was not ready in that one cycle, an entry could wait without bound.
- The register port makes each access exactly once, never during a core reset, and
  keeps its acknowledge up across the reset until it has seen the request fall. The
  read data were reloaded from registers in reset, so a read racing ``rst_n`` could
  return the defaults or a value no register held.
- The interface note states the bounds of both selections, the value that a read
  racing a core reset returns, and ten statements made exact (reset edges, the drain's
  exact edges, ``STATUS`` bit 2, the first edge of the stop after a fatal error, the
  poisoned waiter flit's fields, a stopped ``clk``, ``cfg_rst_n`` alone).
- The steady park figure is now parks a cycle over a window that keeps every line
  backlogged below its cap (0.502), and stands as a miss of the requirement's one a
  cycle (interface note, section "Admission"; design review row R6).
- The structure check's allowance for unread inputs names bits 31:7 of each snoop
  response only, the specification's limits file plans 47,000 cells, and the pending
  row for the old planned size is gone.
- New bench cases in ``order``, ``core_reset`` and ``credits`` fail on the RTL before
  each fix and pass on release 1.3. Design review rows X1 to X4 come from a reading of
  the first RTL change, and the RTL of release 1.3 takes their fixes.

The die stays at 134.784 x 215.730 um, and the abstract, the pin order file and the
feed points equal those of release 1.2 byte for byte. The scan chains' order and the
block's clock latency changed (see "Soldotna-MIS integration notes", section
"Release 1.3").

Runs: the release run ``release_1_3`` (``make signoff`` with ``--record`` on the
release commit ``0a2d4b7`` in a clean clone with an empty ``build`` link), which
wrote ``runs/signoff.csv``, and ``make ci`` from a clean clone of the same commit with
an empty home folder (11 of 11 steps).

.. list-table:: Figures that moved: sign-off's from ``signoff_ninth`` and ``release_1_3``, cell counts from ``make cell-account``, clock arrivals from ``make clock-skew`` with the hand-off SPEF
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - Steady park intake (bench ``workload``)
     - 0.798 (intake of a batch)
     - 0.502 (parks a cycle)
     - measured anew
   * - Synthesized cells, of them flip-flops
     - 53,263, 12,098
     - 54,157, 12,194
     - +894, +96
   * - Logic cells as placed
     - 61,648
     - 63,722
     - +2,074 (+3.4%)
   * - Setup slack, functional SS
     - +99.9 ps
     - +77.1 ps
     - -22.8 ps
   * - Hold slack, FF (both modes)
     - +11.7 ps
     - +13.1 ps
     - +1.4 ps
   * - ``clk`` registers, earliest to latest at SS
     - 294.6 to 336.9 ps
     - 310.5 to 344.4 ps
     - span -8.4 ps
   * - Memories' earliest clock pin before the registers', SS
     - 6.0 ps
     - 3.9 ps
     - -2.1 ps
   * - Clock skew and port register skew, sign-off
     - 39.4, 27.1 ps
     - 31.4, 12.4 ps
     - -8.0, -14.7 ps
   * - Cell area without the memories
     - 9,995 um2
     - 10,215 um2
     - +2.2%
   * - Power, bench workload at SS
     - 72.83 mW
     - 72.87 mW
     - +0.1%

The worst setup path at SS is again the request input into the address hash
(``req1_data[29]`` to ``u_in1.main_hash[2]``), in sign-off and in the flow, which now
agree within 1.5 ps on it. Intake, park burst, release loop, empty-queue issue,
coverage, mutants, the die and the static drop did not move.

What is open
~~~~~~~~~~~~

- The sustained intake of one request a cycle while both requests park is missed:
  0.502 parks a cycle, because parks and hand-offs share the waiter store's single-port
  pair (``signoff/pending``; "Soldotna-MIS interface",
  section "Admission"). The release is therefore SIGNOFF OPEN, not signed off.
- The block places 63,722 logic cells, 36% over the specification's planned size of
  about 47,000; the account is in "Soldotna-MIS plan", section "Cells as placed".
- The waiter store's memory clock pins come 3.9 ps before the earliest register at SS.
- The tree stage's passes do not settle on one tree (design review row W4).
- The bench's register port monitor fails an acknowledge that rises four ``cfg_clk``
  edges into a core reset, about one cycle stricter than the interface note; no run
  places a reset where this happens (run record "Release 1.3").
- The protocol models choose the lower entry index for the release and the hand-off,
  so the turns are not model-checked.

Release 1.2
-----------

Release 1.2 balances the core clock tree across its clock gates and limits setup
repair to the cells of failing paths, at unchanged function. The RTL (commit
``c2f549f``), the bench, the synthesized netlist (53,263 cells), the die, the macro
places, the pins and the supply grid are those of release 1.1; the layout is
``route_balanced``, built by the flow of commit ``4a98e00``.

What changed, and why (run record "Clock structure for release 1.2"):

- The placement regions end before the clock tree is built. The legalizer kept the
  tree's buffers out of the conflict table's region, so its gated branches were built
  from the region's edges, and the line-gated registers came 23.8 ps after the
  ungated ones on average.
- Placement times the clock gates' enables as the tree will make them: each gate sits
  at the centre of its registers and its clock pin leads them by the planned 60 ps.
  The DC clock gates are barred from detailed placement on. After the tree no enable
  fails (20 in release 1.1, the worst at -57.3 ps).
- The tree builder is told each gate's delay to its registers, over three trees, and
  each memory's clock buffer takes the leaf feed that clocks it nearest the registers'
  mean.
- Setup repair rebuilds the logic cones of failing paths and then changes a few of
  their cells, at every stage; no stage sizes the whole design. The buffers that
  global placement kept are taken out before design repair at detailed placement.
- The ECO repairs to the floors that the release keeps, +53 ps setup at SS and +10 ps
  hold at FF.
- Tried and dropped: copies of the clock gates with many registers, whose registers
  the equivalence check could not pair with the RTL's.
- New targets: ``make clock-gates`` (every gate's enable slack and depth with the clock
  arrivals), and ``make clock-skew`` by group and on any stage.

The die stays at 134.784 x 215.730 um: ``make outline`` gives the same 78 columns and
799 rows at 47.6% placed. The abstract, the pin order file and the feed points equal
those of release 1.1 byte for byte. The scan chains' order changed, with 16 chains of
756 flops and one lockup latch as before, and the block's clock latency changed (see
"Soldotna-MIS integration notes", section "Release 1.2").

Runs that sign it off: the whole run ``signoff_ninth`` (``signoff run --record`` on the
layout of commit ``4a98e00``, in a clone of ``fc23087``, SIGNOFF PASS), which wrote
``runs/signoff.csv``; the release run ``release_1_2`` (``make signoff`` on the release
commit ``0d561f4`` in a clean clone with an empty ``build`` link, run record "Release
1.2 run, from a clean clone"); and ``make ci`` from a clean clone of the same commit
with an empty home folder (11 of 11 steps).

.. list-table:: Figures that moved: sign-off's from ``signoff_eighth`` and ``signoff_ninth``, cell counts from ``make cell-account``, clock arrivals from ``make clock-skew`` with the hand-off SPEF
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - Logic cells as placed
     - 62,105
     - 61,648
     - -457 (-0.7%)
   * - Setup repair buffers and logic
     - 3,574
     - 3,598
     - +24
   * - Hold buffers, of them on scan links
     - 1,380, 397
     - 998, 108
     - -382, -289
   * - Design repair buffers
     - 3,382
     - 4,328
     - +946
   * - Clock tree buffers
     - 633
     - 718
     - +85
   * - Setup slack, functional SS
     - +69.7 ps
     - +99.9 ps
     - +30.2 ps
   * - Hold slack, FF (both modes)
     - +9.8 ps
     - +11.7 ps
     - +1.9 ps
   * - Hold slack, SS
     - +24.9 ps
     - +30.4 ps
     - +5.5 ps
   * - ``clk`` registers, earliest to latest at SS
     - 277.1 to 377.8 ps
     - 294.6 to 336.9 ps
     - span -58.3 ps
   * - Line-gated registers' mean after the ungated mean, SS
     - +23.8 ps
     - -0.7 ps
     -
   * - Port registers, earliest to latest at SS
     - 280.9 to 338.7 ps
     - 302.3 to 336.9 ps
     - span -23.3 ps
   * - Mean ``clk`` register latency, SS and FF
     - 303.9, 183.3 ps
     - 309.3, 185.5 ps
     - +5.4, +2.2 ps
   * - Clock skew and port register skew, sign-off
     - 96.0, 56.3 ps
     - 39.4, 27.1 ps
     - -56.6, -29.2 ps
   * - Cell area without the memories
     - 10,078 um2
     - 9,995 um2
     - -0.8%
   * - Wire length
     - 741,536 um
     - 746,377 um
     - +0.7%
   * - Power, bench workload at SS
     - 72.81 mW
     - 72.83 mW
     - 0.0%
   * - Worst static drop, ``VDD``
     - 9.93 mV
     - 9.95 mV
     - +0.02 mV

The worst setup path at SS is now a register-to-register path in the register block,
at +99.9 ps in sign-off; the request input into the address hash, the worst path of
1.1, has +112 ps in the session of ``make final-paths``. The worst hold path at FF is the register port's request input in
both modes. The die, core, synthesized count, coverage, mutants and bench figures did
not move.

What is open
~~~~~~~~~~~~

- The block places 61,648 logic cells, 31% over the specification's planned size of
  about 47,000; the account is in "Soldotna-MIS plan", section "Cells as placed".
- The waiter store's memory clock pins come 6.0 ps before the earliest register at SS.
- The tree stage's passes do not settle on one tree (design review row W4).
- The flow's final report reads functional setup at SS 9.2 ps below sign-off, a
  difference between the two timers on one register-to-register path (run record
  "Hand-off constraints that stand alone", section "Release 1.2").

Release 1.1
-----------

Release 1.1 recovers area at unchanged function. The RTL (commit ``c2f549f``), the
bench, the synthesized netlist (53,263 cells), the die, the regions, the macro places,
the pins and the supply grid are those of release 1.0.1; the layout is
``route_recovery``, built by the flow of commit ``d30ade0`` and again, to the same DEF
byte for byte, from a clean clone of the release commit.

What changed, and why:

- The scan chains are stitched a second time once the clock tree is built, leaf by
  leaf, so that consecutive flops share a leaf buffer. In 1.0.1 the chains were
  stitched by location before the tree, 5,508 of 12,119 scan links crossed leaves, and
  the 2,093 hold buffers on scan links all sat on such links. Now 521 of 12,113 cross
  leaves and 397 hold buffers serve scan links. The 16 chains keep 756 flops each;
  the ``cfg_clk`` flops lead one chain behind its only lockup latch (there were seven).
  The port's own driver takes each chain's end. ``scan_chains.csv`` in the hand-off
  views gives every chain's order, which changed throughout.
- Tied pins share a tie cell, at most 16 pins within 5 um, most of them the write
  masks of the link queues' memories: 514 tie cells became 34.
- ``scan_en`` has a planned buffer tree at placement (88 cells), which cut the design
  repair buffers of global placement from 4,534 to 3,207.
- The clock tree stage is saved in two parts, the tree with the second stitch
  (``8_tree``) and its repair (``8_cts``), as a restart point.
- New targets: ``make outline`` derives the die from the placed area, ``make
  scan-links`` counts the scan links by kind, and ``make final-equivalence`` proves the
  final netlist equal to the RTL.
- Not recovered: the 4,636 inverters on QN (storing registers' complements saved no
  area and fails sign-off's check of the netlist against the RTL, run record "Register
  polarity and the inverters on QN"), and setup repair grew from 1,816 to 3,574 cells
  (run record "Area recovery for release 1.1").

The die stays at 134.784 x 215.730 um, because the recovered cells come after
placement: ``make outline`` gives the same 78 columns and 799 rows at 47.8% placed.
The abstract, the pin order file and the feed points of 1.1 equal those of 1.0.1 byte
for byte.

Runs that sign it off: the whole run ``signoff_eighth`` (``signoff run --record`` on
the layout of commit ``d30ade0``, in a clone of ``eb283a3``, SIGNOFF PASS), which wrote
``runs/signoff.csv``; the release run ``release_1_1`` (``make signoff`` on the release
commit ``d6dd11a`` in a clean clone with an empty ``build`` link, run record
"Release 1.1 run, from a clean clone"); and ``make ci`` from a clean clone of the
same commit.

.. list-table:: Figures that moved: sign-off's from ``signoff_seventh`` and ``signoff_eighth``, cell counts from ``make cell-account`` on ``route_intake`` and ``route_recovery``, latency from the SS timing view's log
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Change
   * - Logic cells as placed (``make cell-account``)
     - 63,876
     - 62,105
     - -1,771 (-2.8%)
   * - Hold buffers, of them on scan links
     - 2,853, 2,093
     - 1,380, 397
     - -1,473, -1,696
   * - Tie cells
     - 514
     - 34
     - -480
   * - Setup repair buffers and logic
     - 1,816
     - 3,574
     - +1,758
   * - Cell area without the memories
     - 10,252 um2
     - 10,078 um2
     - -1.7%
   * - Setup slack, functional SS
     - +52.8 ps
     - +69.7 ps
     - +16.9 ps
   * - Hold slack, FF (both modes)
     - +5.5 ps
     - +9.8 ps
     - +4.3 ps
   * - Hold slack, SS
     - +16.8 ps
     - +24.9 ps
     - +8.1 ps
   * - Clock skew, ``clk``
     - 72.6 ps
     - 96.0 ps
     - +23.4 ps
   * - Latest rising ``clk`` latency in the SS timing view
     - 340.5 ps
     - 366.5 ps
     - +26.0 ps
   * - Wire length
     - 733,138 um
     - 741,536 um
     - +1.1%
   * - Power, bench workload at SS
     - 72.92 mW
     - 72.81 mW
     - -0.2%

The worst hold path at FF is still a scan link across two leaves, now from
``u_ct.g_entry[17].u_entry.head_vc[1]`` to the scan input of
``u_ct.g_entry[26].u_entry.head[5]``. The later clock of some ``clk`` registers comes
from the conflict table's line-gated branches (run record "Area recovery for release
1.1", section "Two differences traced"); the port register skew at SS is 56.3 ps
against its limit of 62.5 ps. The die, core, synthesized count, static drop (9.93 mV,
1.58%), coverage, mutants and bench figures did not move.

What is open
~~~~~~~~~~~~

- The block places 62,105 logic cells, 32% over the specification's planned size of
  about 47,000; the locked cell limit is twice that size. The account by class, and
  which classes still exceed their cause, is in "Soldotna-MIS plan", section "Cells as
  placed".
- Hold slack at FF is +9.8 ps, with 8 ps of uncertainty already in the constraints.
- The flow's final report reads functional setup 5 ps above sign-off on this layout,
  because the two forms of the port budgets' reference register choose different
  registers.
- The kit has one set of extraction rules, so the slow and fast corners differ in
  their libraries alone.
- ``make view-sdc-compare`` fails against the flow's own final report on four
  figures, three of them port paths at SS (the reference register above) and
  functional FF setup by 1.05 ps; the generated constraints equal sign-off's figures
  (run record "Hand-off constraints that stand alone", section "Release 1.1").

Release 1.0.1
-------------

Release 1.0.1 is release 1.0 with sign-off, the flow and the hand-off parasitics on one
extraction. The RTL (commit ``c2f549f``) and the layout ``route_intake`` did not change:
the flow of 1.0.1 routes it again to a DEF equal byte for byte to that of 1.0.

What changed, and why:

- Sign-off extracted every corner with the kit's own rules, which count ten layers. On
  the seven-layer stack the extractor then reads the wrong table for a wire between two
  metal layers above M1, and gave 116.4 pF of net capacitance, 5.6% low. The derived
  rules are right for a block with nothing above M7, and give 123.3 pF (run record
  "Extraction rules of the reduced stack"). ``signoff/soldotna.toml`` now gives every
  corner the derived rules, and ``make check-stack-rules``, with its failing case,
  holds those rules to the reduced LEF in ``make signoff`` and ``make ci``.
- The flow extracted with the place-and-route tool's own extractor, which gives 131.9
  pF on the same rules. It now extracts its routed, ECO and final layouts with
  OpenROAD as sign-off does, so its final SPEF equals sign-off's, its hold figures lie
  within 0.1 ps of sign-off's and its functional setup figures within 1 ps. The ECO
  stage repairs to 1 ps in place of 3 ps (run record "Flow extraction on sign-off's
  rules").
- The hand-off SPEF of each corner, and the Liberty views and stand-alone constraints
  written from it, now carry OpenROAD's extraction with the reduced stack's rules
  (``build/kit/rcx_patterns.rules``), the one sign-off times.
- ``make ci`` builds the reduced stack before its bench step, because sign-off now
  reads the derived rules at every corner, even for the bench.
- Run records and documents say what ran and what it gave. No figure changed with
  that rewording.

Runs that sign it off: the whole run ``signoff_seventh`` (``signoff run --record`` on
commit ``2bbba8b``, SIGNOFF PASS, goals 6 of 6), which wrote ``runs/signoff.csv``; the
release run ``release_1_0_1`` (``make signoff`` on the release commit ``fb62463`` in a
clean clone whose layout and views it had built from an empty ``build`` link, run
record "Release 1.0.1 run, from a clean clone"); and ``make ci`` from a clean clone of
the same commit.

.. list-table:: Figures that moved, ``signoff_sixth`` against ``signoff_seventh``
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
     - Change
   * - Net capacitance, each corner
     - 116.4 pF
     - 123.3 pF
     - +5.9%
   * - Setup slack, functional SS
     - +57.6 ps
     - +52.8 ps
     - -4.8 ps
   * - Hold slack, FF
     - +5.3 ps
     - +5.5 ps
     - +0.2 ps
   * - Hold slack, SS
     - +17.1 ps
     - +16.8 ps
     - -0.3 ps
   * - Power, bench workload at SS
     - 72.83 mW
     - 72.92 mW
     - +0.1%
   * - Flow's final setup at SS against sign-off's
     - -7.4 ps
     - -0.2 ps
     -
   * - Flow's final hold at FF against sign-off's
     - -1.3 ps
     - 0.0 ps
     -

The drop (9.93 mV), cell counts, die, wire length, coverage, mutants and bench figures
did not move. The hand-off views are those of release 1.0 below, built by the same
targets, with the SPEF now from sign-off's extraction. What release 1.0 does not cover
still holds.

What is open
~~~~~~~~~~~~

- The locked cell limit is twice the specification's planned size, and the block is
  36% over that size as placed (63,876 logic cells). No recovery has been tried.
- Hold slack at FF is thin (+5.5 ps in run ``signoff_seventh``).
- The kit has one set of extraction rules, so the slow and fast corners differ in
  their libraries alone.
- ``make view-sdc-compare`` still misses the flow's own final report on two figures,
  functional FF setup by 1.0 ps and shift FF setup by 4.2 ps (run record "Hand-off
  constraints that stand alone", section "Release 1.0.1").

Release 1.0
-----------

Release 1.0 is the block as it is handed to chip integration: the RTL of commit
``c2f549f`` (32 conflict-table entries, the intake enable reset to 0), laid out as
``route_intake`` on ASAP7 with M1 to M7, and the hand-off views built from it. Every
file of the release is rebuilt from the repository by ``make``, and the release is
signed off by one ``make signoff`` from a clean clone, with the locked limits beside
it, and by one ``make ci``.

The release commit is ``4c6022f``. Run ``release_1_0`` (run record "Release 1.0 run,
from a clean clone") made ``make signoff`` from a clean clone of it and gave SIGNOFF
PASS with 29 checks, the locked limits compared, the outline goal met and all 21
recorded figures within their bounds of run ``signoff_sixth``. Every own check passed
in the same run: floorplan, GDS layers, abstract, pin order table, SLVT share, scan
shift, mode change, four-state reset and clock skew. ``make ci`` passed 9 of 9 steps on
the same commit. Later commits change documents and run records only.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes them into ``build/views`` from the final layout. "Soldotna-MIS
integration notes" says how to place the block and what each view models.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - File
     - Target
     - Contents
   * - ``soldotna.gds``
     - ``make gds``, ``make views``
     - layout with the cells merged, copied after ``check-gds``
   * - ``soldotna.lef``
     - ``make views``
     - abstract with the reserved M7 tracks open, checked by ``make check-abstract``
   * - ``soldotna.v``
     - ``make views``
     - final netlist without fill cells
   * - ``soldotna_SS.lib``, ``soldotna_TT.lib``, ``soldotna_FF.lib``
     - ``make views``
     - timing views of the functional mode, one corner a session
   * - ``soldotna_SS.spef``, ``soldotna_TT.spef``, ``soldotna_FF.spef``
     - ``make views``
     - parasitics of the final layout, from the flow's extraction
   * - ``sdc/soldotna_MODE_CORNER.sdc``
     - ``make views``
     - constraints of each mode and corner that a timer reads alone
   * - ``constraints/``
     - ``make views``
     - the source constraints, which need the sign-off command's SDC procedures
   * - ``pin_order.csv``, ``feed_points.csv``
     - ``make views``
     - pin order and supply feed points
   * - ``build/kit/``
     - ``make kit``
     - the reduced stack, derived from the installed kit by
       ``flow/stack/derive_stack.tcl``

What is open
~~~~~~~~~~~~

- The locked cell limit is twice the specification's planned size, and the block is
  36% over that size as placed (63,876 logic cells). The account by class is in
  "Soldotna-MIS plan", section "Cells as placed". No recovery has been tried.
- Hold slack at FF is thin (+5.3 ps in run ``signoff_sixth``).
- The hand-off SPEF comes from the flow's extraction, which gives 13% more net
  capacitance than sign-off's.
- The stand-alone constraints match the source constraints exactly but miss the
  flow's own final report by up to 2.0 ps at SS and 4.2 ps on shift FF setup, whose
  causes are known (run record "Hand-off constraints that stand alone").

What the release does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The memories have typical-only timing views, so timing, power and drop through them
  are estimates, and the GDS holds them as empty cells.
- The ASAP7 kit has no antenna rules, so no antenna check was made.
- The kit has no device-level LVS deck, so LVS traces the GDS's metal to the cells'
  pins only.
- The timing views model the functional mode only.
