# Kingpost-PIC

Kingpost-PIC is the parallel-interference-cancellation channel tracker of a TD-SCDMA terminal modem, built as a flat
block in IHP SG13G2 at 115 MHz. For every slot of 864 chips it refines the 16-tap channel estimates of the serving cell
and up to three co-channel neighbours over one to three stages, with eight complex multiply-accumulate lanes and eight
SRAM macros, and it carries the detector's 128-bit soft-bit bus through two register stages.

![Routed layout](runs/routed.png)

This is **release 1.2**, a metal-only ECO on release 1.1 that adds a saturation flag (bit 22, SAT) to the tap packet
header and puts the flag on scan chain 0 (`doc/eco.rst`). A clean-checkout `make signoff` at commit 0e8d189 rebuilt
release 1.1 and the ECO to GDS and ran both whole sign-offs (SIGNOFF PASS each), the own checks and the hand-off views,
and `signoff run signoff/kingpost_eco.toml --release` then passed (SIGNOFF PASS, 31 checks). The change takes
21 of the 1,264 spare cells and no cell changes its master or place; equivalence proves it against the patched RTL
(`runs/2026-12-25-release-1.2-scan.rst`; the first release 1.2 build, without the scan stage, is in
`runs/2026-12-24-release-1.2.rst`). **It is not fully closed**: `make signoff` fails on the hand-off Liberty check
(below, What is open).

Release 1.1 (commit 14dacf8) rebuilt the layout on the frozen RTL with transition limits, the stream front ends beside
their pins, a designed reset tree, 79 groups of spare cells and a hand-off LEF that opens its pins. Its `make signoff`
from a clean checkout passed the whole sign-off (SIGNOFF PASS), every own check and four of the five hand-off view
checks, and `signoff run signoff/kingpost.toml --release` then passed (SIGNOFF PASS) (`runs/2026-12-24-release-1.1.rst`). The
hand-off Liberty check missed its 5 ps bar at the slow corner by up to 2 ps on three output arcs, so `make signoff`
exited with an error; that miss stands in `signoff/pending` with its cause in the timing-model writer
(`runs/2026-12-24-liberty-model.rst`). Release 1.0 (commit aeffa8e) was signed off before it.
The RTL of releases 1.0 and 1.1 has been frozen since commit 9436bd0, and the outline with it.

## Targets and results

Figures are from the release 1.2 run at 0e8d189: the ECO's whole sign-off and its own checks (`runs/2026-12-25-release-1.2-scan.rst`). Release 1.1's figures are in its record and in `doc/integration.rst`. The figures come from the whole sign-off run (verdict below), the bench runs inside it, and
`make signoff-own` for the targets that the command does not measure. `runs/signoff.csv` holds the recorded sign-off
figures.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Clock, functional mode | 8.695 ns (115 MHz) | setup WNS +1.096 ns slow, +2.119 typical, +2.614 fast; TNS 0 | whole sign-off, `slack` |
| Hold, every corner, 5% OCV | >= 0 | +0.279 ns slow, +0.179 typical, +0.093 fast | whole sign-off, `slack` |
| Scan shift mode | 40 ns (25 MHz) | setup +17.46 ns, hold as in functional mode | whole sign-off, `slack` |
| Full scan | every flop on a chain | 5,066 stages on 8 chains (5,065 scan flops and the flag behind its scan multiplexer), shifted with 0 wrong bits | `make eco-own` (scan shift) |
| Port budgets and skew at port registers | as locked | pass; port skew 0.073 ns in functional mode, 0.362 ns in shift mode (the flag's clock pin; limit 1.2 ns) | whole sign-off, `sdc`, `clocks` |
| Slot time, full load | <= 77,600 cycles | 62,196 cycles | bench `workload`, `FIGURE slot_cycles` |
| Cells | about 31,000 (the specification's estimate) | 28,294 after synthesis of the patched RTL at 8 lanes (release 1.1: 28,250); the limits allow synthesis up to 1.5 x 62,000 | whole sign-off, `size` |
| Static IR drop, each rail | <= 3% | 0.022% (0.26 mV), the worst rail | whole sign-off, `ir` |
| Idle standard-cell power | <= 15% of full load | 9.7% | `make eco-own` (power) |
| Partial load, total / standard cells | <= 45% of full load | 38.0% / 39.9% | `make eco-own` (power) |
| Flops behind clock gates | >= 90% | On the ECO's final netlist, 5,021 of all 5,066 flops are gated (99.11%), and 43 of the 4,808 outside the through bus run free, the flag among them | `make eco-own` |
| Starting utilization, outline | 54%, 1.4:1 | 54.05%, core 2007.84 x 1432.62 um (1.40:1), die 2023.20 x 1447.74 um (die-area goal met); 58.0% at the end | `make utilization`, `goals` |
| Routing layers | Metal1 to TopMetal1 | 0 um on TopMetal2 | whole sign-off, `routing` |
| DRC, LVS, antennas | none | 0 DRC markers, LVS clean, 0 antenna faults | whole sign-off, `drc`, `lvs`, `antenna` |
| Coverage | >= 90% lines and branches | 99.8% lines, 99.4% branches | whole sign-off, `coverage` |
| Mutants | 85% all, 70% control | 90.0% all, 80.0% control | whole sign-off, `mutants` |

The power figures are at the typical corner on the final netlist (with the antenna diodes) and its extracted
parasitics, on the bench's activity over whole slots, with the through bus left out. Release 1.2's were taken at
115 MHz. The power runs now take the design's clock (7.142 ns, 140 MHz) with the bench's activity per cycle, as
sign-off's own power check does (`doc/verification.rst`, Power ratios). The decap cells have no signal
pins, so that netlist leaves them out; at release 1.0 their Liberty leakage (27 uW) moved the idle ratio by 0.2 point.
The drop is measured with the top level's TopMetal2 straps every 150 um for each net; `runs/2026-12-24-ir-feed-study.rst`
shows that even one strap a net keeps each rail within 0.22% on the release 1.0 layout, whose grid is unchanged. The
SRAM timing and power come from the kit's Liberty views at three corners.

Sign-off verdicts of the release runs:

```
release 1.1, make signoff (0e8d189):   SIGNOFF PASS kingpost: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
ECO, make signoff (0e8d189):           SIGNOFF PASS kingpost_eco: 30 passed; not applicable: rebuilt, levels, faults, record
ECO, signoff run --release (0e8d189):  SIGNOFF PASS kingpost_eco: 31 passed; not applicable: rebuilt, levels, faults
release 1.1, --release (14dacf8):      SIGNOFF PASS kingpost: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

## Hand-off views

`make handoff` writes every view of release 1.1's database into `build/handoff/`, and `make eco-handoff` those of the
ECO's (release 1.2) into `build/flow/eco/handoff/`, each with a manifest
(`MANIFEST.rst`) that gives each file's corner or mode and the commit that built it. `make handoff-check` checks each
view against the layout and the sign-off run, and `make handoff-check-bad` shows that each check fails on a bad input.
`make signoff` runs all three. `doc/integration.rst` tells chip integration how to use them.

| View | File | Checked by |
|---|---|---|
| GDS | `kingpost.gds` | the whole sign-off's `drc` and `lvs` |
| LEF | `kingpost.lef` | size, pins, layers and supply pins against the final DEF, and every pin and the die against release 1.1's pin map |
| Liberty | `kingpost_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib`, functional mode | port arcs against the same session's port timing |
| Netlist | `kingpost.v`, with the 2,005 antenna diodes | instances and diodes against the DEF |
| SPEF | `kingpost_CORNER.spef`, the sign-off's own extraction | read back with the SDC |
| SDC | `kingpost_func.sdc`, `kingpost_shift.sdc` | worst setup and hold in each mode and corner against the sign-off's |
| Power | `power.rst`: full load, partial load and idle | formatted from `make power` |

## What is open

- The hand-off Liberty check misses its 5 ps bar at the slow corner on three output arcs of `smp_tready` and
  `dec_tready` (up to 7.0 ps, the model the later), in release 1.1 and, on the same cells, in release 1.2
  (`signoff/pending`), and `make signoff` fails on it. Every late output arc of the model is later than the timing
  session that wrote it, while the early and hold arcs agree within 0.01 ps, and a three-register netlist without
  parasitics shows the same (`make handoff-liberty-toy`), so the offset comes from the timing-model writer. Three fixes
  missed: port buffers placed at their pins (still 7.3 ps), other sizes of the output buffer (4.7 to 7.3 ps) and a
  model written without derates and output load (`runs/2026-12-24-liberty-model.rst`). The late arcs are pessimistic
  for setup at the top level by at most 7.3 ps.
- The flow, the sign-off, the hand-off views and the project's own timing and power checks read the flow's copy of the
  standard-cell Liberty, revision 0.1.3, while the kit beside it holds revision 0.1.4, whose cells are slower. On
  release 1.2's layout the newer views give a worst setup slack of +0.870 ns at the slow corner against sign-off's
  +1.096 ns (`make kit-view-setup`), so a top level timed with 0.1.4 should expect the block about 0.23 ns slower.
- The port buffers stand by their loads rather than at their pins (median input port net about 370 um). A trial that
  places them at their pins (`KP_PORT_BUFFERS=1`, `runs/2026-12-24-liberty-model.rst`) is kept for a later release.
- Eight mutants survive the bench, none of which changes what the ports show (`doc/verification.rst`). The two
  power-only ones are caught by the clock-gating check, and four more are proved harmless from reset (`make formal`).
  Of the last two, one proof was undecided after 900 s and the other was not tried; both rest on a written argument
  and simulation.
- A Liberty arc cannot carry the reset's length bound: the top level keeps the hand-off SDC's `set_max_delay` on
  `rst_n` (`doc/integration.rst`). The pin-access trial routes the LEF at R0 only, without a top-level DRC.
- The decap cells are sized from a droop budget of our own; dynamic droop is not simulated.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The implementation plan: processing, slot budget, memories, read path, clocks, floorplan, power, decoupling, the ECO stage's margin |
| `doc/eco.rst` | The saturation flag's ECO: the change, its ordering argument, the cone search, the spares, the sign-off configuration |
| `doc/interface.rst` | Everything seen at the ports: packets, registers, arithmetic, reset, where requests meet |
| `doc/integration.rst` | Notes for chip integration: outline, pins, supply, clock, reset, scan, budgets, the hand-off views |
| `doc/design_review.rst` | The review findings, their fixes and the test or run that covers each |
| `doc/verification.rst` | The testbench runs, the surviving mutants and the project's own checks |
| `runs/` | The table of runs (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | Which tool runs each step, with versions |

## Building and testing

The tools that the project needs are the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Verilator,
Yosys, KLayout, ngspice and the IHP SG13G2 kit (`$PDK_ROOT`). `build/` is the only folder that the build writes.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, vectors, the sign-off function checks (lock, design, bench, coverage, mutants), the patched copy's model tests, vectors and bench (`make eco-function`), the flow through global placement with its checks and the equivalence proof, and the own simulation and clock-gating checks |
| `make place` | Synthesis, floorplan and placement |
| `make pin-map PIN_MAP_LEF=FILE` | Writes `flow/pins_release_1.1.tsv`, release 1.1's outline and pins, from that release's hand-off LEF; the floorplan and hand-off LEF checks hold the layout to it |
| `make gds` | The whole flow: routing, the ECO stage, the final views and the GDS |
| `make signoff` | Rebuilds release 1.1 to GDS and runs its whole sign-off, own checks and hand-off views with their checks; then makes the ECO (`make eco-release`) and does the same for it |
| `make eco-gds` | The ECO alone: patched copy, its synthesis, the proved cones, the spare mapping and the ECO layout |
| `make handoff` | The hand-off views alone, from a layout that the last whole sign-off read |
| `make ir-study` | The static drop with sparser top-level feeds |
| `make clock-slew` | The slew at every pin of the clock tree on the final layout, at each corner and mode |
| `make formal` | The property proofs behind four of the surviving mutants (about 4 minutes, outside CI and `make signoff`) |
| `make cases` | Regenerates the test vectors in `tests/cases/` from the model |

A release is `make signoff` from a clean checkout followed by `signoff run signoff/kingpost_eco.toml --release` (for
release 1.1, `signoff/kingpost.toml`). An ECO's configuration now takes the spare flop that the ECO took by name, so
its release run adds `-D eco_flop=NAME` with the flop that `eco_spares.txt` lists, as `make eco-signoff` does.
CI runs `.ci/run`, which calls `make ci`.
