# Soldotna-MIS

Soldotna-MIS is the memory-interleave request scheduler of one home-agent cluster on
a server processor's coherent socket links. It accepts two last-level-cache misses a
cycle, hashes each line to a home socket, link and memory channel, keeps requests to
one line in acceptance order with a 32-entry conflict table and a 256-entry waiter
store, and issues them on four 112-bit links with three credited virtual channels
each. It is one flat block on ASAP7 without M8 and M9, at 800 MHz, with ten SRAM
macros.

![Routed layout rtl14_ends, release 1.4.1](runs/layout.png)

**Status: release 1.4.1, not signed off: SIGNOFF OPEN, with every check passing and one
goal open.** `make signoff` on the release commit `4ed21bd`, in a clean clone beside
the locked limits whose empty `build` link it filled from the committed files, with
`--record` added so that it also wrote `runs/signoff.csv`, passed every check in both
modes at SS, TT and FF, every corner extracted with the reduced stack's rules, and
every own check (run `release_1_4_1`, [record](runs/release_1_4_1.rst)). The one open item
is the requirement's sustained intake of one request a cycle while both requests park:
the waiter store's single-port memory pair gives 0.502, and the goal stands in
`signoff/pending`, as in releases 1.3 and 1.4. `make ci` passed 12 of 12 steps on the
same commit from a clean clone with an empty home folder. The release note is
[doc/release.rst](doc/release.rst). Release 1.2 (commit `0d561f4`) was signed off with
the steady park rate recorded rather than held to one a cycle.

Release 1.4.1 mends a fault in the layout of release 1.4 that sign-off's DRC did not
show: six V5 cuts of the supply grid, at the ends of M5 straps beside the waiter
store's memories, had no M5 past their north edge, where the kit's rule V5.M5.EN.1 asks
for 11 nm on two opposite sides. The grid stage now draws such strap ends on by 11 nm,
and a new own check, `make check-vias`, measures the enclosure of every via over the
whole die; it found the six cuts on release 1.4 and passes on 1.4.1. Placement, signal
routing, the netlist, the abstract and the timing views are those of release 1.4, and
every sign-off figure is the same.

Release 1.4 mended one fault in function that a simulation of release 1.3 found: a
completed entry with waiters could wait without bound for its hand-off beside an entry
whose waiter can get no slot (design review row X5). The hand-off goes oldest
first, and the new test fails on release 1.3.

| Release 1.4 | 1.3 | 1.4 | Test |
|---|---|---|---|
| Hand-off sharing a one-slot region with a hot line, beside an entry held by a credit limit of 0 | released 1,013 and waiter issued 1,017 cycles after the last response, once the hot traffic stopped | released after 5 cycles, waiter issued after 9 (bound 20) | bench `credits` |
| Hand-off order, four entries, every slot readiness | an entry ready in four cycles passed four times | passed at most 3 times, by each other entry once | `make model` (release order model) |

Release 1.3 mended three faults in function that directed tests written from the
interface note found in release 1.2, and a reading of its first change found four more
in it (design review rows X1 to X4); its tests are listed in its
[record](runs/release_1_3.rst).

## Targets and results

Figures come from the release run `release_1_4_1` on commit `4ed21bd` (layout
`rtl14_ends`, built by the flow of commit `379eaff`, RTL of commit `a6bfbcf`), whose main figures are
kept in `runs/signoff.csv` (written by the sign-off command's `--record`), unless the
source says otherwise. Sign-off extracts every corner with the reduced stack's rules,
and the hand-off SPEF is that same extraction. Figures that rest on the memories'
typical-only views (timing through them, power and IR drop) are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 800 MHz, setup slack >= 0 | +87.0 ps (functional), +4.81 ns (shift) | sign-off slack, all modes and corners pass |
| Hold, 8 ps uncertainty, at SS and FF | >= 0 | +12.6 ps at FF, +35.4 ps at SS, both modes | sign-off slack |
| Register clock, scan shift | 100 MHz each | met | sign-off slack |
| Port budgets, drivers, loads | requirement 6 | held by the SDCs; worst port path of each group in [final_paths](runs/final_paths.rst), read on the layouts of releases 1.0.1, 1.2, 1.3 and 1.4 | sign-off sdc, constrained, exceptions, clocks |
| Utilization | 48% | 49.1% placed, 50.5% routed | `make check-floorplan`, sign-off |
| Outline | 1.6:1, long edges east and west; goal at most 29,350 um2 | 134.784 x 215.730 um (1.601), 29,077 um2, core 28,325 um2 | `make check-floorplan`, sign-off goals |
| Static IR drop per rail | <= 3% (18.9 mV) | 9.94 mV (1.58%), worse rail | sign-off ir |
| Power, bench workload at SS | recorded | 73.3 mW | sign-off power |
| Clock skew, port register skew | port skew <= 62.5 ps | 27.4 ps, 9.7 ps | sign-off clocks |
| Scan | 16 chains, clock gating, synchronous reset | 16 chains of 789 flops, 1,303 clock gates | `make check-floorplan`, synthesis |
| GDS layers | nothing on M8, M9 or a reserved M7 track | none | `make check-gds` |
| Via enclosure, whole die | the kit's rules, two opposite sides | no cut short of its minimum, V1 to V6 | `make check-vias` |
| Cells | about 47,000 | 55,986 at synthesis; 65,300 logic cells as placed (63,722 in 1.3) | sign-off size, `make cell-account` on `rtl14`, see `doc/plan.rst` |
| Intake, links in turn | 2.0 a cycle | 2.000 | bench `workload` |
| Intake, links at random | recorded | 1.990 | bench `workload` |
| Park intake, burst | 1.0 a cycle | 1.015 | bench `workload` |
| Park intake, sustained | 1.0 a cycle | **0.502, missed** | bench `workload`, `signoff/pending` |
| Release loop | <= 7 cycles | 7 | bench `latency` |
| Empty-queue issue | <= 6 cycles | 5 | bench `latency` |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | sign-off coverage |
| Mutants caught | 85% of all, 70% of control | 100% and 100% | sign-off mutants |

Own checks on the release layout, run `release_1_4_1`: the extraction rules check, SLVT
share 0% (RVT 46,535 and LVT 18,765 of 65,300 cells), clock skew of the `clk`
registers 30.2 ps at SS and 21.5 ps at FF from the hand-off SPEF, and the floorplan,
abstract, scan shift through 16 chains, mode change, four-state reset run, GDS layers,
via enclosure over the whole die and pin order table all passing. `make
final-equivalence`, which is not part of `make signoff`, proves the same final netlist
equal to the RTL with `scan_en` held at 0 (EQUIVALENT, run on the release run's build
after it).

## What is open

- Sign-off's DRC runs the kit's deck on a sample of the die's 10 um windows (62 of 308
  in run `release_1_4_1`; `--seed` draws others), and the deck's enclosure rules miss
  some gaps at a cut's short edges. The own check `make check-vias` measures the
  enclosure of every via over the whole die; every other rule of the deck is judged on
  the sampled windows only.

- The requirement's sustained intake of one request a cycle while both requests park
  is missed: 0.502 parks a cycle over a window of 1,024 parked requests (workload
  run, lines backlogged below the cap, the store never full). A parked request is
  written once and read once through the waiter store's single-port 256x64 pair,
  unless its hand-off takes it from the write buffer, and a hand-off read takes the
  port ahead of a park write. About one request parks every two cycles, and somewhat
  more where hand-offs take waiters that are still in the write buffer. The burst of
  one a cycle is met. It stands in `signoff/pending`, and the interface note
  (section "Admission"), the plan and design review row R6 state it.
- The block has 55,986 cells at synthesis and places 65,300 logic cells in release
  1.4 (63,722 in 1.3, 61,648 in 1.2, 62,105 in 1.1, 63,876 in 1.0.1), against the
  specification's planned 47,000 (39% over as placed). `doc/plan.rst` accounts for
  every placed cell by class and stage. Release 1.4 adds 1,829 cells at synthesis for
  the hand-off order (496 flops of pairwise age in place of 64 of turns, and the logic
  that reads them); its layout needs fewer hold and tree buffers than 1.3 and a few
  more design repair buffers; no class was recovered. The classes that limit the count
  are design repair (4,572 buffers), setup repair (4,360 cells of rebuilt cones) and
  the inverters on QN (5,163), which were not recovered: storing a register's
  complement saved no area and fails sign-off's check of the netlist against the RTL
  ([record](runs/register_polarity.rst)). The die stays.
- The memories' earliest clock pin (the waiter store) comes 12.4 ps before the
  earliest register at SS (3.9 ps in 1.3) and 4.5 ps before it at FF, against the
  plan's wish that they lie within the registers' range. The paths through the
  memories hold +133.2 ps of setup into them and +119.6 ps out of them at SS, and
  +22.7 ps of hold into them at FF ([final paths](runs/final_paths.rst)).
- The tree stage's three passes, each told the gate delays that the one before
  measured, do not settle on one tree; the last stands (run record "Clock structure
  for release 1.2", design review row W4).
- `make view-sdc-compare` fails against the flow's own final report on two figures
  of release 1.4 (functional setup at SS by 6.1 ps and shift setup at FF by 2.2 ps,
  against a bound of 1.0 ps); the views equal the source constraints and sign-off
  ([record](runs/view_constraints.rst), section "Release 1.4"). At SS the flow's timer
  finds an event counter path 9.5 ps worse than sign-off does; the difference lies
  between the two timers and was not traced. It was not run on release 1.4.1, whose
  netlist and views equal 1.4's and whose SPEF differs in one net by 0.2 aF.
- The bench's register port monitor fails an acknowledge that rises four `cfg_clk`
  edges into a core reset, about one cycle stricter than the interface note allows; in
  RTL a reset 4 to 6 `clk` edges after an access trips it, and no run places one there.
  In the sign-off's simulation of the routed netlist a change of `cfg_req` reaches the
  register port a `cfg_clk` cycle later than in RTL, so tests that time a reset from a
  register access measure the access first ([record](runs/release_1_3.rst)).
- The release order model checks `release_select` at four entries only (five did not
  finish in 15 minutes); the bound at 32 entries rests on the interface note's
  argument and the bench cases.
- The kit has one set of extraction rules, so the slow and fast corners differ in
  their libraries alone, with no minimum or maximum RC. The place-and-route tool's own
  extractor gives 7% more net capacitance than OpenROAD's on the same rules (131.9
  against 123.3 pF, `make extraction-compare`); the flow no longer uses it, and the
  difference was not traced beyond the patterns in the run record "Extraction rules of
  the reduced stack".
- Timing, power and drop through the memories rest on their typical-only views and
  are estimates. The ASAP7 kit has no antenna rules and no device-level LVS deck, so
  LVS traces metal to the cells' pins only.
- The mode change run is zero-delay and two-state with the clocks aligned, so lockup
  latch timing is not exercised there, and it needs the simulator's data-flow
  optimization turned off to see `scan_en` change between clock edges. It returns from
  shift mode with a write in flight, not a read (design review row X2).

## Building

The repository builds from its own checkout with the installed tools. Tool versions,
and which tool runs each step, are in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` must be installed: it is the project's sign-off, configured
in `signoff/`. `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make` | reduced stack, synthesis, the layout to GDS, and the hand-off views in `build/views` |
| `make ci` | the test command: bench, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan check |
| `make signoff` | the layout to GDS and views, the whole sign-off, then the project's own checks (11 minutes to build from a clean clone, 32 to sign off on four cores and 8 for the own checks in run `release_1_4_1`) |
| `make views` | the hand-off views in `build/views`, see `doc/integration.rst` |
| `make cell-account`, `make final-paths` | the placed cells by class and stage, and the worst paths of the final layout |
| `make clock-skew`, `make clock-gates` | clock arrival by group at SS and FF (`SKEW_STAGE`), and every clock gate's enable slack and depth with its clock arrivals (`GATES_STAGE`, `GATES_CLOCKS`) |
| `make view-sdc-compare` | the stand-alone constraints against the source constraints and the flow's final report |
| `make extraction-compare` | the place-and-route tool's own extraction against the flow's by layer, and the flow's SPEF against a sign-off run's |
| `make rule-probe`, `make rule-probe-layout` | extraction of probe patterns and of the routed layout with the kit's and the derived rules |
| `make model` | the two protocol models and the release order model (Debian package rumur; outside CI) |
| `make bench` | every testbench run in the simulator |

The project's own checks, each seen to fail on a bad input in `tests/cases/` or on a
broken copy: `check-stack-rules` (the derived extraction rules against the reduced
LEF and the kit's tables), `check-floorplan` (utilization, outline, pin sides and order, macros,
keep-outs, reserved M7 tracks, the grid's track shares, chains, layers), `check-gds`
(no shape on M8, M9 or a reserved M7 track), `check-vias` (every via's enclosure on
two opposite sides over the whole die, against the kit's rules), `check-abstract` (the LEF's size, pins,
pin order, reserved tracks, layers and supply straps), `check-pin-order-table` (the
generated pin order table is current), `check-vt` (SLVT share), `scan-shift` (a shift
through all 16 chains of the routed netlist), `mode-change` (the return from shift
mode on the routed netlist, checked against the reference model), `xcheck` (a
four-state simulation in which no control output is unknown after reset) and
`clock-skew`. `make signoff` runs them all after the sign-off command.

The RTL was frozen at commit `b5dfc9f`. Five changes have been made since: commit
`55cf1aa`, for design review rows S1 and S6 (credits counted on the block's side, and
a safe stop after a fatal error); commit `c2f549f`, for row S7 (the intake enable
resets to 0, so no request is accepted after a reset until software has written the
credit limits); commits `b69fd64` and `dc054d9` for release 1.3, for its bench cases
in `order`, `core_reset` and `credits` and design review rows X1 to X4 (round-robin
release selection, and a register port that makes each access once across a core
reset); and commit `a6bfbcf` for release 1.4, for the bench case in `credits` above
and design review row X5 (oldest-first hand-off). Later RTL changes name the report,
review or failing test that asks for them.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking and derived sizes
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/units.rst`: units, instance names and the signals between them
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration, with the pin order table
- `doc/release.rst`: releases 1.0 to 1.4.1
- `runs/`: the run table `runs.csv` and a record of each run that decided something
