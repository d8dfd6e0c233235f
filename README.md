# Soldotna-MIS

Soldotna-MIS is the memory-interleave request scheduler of one home-agent cluster on
a server processor's coherent socket links. It accepts two last-level-cache misses a
cycle, hashes each line to a home socket, link and memory channel, keeps requests to
one line in acceptance order with a 32-entry conflict table and a 256-entry waiter
store, and issues them on four 112-bit links with three credited virtual channels
each. It is one flat block on ASAP7 without M8 and M9, at 800 MHz, with ten SRAM
macros.

![Routed layout](runs/layout.png)

**Status: not signed off.** The whole sign-off run `signoff_second` on the routed layout passed every check that had reported when this README was written (it gave no verdict, see below), except the gate-level simulation of one bench run on the routed netlist, which is listed in `signoff/pending`. Its last checks are recorded in [runs/signoff_second.rst](runs/signoff_second.rst).

## Targets and results

Figures come from the sign-off run `signoff_second` ([record](runs/signoff_second.rst)) on commit `c509bd6` unless the
source says otherwise. Figures that rest on the memories' typical-only views
(timing through them, power and IR drop) are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 800 MHz, setup slack >= 0 | +63 ps (functional), +4.87 ns (shift) | sign-off slack, all modes and corners pass |
| Hold, 8 ps uncertainty, at SS and FF | >= 0 | +0.5 ps at FF, +14 ps at SS | sign-off slack |
| Register clock, scan shift | 100 MHz each | met | sign-off slack |
| Port budgets, drivers, loads | requirement 6 | held by the SDCs | sign-off sdc (see open items) |
| SLVT share | <= 32% | 0% (RVT 84%, LVT 16% of 65,496 cells) | `make check-vt` |
| Utilization | 48% | 47.8% placed, 50.1% routed | `make check-floorplan`, run `route_buffers` |
| Outline | 1.6:1, long edges east and west | 134.784 x 215.730 um (1.601), core 28,324 um2 | `make check-floorplan` |
| Static IR drop per rail | <= 3% (18.9 mV) | VDD 9.9 mV (1.58%), VSS see open items | sign-off ir |
| Scan | 16 chains, clock gating, synchronous reset | 16 chains of 756 flops, 1,297 clock gates | `make scan-shift`, synthesis |
| GDS layers | nothing on M8, M9 or a reserved M7 track | none | `make check-gds` |
| Cells | about 47,000 | 52,869 at synthesis (32 entries) | synthesis, see `doc/plan.rst` |
| Intake, links in turn | 2.0 a cycle | 2.000 | bench `workload` |
| Intake, links at random | recorded | 1.990 | bench `workload` |
| Park burst intake | 1.0 a cycle | 1.015 | bench `workload` |
| Steady park intake | recorded | 0.808 | bench `workload` |
| Release loop | <= 7 cycles | 7 | bench `latency` |
| Empty-queue issue | <= 6 cycles | 5 | bench `latency` |

`make ci` passed all eight of its steps in 16.5 minutes on commit `e05012e`: bench,
coverage and mutants, synthesis, equivalence of the synthesized and placed netlists,
placement, the early sign-off checks and the floorplan check.

## What is open

- `signoff/pending` lists every open sign-off item with its figure:
  - the gate-level run `capacity` on the routed netlist, whose register-read check was
    narrower than the interface note allows; the bench now accepts both outcomes,
    and gate-level simulation has not been rerun with it;
  - the locked limit `cells = 94000`, which is twice the requirements' planned size of
    about 47,000.
- The block has 52,869 cells at synthesis against about 47,000 planned, with
  `CT_ENTRIES` at the bottom of its range; `doc/plan.rst` derives the excess.
- Two mutants survive (a free-entry pick and a one-slot region race) and need
  sharper bench tests.
- Timing, power and drop through the memories rest on their typical-only views and
  are estimates. The ASAP7 kit has no antenna rules and no device-level LVS deck, so
  LVS traces metal to the cells' pins only.
- The whole run `signoff_second` gave no verdict: its timing audit (sdc,
  constrained, exceptions, clocks), routing and goals had not reported after 75
  minutes. The early checks in CI pass sdc, constrained and exceptions on the
  placed layout, and the flow's own router check reports no violation.
- `make signoff` has not yet been run from a clean checkout.
- The shift-to-functional mode change has no bench run of its own.

## Building

The repository builds from its own checkout with the installed tools. Tool versions,
and which tool runs each step, are in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` must be installed: it is the project's sign-off, configured
in `signoff/`. `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make` | reduced stack, synthesis, the layout to GDS, and the hand-off views in `build/views` |
| `make ci` | the test command: bench, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan check |
| `make signoff` | the layout to GDS and views, the whole sign-off, then the project's own checks |
| `make model` | the two protocol models (Debian package rumur; outside CI) |
| `make bench` | every testbench run in the simulator |

The project's own checks, each seen to fail on a bad input in `tests/cases/` or on a
broken copy: `check-floorplan` (utilization, outline, pin sides and order, macros,
keep-outs, reserved M7 tracks, the grid's track shares, chains, layers), `check-gds`
(no shape on M8, M9 or a reserved M7 track), `check-vt` (SLVT share), `scan-shift`
(a shift through all 16 chains of the routed netlist), `xcheck` (a four-state
simulation in which no control output is unknown after reset) and `clock-skew`.

The RTL was frozen at commit `b5dfc9f`. Later RTL changes name the report, review
or failing test that asks for them.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking and derived sizes
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/units.rst`: units, instance names and the signals between them
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table `runs.csv` and a record of each run that decided something
