# Kingpost-PIC

Kingpost-PIC is the parallel-interference-cancellation channel tracker of a TD-SCDMA terminal modem, built as a flat
block in IHP SG13G2. For every slot of 864 chips it refines the 16-tap channel estimates of the serving cell and up
to three co-channel neighbours over one to three stages, with eight complex multiply-accumulate lanes and eight SRAM
macros, and it carries the detector's 128-bit soft-bit bus through two register stages.

![Routed layout](runs/routed.png)

This is **release 2.1**, the 140 MHz grade (7.142 ns) of the block with release 2.0's RTL, testbench, outline and pins,
and a new layout: it is timed with the kit's own cell views at the slow corner, its clock tree is rebuilt, and its
decap is sized from the measured busy-cycle charge and kept through the ECO stage, which had removed it in releases
1.1 to 2.0 (`doc/plan.rst`). A clean-checkout `make signoff` at commit 1f046df built the block to GDS and ran the
whole sign-off of `signoff/kingpost_140.toml` (SIGNOFF PASS), the own checks and the hand-off views with their checks,
all of which passed, and `signoff run signoff/kingpost_140.toml --release` then passed (SIGNOFF PASS)
(`runs/2026-12-25-release-2.1.rst`). The busy-cycle charge (`make charge`, added after 1f046df) was measured on that
layout from a clean clone of 32ae58a.

Our own droop target of 7% of VDD is not met and stands in `signoff/pending` (What is open). The specification bounds
only the static drop, which is 0.107%.

Since every bar of the 140 MHz limits is at least as tight as at 115 MHz, the same layout also serves the 115 MHz
grade: timed at 8.695 ns, its setup slack at the slow corner is +2.031 ns. `signoff/kingpost.toml`, the 115 MHz
configuration of release 1.x, is retired on main; it stands in release 1.x's commits.

Earlier releases are rebuilt from their own commits: release 1.0 at aeffa8e, release 1.1 at 14dacf8, release 1.2
(the saturation flag as a metal-only ECO on release 1.1) at 0e8d189 and release 2.0 at 42533a9.

## Targets and results

Figures are from the release 2.1 run at 1f046df (`runs/2026-12-25-release-2.1.rst`): the whole sign-off run, the
bench runs inside it, `make signoff-own` for the targets that the command does not measure, and `make charge` on the
same layout. `runs/signoff.csv` holds the recorded sign-off figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, functional mode (specification, 140 MHz grade) | 7.142 ns | setup WNS +0.477 ns slow, +1.083 typical, +1.411 fast; TNS 0 | whole sign-off, `slack` |
| The same, with the kit's cell views (0.1.4) | >= 0 | +0.363 ns at slow (sign-off reads the platform's 0.1.3) | `make kit-view-setup` |
| The same layout at 115 MHz | 8.695 ns | setup WNS +2.031 ns slow | `make path-classes PATHS_PERIOD=8.695` |
| Hold, every corner, 5% OCV | >= 0 (0.04 ns kept for integration) | +0.202 ns slow, +0.113 typical, +0.046 fast | whole sign-off, `slack`, `goals` |
| 512x64 read, two cycles | 14.284 ns | +7.149 ns of setup slack at slow | `make path-classes` |
| Scan shift mode | 40 ns (25 MHz) | setup +17.57 ns, hold as in functional mode | whole sign-off, `slack` |
| Full scan | every flop on a chain | 5,094 stages on 8 chains, shifted with 0 wrong bits | `make signoff-own` (scan shift) |
| Port budgets and skew at port registers | as locked | pass; port skew 0.157 ns at slow (limit 0.5 ns) | whole sign-off, `sdc`, `clocks` |
| Slot time, full load | <= 77,600 cycles | 62,199 cycles | bench `workload`, `FIGURE slot_cycles` |
| Cells | about 31,000 (the specification's estimate) | 28,584 (27,111 without buffers and ties) after synthesis | whole sign-off, `size` |
| Static IR drop, each rail | <= 3% | 0.107% (1.28 mV) | whole sign-off, `ir` |
| Idle standard-cell power | <= 15% of full load | 12.5% | `make signoff-own` (power) |
| Partial load, total / standard cells | <= 45% of full load | 39.7% / 41.7% (total about 37% with the memories counted edge by edge) | `make signoff-own` (power), `make charge` |
| Flops behind clock gates | >= 90% | 5,048 of 5,094 flops (99.10%) | `make flops` |
| Starting utilization, outline | 54%, 1.4:1, release 1.1's outline and pins | 54.22% at the floorplan, 58.27% at the end; every pin equal to release 1.1's map | `make utilization`, floorplan and hand-off LEF checks, `goals` |
| Full-load power at the air rate (own figure) | none | 19.75 mW by the timer; about 25.3 mW with the memories counted edge by edge | `make power`, `make charge` |
| Busy-cycle charge (own figure) | none | worst 64-cycle window 450 pC a cycle, mean busy window 348 pC, worst cycle 667 pC | `make charge` |
| Busy-cycle droop (our own target) | <= 7% of VDD (84 mV) | 188 mV (15.6%) in the worst window, 278 mV in the worst cycle, over about 2.40 nF: **open** | `make charge`, `signoff/pending` |
| Decap | the rows' capacity with a tenth of each tile kept | 2,134 pF (target 2,150 pF), placed by the charge map | `make decap-check` |
| Flop clock spread (own figure) | <= 0.5 ns | 0.296 ns at slow, 0.191 typical, 0.125 fast; 1,077 tree cells | `make clock-tree` |
| Clock-path slew (our own target) | <= 0.15 ns | 0.136 ns at slow (worst tree pin), 0.086 typical, 0.066 fast | `make clock-slew` |
| Routing layers | Metal1 to TopMetal1 | 0 um on TopMetal2 | whole sign-off, `routing` |
| DRC, LVS, antennas | none | 0 DRC markers, LVS clean, 0 antenna faults | whole sign-off, `drc`, `lvs`, `antenna` |
| Coverage | >= 90% lines and branches | 99.81% lines, 99.38% branches | whole sign-off, `coverage` |
| Mutants | 85% all, 70% control | 86.7% all, 80.0% control | whole sign-off, `mutants` |

The power figures are at the typical corner on the final netlist and its extraction, on the bench's activity at
140 MHz. The locked bench plays a slot every 77,622 cycles, the air rate at 115 MHz; a slot at 140 MHz lasts 94,511
cycles, so full and partial load take the idle run's power for the other 17.9% of each slot
(`scripts/power_ratios.py`). The through bus is left out of every power figure and counted in the charge. The drop is
measured with the top level's TopMetal2 straps every 150 um for each net.

![Charge map and decap](runs/decap_map.png)

The charge that each 150 um tile draws over a slot (left) beside the decap placed in it (right), darker for more. At
the rows' capacity every tile is full, so the tiles of the spine and the compute core, which draw the most, hold the
least decap because their rows are the fullest.

Sign-off verdicts of the release run:

```
make signoff (1f046df):          SIGNOFF PASS kingpost_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
signoff run --release (1f046df): SIGNOFF PASS kingpost_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

## Hand-off views

`make handoff` writes every view of the layout that the last whole sign-off read into `build/handoff/`, with a
manifest (`MANIFEST.rst`) that gives each file's corner or mode and the commit that built it. `make handoff-check`
checks each view against the layout and the sign-off run, and `make handoff-check-bad` shows that each check fails on
a bad input. `make signoff` runs all three. `doc/integration.rst` tells chip integration how to use them and what
changed for the top level in releases 2.0 and 2.1.

| View | File | Checked by |
|---|---|---|
| GDS | `kingpost.gds` | the whole sign-off's `drc` and `lvs` |
| LEF | `kingpost.lef` | size, pins, layers and supply pins against the final DEF, and pins and die against release 1.1's map (`flow/pins_release_1.1.tsv`, `make pin-map`) |
| Liberty | `kingpost_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib`, functional mode | port arcs against the same session's port timing |
| Netlist | `kingpost.v`, with the antenna diodes | instances and diodes against the DEF |
| SPEF | `kingpost_CORNER.spef`, the sign-off's own extraction | read back with the SDC |
| SDC | `kingpost_func.sdc`, `kingpost_shift.sdc` | worst setup and hold in each mode and corner against the sign-off's |
| Power | `power.rst`: full load, partial load and idle at 140 MHz | formatted from `make power` |

## What is open

- **Busy-cycle droop** (`signoff/pending`, row `droop`). The worst 64-cycle window of a full-load slot draws 450 pC a
  cycle and the worst cycle 667 pC. Over about 2.40 nF (2,134 pF of decap, the rows' capacity with a tenth of every
  tile kept for ECOs, and the quiet nodes) that is 188 mV (15.6% of VDD) and 278 mV (23%), against our own 7%. Three
  attempts missed: decap to the rows' capacity, a tree of 1,077 cells in place of 1,623 (the tree's power sits in its
  wires and pins), and the router's power recovery (0.5%). MIM capacitors over the memories would add at most
  0.450 nF (`make mim-tile`, plan, Decoupling); reading the replica memories on alternate cycles would halve the
  memories' peak but changes the read path. The droop above 7% is not in the timing.
- **Memory power.** The timer weighs a memory's read and write energy by independent enables, so `make power` and the
  sign-off's `power` give the memories 1.74 mW at the bench's full load where `make charge`, edge by edge, gives
  8.5 mW. The standard-cell ratios do not change; by access counts the total partial ratio is about 37% and full load
  about 25.3 mW at the air rate, which are estimates. Glitches are counted nowhere.
- Eight mutants survive the locked bench. Two change only power and the clock-gating check catches them; three are
  proved harmless (`make formal`) and two rest on an argument. Mutant 32 (the long-slot compare) is now caught by the
  read path's own testbench (`make readpath`), which the sign-off's mutant run does not use.
- The read path's directed tests stand in a testbench of their own beside the locked one (`make readpath`, in
  `make ci`). Two are weaker than their names: the tap-file hazard shows only inside the block, and no port stall
  reaches the read pipeline, so the stall test fails only on broken copies that break something else too
  (`doc/verification.rst`).
- A spare flop cannot take the synchronized reset without breaking the reset tree's fanout or depth rule, since its
  leaves hold 7 or 8 clears (review R3-7).
- The ready outputs are one gate of the synchronized reset and a register each, at the pin, rather than a register
  alone: the interface fixes the internal reset to the second sampling edge, and a register that held the reset a
  cycle ahead would take the synchronizer's first stage. Timed with the registers' clear arcs, which the sign-off
  leaves out, `smp_tready` reads a negative slack at slow through a clear that cannot change the port
  (`doc/design_review.rst`, R2-12).
- The sign-off's equivalence passes, but 431 of its 17,465 compare points (lane products) rest on 20,000 random
  cycles rather than a proof (428 in release 2.0); the project's own proof in CI covers the placed netlist.
- An ECO configuration names the one spare flop that an ECO takes; an ECO that takes none or several needs its
  `[frozen]` list changed (`mk/eco.mk`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The implementation plan: processing, slot budget, memories and the two-cycle read, read path, clocks and the tree, ports, transitions, floorplan, power, decoupling, ECO margins |
| `doc/interface.rst` | Everything seen at the ports: packets, registers, arithmetic, reset, where requests meet |
| `doc/integration.rst` | Notes for chip integration: outline, pins, supply, clock, reset, scan, budgets, the hand-off views |
| `doc/design_review.rst` | The review findings, their fixes and the test or run that covers each, releases 2.0 and 2.1 included |
| `doc/verification.rst` | The testbench runs, the read path's assertions and proof, the surviving mutants and the project's own checks |
| `doc/eco.rst` | Release 1.2's saturation flag ECO, whose scripts stay as the metal-ECO flow |
| `runs/` | The table of runs (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | Which tool runs each step, with versions |

## Building and testing

The tools that the project needs are the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Verilator,
Yosys with SymbiYosys, KLayout, ngspice and the IHP SG13G2 kit (`$PDK_ROOT`). `build/` is the only folder that the
build writes.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, vectors, the sign-off function checks (lock, design, bench, coverage, mutants), the flow at 140 MHz through global placement with its checks (early sign-off, floorplan and pin map, spares, gated flops) and the equivalence proof, the own simulation and clock-gating checks, and the read path's directed tests with their broken copies |
| `make place` | Synthesis, floorplan and placement |
| `make gds` | The whole flow: routing, the ECO stage, the final views and the GDS |
| `make signoff` | Builds release 2.1 to GDS and runs its whole sign-off, own checks (the busy-cycle charge included) and hand-off views with their checks |
| `make path-classes` | Setup and hold by class of path at every corner and mode on the final layout (`PATHS_PERIOD=8.695` for the 115 MHz grade) |
| `make kit-view-setup` | The worst setup at slow with the kit's own cell views (revision 0.1.4), against the sign-off's; fails below 0 ns |
| `make charge` | The charge per cycle of one full-load slot in windows of 64 cycles and in the worst window's cycles, by group (about 20 minutes on 8 threads) |
| `make decap-check` | The final layout's decap against the flow's target, and the charge map beside it |
| `make readpath` | The read path's directed tests in their own testbench (also `readpath-bad`, the broken copies) |
| `make mim-tile` | Draws a MIM decoupling tile and runs the kit's DRC and LVS on it (a study for the plan) |
| `make handoff` | The hand-off views alone, from a layout that the last whole sign-off read |
| `make pin-map PIN_MAP_LEF=FILE` | Writes `flow/pins_release_1.1.tsv`, release 1.1's outline and pins, from that release's hand-off LEF |
| `make clock-slew` | The slew at every pin of the clock tree on the final layout, at each corner and mode |
| `make formal` | The property proofs: the read spacing of the sequencer and at each 512x64 macro on the whole block, and the readings behind surviving mutants (outside CI and `make signoff`) |
| `make eco-gds` | A metal-only ECO from patches in `eco/` (none now), on the spare cells |
| `make cases` | Regenerates the test vectors in `tests/cases/` from the model |

A release is `make signoff` from a clean checkout followed by `signoff run signoff/kingpost_140.toml --release`.
An ECO's configuration (`signoff/kingpost_eco.toml`) takes the spare flop that the ECO took by name, so its release
run adds `-D eco_flop=NAME` with the flop that `eco_spares.txt` lists, as `make eco-signoff` does.
CI runs `.ci/run`, which calls `make ci`.
