# Soldotna-MIS

Soldotna-MIS is the memory-interleave request scheduler of one home-agent cluster on
a server processor's coherent socket links. It accepts two last-level-cache misses a
cycle, hashes each line to a home socket, link and memory channel, keeps requests to
one line in acceptance order with a 32-entry conflict table and a 256-entry waiter
store, and issues them on four 112-bit links with three credited virtual channels
each. It is one flat block on ASAP7 without M8 and M9, at 800 MHz, with ten SRAM
macros.

![Routed layout of run route_recovery, the release 1.1 flow](runs/layout.png)

**Status: release 1.1, signed off by the sign-off command.** `make signoff` on the
release commit `d6dd11a`, in a clean clone beside the locked limits and testbench whose
empty `build` link it filled from the committed files, gave SIGNOFF PASS in both modes
at SS, TT and FF, every corner extracted with the reduced stack's rules, with the lock
(limits and testbench) passing, the outline goal met, every figure within its record,
and every own check passing (run `release_1_1`, [record](runs/release_1_1.rst)).
`make ci` passed 11 of 11 steps on the same commit from a clean clone with an empty home
folder. The release note is [doc/release.rst](doc/release.rst). The figures below come
from the whole run `signoff_eighth` on the same layout
([record](runs/signoff_eighth.rst)), which wrote `runs/signoff.csv` and which the
release run reproduced. Release 1.1 recovers area at unchanged function: the chains
are stitched again along the clock tree, tied pins share tie cells, and `scan_en` has
a planned buffer tree, on the die, pins and grid of release 1.0.1 (commit `fb62463`).
The open items below stand beside the pass.

## Targets and results

Figures come from the whole sign-off run `signoff_eighth` on commit `eb283a3` (layout
`route_recovery`, built by the flow of commit `d30ade0`, RTL of commit `c2f549f`),
whose main figures are kept in `runs/signoff.csv` (written by the sign-off command's
`--record`), unless the source says otherwise. Sign-off extracts every corner with the
reduced stack's rules, and the hand-off SPEF is that same extraction. Figures that rest
on the memories' typical-only views (timing through them, power and IR drop) are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 800 MHz, setup slack >= 0 | +69.7 ps (functional), +4.78 ns (shift) | sign-off slack, all modes and corners pass |
| Hold, 8 ps uncertainty, at SS and FF | >= 0 | +9.8 ps at FF, +24.9 ps at SS, both modes | sign-off slack |
| Register clock, scan shift | 100 MHz each | met | sign-off slack |
| Port budgets, drivers, loads | requirement 6 | held by the SDCs; worst port path of each group in [final_paths](runs/final_paths.rst), read on release 1.0.1's layout and not again on 1.1 | sign-off sdc, constrained, exceptions, clocks |
| Utilization | 48% | 47.8% placed, 49.0% routed | `make check-floorplan`, sign-off |
| Outline | 1.6:1, long edges east and west; goal at most 29,350 um2 | 134.784 x 215.730 um (1.601), 29,077 um2, core 28,325 um2 | `make check-floorplan`, sign-off goals |
| Static IR drop per rail | <= 3% (18.9 mV) | 9.93 mV (1.58%), worse rail | sign-off ir |
| Power, bench workload at SS | recorded | 72.8 mW, 62.0 of it in the memories | sign-off power |
| Scan | 16 chains, clock gating, synchronous reset | 16 chains of 756 flops, 1,297 clock gates | `make check-floorplan`, synthesis |
| GDS layers | nothing on M8, M9 or a reserved M7 track | none | `make check-gds` |
| Cells | about 47,000 | 53,263 at synthesis; 62,105 logic cells as placed (63,876 in 1.0.1) | sign-off size, `make cell-account` on `route_recovery`, see `doc/plan.rst` |
| Intake, links in turn | 2.0 a cycle | 2.000 | bench `workload` |
| Intake, links at random | recorded | 1.990 | bench `workload` |
| Park burst intake | 1.0 a cycle | 1.015 | bench `workload` |
| Steady park intake | recorded | 0.798 | bench `workload` |
| Release loop | <= 7 cycles | 7 | bench `latency` |
| Empty-queue issue | <= 6 cycles | 5 | bench `latency` |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | sign-off coverage |
| Mutants caught | 85% of all, 70% of control | 100% and 100% | sign-off mutants |

Own checks on the release layout, run `release_1_1`: the extraction rules check, SLVT
share 0% (RVT 50,216 and LVT 11,889 of 62,105 cells), clock skew of the `clk`
registers 100.6 ps at SS and 75.8 ps at FF from the hand-off SPEF, and the floorplan,
abstract, scan shift through 16 chains, mode change, four-state reset run, GDS layers
and pin order table all passing. `make final-equivalence`, which is not part of `make
signoff`, proves the same final netlist equal to the RTL (EQUIVALENT, in a clean build
of commit `eb283a3` whose final netlist is the same file).

`make ci` passed 11 of 11 steps in 18.5 minutes on commit `d6dd11a`, from a clean
clone with an empty home folder: bench, coverage and mutants, synthesis, equivalence
of the synthesized and placed netlists, placement, the early sign-off checks, the
floorplan check, the abstract check's failing case, and the extraction rules check
with its failing case.

## What is open

- `signoff/pending` lists one item: the locked limit `cells = 94000`, which is twice
  the requirements' planned size of about 47,000, so the sign-off's size bar is twice
  too loose. The counts stand against 47,000 here instead.
- The block has 53,263 cells at synthesis and places 62,105 logic cells in release
  1.1, against about 47,000 planned (32% over as placed; 63,876 in release 1.0.1).
  `doc/plan.rst` accounts for every placed cell by class and stage. Hold buffers on
  scan links, tie cells and late design repair were recovered, but setup repair grew
  from 1,816 to 3,574 cells, because one end 3.9 ps short at placement makes setup
  repair size the whole design ([record](runs/area_recovery.rst)). The inverters on
  QN (4,636) were not recovered: storing a register's complement saved no area and
  fails sign-off's check of the netlist against the RTL
  ([record](runs/register_polarity.rst)). The die stays, because the recovered cells
  come after placement.
- Hold slack is thin: +9.8 ps at FF in both modes (+5.5 ps in release 1.0.1), on a
  scan link across two leaves of the tree, with 8 ps of uncertainty already in the
  constraints.
- The latest `clk` registers, behind the line gates of conflict-table entries 23 and
  18, arrive later than in release 1.0.1: sign-off's clock skew is 96.0 ps against
  72.6, and the port register skew at SS 56.3 ps against its limit of 62.5 ps (run
  `signoff_eighth`; traced in the record "Area recovery for release 1.1").
- The flow's final report reads functional setup at SS 5 ps above sign-off's on this
  layout (+74.7 against +69.7 ps). The worst path is a port input, and the two forms
  of the port budgets' reference register choose registers 5.2 ps apart (traced in
  the same record). At SS the same choice puts the flow's hold 5.1 ps above
  sign-off's; at FF the two agree within 0.1 ps ([record](runs/flow_extraction.rst)).
- The kit has one set of extraction rules, so the slow and fast corners differ in
  their libraries alone, with no minimum or maximum RC. The place-and-route tool's own
  extractor gives 7% more net capacitance than OpenROAD's on the same rules (131.9
  against 123.3 pF, `make extraction-compare`); the flow no longer uses it, and the
  difference was not traced beyond the patterns in the run record "Extraction rules of
  the reduced stack".
- The stand-alone constraints in the views give the source constraints' figures
  exactly, and both equal sign-off's, but `make view-sdc-compare` fails against the
  flow's own final report on four figures on the release 1.1 layout: by 5.0 and 5.1
  ps on functional setup and hold at SS and on shift hold at SS, all port paths
  whose reference register the two timers choose differently, and by 1.05 ps on
  functional FF setup, against a bound of 1.0 ps
  ([record](runs/view_constraints.rst), section "Release 1.1").
- Timing, power and drop through the memories rest on their typical-only views and
  are estimates. The ASAP7 kit has no antenna rules and no device-level LVS deck, so
  LVS traces metal to the cells' pins only.
- The mode change run is zero-delay and two-state with the clocks aligned, so lockup
  latch timing is not exercised there, and it needs the simulator's data-flow
  optimization turned off to see `scan_en` change between clock edges.

## Building

The repository builds from its own checkout with the installed tools. Tool versions,
and which tool runs each step, are in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` must be installed: it is the project's sign-off, configured
in `signoff/`. `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make` | reduced stack, synthesis, the layout to GDS, and the hand-off views in `build/views` |
| `make ci` | the test command: bench, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan check |
| `make signoff` | the layout to GDS and views, the whole sign-off, then the project's own checks (23 minutes to build from a clean clone and 129 to sign off on four cores in run `release_1_1`) |
| `make views` | the hand-off views in `build/views`, see `doc/integration.rst` |
| `make cell-account`, `make final-paths` | the placed cells by class and stage, and the worst paths of the final layout |
| `make view-sdc-compare` | the stand-alone constraints against the source constraints and the flow's final report |
| `make extraction-compare` | the place-and-route tool's own extraction against the flow's by layer, and the flow's SPEF against a sign-off run's |
| `make rule-probe`, `make rule-probe-layout` | extraction of probe patterns and of the routed layout with the kit's and the derived rules |
| `make model` | the two protocol models (Debian package rumur; outside CI) |
| `make bench` | every testbench run in the simulator |

The project's own checks, each seen to fail on a bad input in `tests/cases/` or on a
broken copy: `check-stack-rules` (the derived extraction rules against the reduced
LEF and the kit's tables), `check-floorplan` (utilization, outline, pin sides and order, macros,
keep-outs, reserved M7 tracks, the grid's track shares, chains, layers), `check-gds`
(no shape on M8, M9 or a reserved M7 track), `check-abstract` (the LEF's size, pins,
pin order, reserved tracks, layers and supply straps), `check-pin-order-table` (the
generated pin order table is current), `check-vt` (SLVT share), `scan-shift` (a shift
through all 16 chains of the routed netlist), `mode-change` (the return from shift
mode on the routed netlist, checked against the reference model), `xcheck` (a
four-state simulation in which no control output is unknown after reset) and
`clock-skew`. `make signoff` runs them all after the sign-off command.

The RTL was frozen at commit `b5dfc9f`. Two changes have been made since: commit
`55cf1aa`, for design review rows S1 and S6 (credits counted on the block's side, and
a safe stop after a fatal error), and commit `c2f549f`, for row S7 (the intake enable
resets to 0, so no request is accepted after a reset until software has written the
credit limits). Later RTL changes name the report, review or failing
test that asks for them.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking and derived sizes
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/units.rst`: units, instance names and the signals between them
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration, with the pin order table
- `doc/release.rst`: releases 1.0, 1.0.1 and 1.1
- `runs/`: the run table `runs.csv` and a record of each run that decided something
