# Soldotna-MIS

Soldotna-MIS is the memory-interleave request scheduler of one home-agent cluster on
a server processor's coherent socket links. It accepts two last-level-cache misses a
cycle, hashes each line to a home socket, link and memory channel, keeps requests to
one line in acceptance order with a 32-entry conflict table and a 256-entry waiter
store, and issues them on four 112-bit links with three credited virtual channels
each. It is one flat block on ASAP7 without M8 and M9, at 800 MHz, with ten SRAM
macros.

![Routed layout](runs/layout.png)

**Status: signed off by the sign-off command.** The whole run `signoff_fourth` on the
routed layout `route_credits` gave SIGNOFF PASS in both modes at SS, TT and FF
([record](runs/signoff_fourth.rst)). `make signoff` from a clean checkout of commit
`7bab455` rebuilt the layout and gave SIGNOFF PASS again, with every figure within its
record and the project's own checks passing (run `signoff_fifth`,
[record](runs/signoff_fifth.rst)). An earlier clean-checkout run, `signoff_third`
([record](runs/signoff_third.rst)), failed on a bench fault at gate level and on
missing recorded figures, both since fixed. The open items below stand beside the
pass.

## Targets and results

Figures come from the whole sign-off run `signoff_fourth` on commit `f1f55c2`, whose
main figures are kept in `runs/signoff.csv` (written by the sign-off command's
`--record`), unless the source says otherwise. The project's own checks were run on
the same layout, `route_credits`. Figures that rest on the memories' typical-only views
(timing through them, power and IR drop) are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 800 MHz, setup slack >= 0 | +45.5 ps (functional), +4.80 ns (shift) | sign-off slack, all modes and corners pass |
| Hold, 8 ps uncertainty, at SS and FF | >= 0 | +5.8 ps at FF, +23.7 ps at SS | sign-off slack |
| Register clock, scan shift | 100 MHz each | met | sign-off slack |
| Port budgets, drivers, loads | requirement 6 | held by the SDCs | sign-off sdc, constrained, exceptions, clocks |
| SLVT share | <= 32% | 0% (RVT 81%, LVT 19% of 64,950 cells) | `make check-vt` |
| Utilization | 48% | 48.3% placed, 50.1% routed | `make check-floorplan`, sign-off |
| Outline | 1.6:1, long edges east and west | 134.784 x 215.730 um (1.601), core 28,324 um2 | `make check-floorplan` |
| Static IR drop per rail | <= 3% (18.9 mV) | 9.95 mV (1.58%), worse rail | sign-off ir |
| Power, bench workload at SS | recorded | 73.1 mW, 62.0 of it in the memories | sign-off power |
| Scan | 16 chains, clock gating, synchronous reset | 16 chains of 756 flops, 1,297 clock gates | `make scan-shift`, synthesis |
| GDS layers | nothing on M8, M9 or a reserved M7 track | none | `make check-gds` |
| Cells | about 47,000 | 53,283 at synthesis (32 entries) | synthesis, see `doc/plan.rst` |
| Intake, links in turn | 2.0 a cycle | 2.000 | bench `workload` |
| Intake, links at random | recorded | 1.990 | bench `workload` |
| Park burst intake | 1.0 a cycle | 1.015 | bench `workload` |
| Steady park intake | recorded | 0.804 | bench `workload` |
| Release loop | <= 7 cycles | 7 | bench `latency` |
| Empty-queue issue | <= 6 cycles | 5 | bench `latency` |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | sign-off coverage |
| Mutants caught | 85% of all, 70% of control | 100% and 100% | sign-off mutants |

`make ci` passed all eight of its steps in 17.2 minutes on commit `7bab455`, from a clean
checkout with an empty home folder: bench, coverage and mutants (100% and 100%),
synthesis, equivalence of the synthesized and placed netlists, placement, the early
sign-off checks and the floorplan check.

## What is open

- `signoff/pending` lists one item: the locked limit `cells = 94000`, which is twice
  the requirements' planned size of about 47,000, so the sign-off's size bar is twice
  too loose. The synthesized count stands against 47,000 here instead.
- The block has 53,283 cells at synthesis against about 47,000 planned (13% over),
  with `CT_ENTRIES` at the bottom of its range. `doc/plan.rst` derives the excess:
  scan-capable flops with only an inverted output cost about 8,400 inverters, and
  entries cost more than planned.
- Timing, power and drop through the memories rest on their typical-only views and
  are estimates. The ASAP7 kit has no antenna rules and no device-level LVS deck, so
  LVS traces metal to the cells' pins only.
- The shift-to-functional mode change has no bench run of its own. The interface
  note requires both resets after it.
- Hold slack is thin: +5.8 ps at FF on the worst path, with 8 ps of uncertainty
  already in the constraints.

## Building

The repository builds from its own checkout with the installed tools. Tool versions,
and which tool runs each step, are in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` must be installed: it is the project's sign-off, configured
in `signoff/`. `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make` | reduced stack, synthesis, the layout to GDS, and the hand-off views in `build/views` |
| `make ci` | the test command: bench, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan check |
| `make signoff` | the layout to GDS and views, the whole sign-off, then the project's own checks (91 minutes on four cores from a clean checkout) |
| `make model` | the two protocol models (Debian package rumur; outside CI) |
| `make bench` | every testbench run in the simulator |

The project's own checks, each seen to fail on a bad input in `tests/cases/` or on a
broken copy: `check-floorplan` (utilization, outline, pin sides and order, macros,
keep-outs, reserved M7 tracks, the grid's track shares, chains, layers), `check-gds`
(no shape on M8, M9 or a reserved M7 track), `check-vt` (SLVT share), `scan-shift`
(a shift through all 16 chains of the routed netlist), `xcheck` (a four-state
simulation in which no control output is unknown after reset) and `clock-skew`.

The RTL was frozen at commit `b5dfc9f`. One change has been made since, commit
`55cf1aa`, for design review rows S1 and S6 (credits counted on the block's side, and
a safe stop after a fatal error). Later RTL changes name the report, review or failing
test that asks for them.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking and derived sizes
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/units.rst`: units, instance names and the signals between them
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table `runs.csv` and a record of each run that decided something
