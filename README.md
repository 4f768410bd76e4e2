# Kingpost-PIC

Kingpost-PIC is the parallel-interference-cancellation channel tracker of a TD-SCDMA terminal modem, built as a flat
block in IHP SG13G2. For every slot of 864 chips it refines the 16-tap channel estimates of the serving cell and up
to three co-channel neighbours over one to three stages, with eight complex multiply-accumulate lanes and eight SRAM
macros, and it carries the detector's 128-bit soft-bit bus through two register stages.

![Routed layout](runs/routed.png)

This is **release 2.0**, a 140 MHz grade (7.142 ns) of the block with release 1.2's function (the SAT bit of the tap
header, now in the sources), in release 1.x's outline and pin map. The 512x64 memories are read over two cycles, the
ready outputs take the synchronized reset beside the reset tree, the port buffers stand at their pins, and the memory
clocks lead their registers (`doc/plan.rst`). A clean-checkout `make signoff` at commit 42533a9 built the block to
GDS and ran the whole sign-off of `signoff/kingpost_140.toml` (SIGNOFF PASS), the own checks and the hand-off views
with their checks, and `signoff run signoff/kingpost_140.toml --release` then passed (SIGNOFF PASS)
(`runs/2026-12-25-release-2.0.rst`). Every check passed, the hand-off Liberty check included (worst difference
from its timing session 2.83 ps at the slow corner, against 5 ps), which releases 1.1 and 1.2 missed.

Since every bar of the 140 MHz limits is at least as tight as at 115 MHz, the same layout also serves the 115 MHz
grade: timed at 8.695 ns, its setup slack at the slow corner is +1.703 ns. `signoff/kingpost.toml`, the 115 MHz
configuration of release 1.x, is retired on main; it stands in release 1.x's commits.

Earlier releases are rebuilt from their own commits: release 1.0 at aeffa8e, release 1.1 at 14dacf8 and release 1.2
(the saturation flag as a metal-only ECO on release 1.1) at 0e8d189. Those commits predate the testbench and vectors
that the 140 MHz grade locks, which are release 1.2's patched copy.

## Targets and results

Figures are from the release 2.0 run at 42533a9 (`runs/2026-12-25-release-2.0.rst`): the whole sign-off run, the
bench runs inside it, and `make signoff-own` for the targets that the command does not measure. `runs/signoff.csv`
holds the recorded sign-off figures.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Clock, functional mode | 7.142 ns (140 MHz) | setup WNS +0.150 ns slow, +0.977 typical, +1.341 fast; TNS 0 | whole sign-off, `slack` |
| The same layout at 115 MHz | 8.695 ns | setup WNS +1.703 ns slow | `make path-classes PATHS_PERIOD=8.695` |
| Hold, every corner, 5% OCV | >= 0 (0.04 ns kept for integration) | +0.227 ns slow, +0.128 typical, +0.071 fast | whole sign-off, `slack`, `goals` |
| 512x64 read, two cycles | 14.284 ns | +7.277 ns of setup slack at slow | `make path-classes` |
| Scan shift mode | 40 ns (25 MHz) | setup +17.84 ns, hold as in functional mode | whole sign-off, `slack` |
| Full scan | every flop on a chain | 5,094 stages on 8 chains of 634 to 638, shifted with 0 wrong bits | `make signoff-own` (scan shift) |
| Port budgets and skew at port registers | as locked | pass; port skew 0.290 ns at slow in functional mode (limit 0.5 ns) ns | whole sign-off, `sdc`, `clocks` |
| Slot time, full load | <= 77,600 cycles | 62,199 cycles | bench `workload`, `FIGURE slot_cycles` |
| Cells | about 31,000 (the specification's estimate) | 28,584 (27,111 without buffers and ties) after synthesis; the limits allow up to 1.5 x 62,000 | whole sign-off, `size` |
| Static IR drop, each rail | <= 3% | 0.104% (1.25 mV), VSS; VDD 0.072% | whole sign-off, `ir` |
| Idle standard-cell power | <= 15% of full load | 12.7% | `make signoff-own` (power) |
| Partial load, total / standard cells | <= 45% of full load | 39.8% / 41.9% | `make signoff-own` (power) |
| Flops behind clock gates | >= 90% | 5,048 of 5,094 flops (99.10%); 44 of the 4,836 outside the through bus run free | `make flops` |
| Starting utilization, outline | 54%, 1.4:1, release 1.1's outline and pins | 54.22% at the floorplan in release 1.1's outline (core 2007.84 x 1432.62 um, 1.40:1; die 2023.20 x 1447.74 um); 58.34% at the end; every pin equal to release 1.1's map | `make utilization`, floorplan and hand-off LEF checks, `goals` |
| Clock-path slew | <= 0.15 ns | 0.139 ns at slow (worst tree pin; registers 0.114), 0.092 typical, 0.069 fast | `make clock-slew` |
| Routing layers | Metal1 to TopMetal1 | 0 um on TopMetal2 | whole sign-off, `routing` |
| DRC, LVS, antennas | none | 0 DRC markers, LVS clean, 0 antenna faults | whole sign-off, `drc`, `lvs`, `antenna` |
| Coverage | >= 90% lines and branches | 99.81% lines, 99.38% branches | whole sign-off, `coverage` |
| Mutants | 85% all, 70% control | 86.7% all, 80.0% control | whole sign-off, `mutants` |

The power figures are at the typical corner on the final netlist and its extraction, on the bench's activity at
140 MHz. The locked bench plays a slot every 77,622 cycles, the air rate at 115 MHz; a slot at 140 MHz lasts 94,511
cycles, so full and partial load take the idle run's power for the other 17.9% of each slot
(`scripts/power_ratios.py`). The through bus is left out of every figure. The drop is measured with the top level's
TopMetal2 straps every 150 um for each net.

Sign-off verdicts of the release run:

```
make signoff (42533a9):          SIGNOFF PASS kingpost_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
signoff run --release (42533a9): SIGNOFF PASS kingpost_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

## Hand-off views

`make handoff` writes every view of the layout that the last whole sign-off read into `build/handoff/`, with a
manifest (`MANIFEST.rst`) that gives each file's corner or mode and the commit that built it. `make handoff-check`
checks each view against the layout and the sign-off run, and `make handoff-check-bad` shows that each check fails on
a bad input. `make signoff` runs all three. `doc/integration.rst` tells chip integration how to use them and what
changed for the top level in release 2.0.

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

- With the kit's own standard-cell views (revision 0.1.4), which are slower than the flow's 0.1.3 that the sign-off,
  the own checks and the views read, the worst setup at the slow corner is -0.161 ns, on a lane-to-normalizer path
  (`make kit-view-setup`). The block is signed off on 0.1.3; a top level timed with 0.1.4 sees that path miss.
- A busy cycle at 140 MHz draws about 250 pC, so the decap (about 1.2 nF, sized for release 1.x's slot average) and
  the block's own capacitance hold its droop to about 12.7% of VDD, against our own target of 7% (the plan,
  Decoupling). The specification bounds only the static drop, which is 0.104%. Dynamic droop is not simulated.
- Eight mutants survive the bench. Two change only power and the clock-gating check catches them; three are proved
  harmless (`make formal`) and two rest on an argument. Mutant 32 (the long-slot compare) changes the ports for a
  slot of exactly 1,728 samples, which no bench run plays (`doc/verification.rst`).
- The bench is locked for this release, so tests that the two-cycle read's review and trace asked for are not in it:
  a slot buffer released to the writer at its last read, a tap-file load just after the previous cell's last item
  (a hazard that the bench could not see, fixed in the sequencer and counted by a scratch check), a stall between a
  read and its capture, and the 1,728-sample slot. The RTL assertions cover the read path in every run.
- The read-spacing proof covers the sequencer alone; on the whole block, at all six memories, it was undecided after
  900 s, and the writes of the other units rest on the RTL assertions.
- The ready outputs are one gate of the synchronized reset and a register each, at the pin, rather than a register
  alone: the interface fixes the internal reset to the second sampling edge, and a register that held the reset a
  cycle ahead would take the synchronizer's first stage. Timed with the registers' clear arcs, which the sign-off
  leaves out, `smp_tready` reads -0.465 ns at slow through a clear that cannot change the port
  (`doc/design_review.rst`, R2-12).
- An ECO configuration names the one spare flop that an ECO takes; an ECO that takes none or several needs its
  `[frozen]` list changed (`mk/eco.mk`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The implementation plan: processing, slot budget, memories and the two-cycle read, read path, clocks and the tree, ports, transitions, floorplan, power, decoupling, ECO margins |
| `doc/interface.rst` | Everything seen at the ports: packets, registers, arithmetic, reset, where requests meet |
| `doc/integration.rst` | Notes for chip integration: outline, pins, supply, clock, reset, scan, budgets, the hand-off views |
| `doc/design_review.rst` | The review findings, their fixes and the test or run that covers each, release 2.0's included |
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
| `make ci` | The test command: model tests, vectors, the sign-off function checks (lock, design, bench, coverage, mutants), the flow at 140 MHz through global placement with its checks (early sign-off, floorplan and pin map, spares, gated flops) and the equivalence proof, and the own simulation and clock-gating checks |
| `make place` | Synthesis, floorplan and placement |
| `make gds` | The whole flow: routing, the ECO stage, the final views and the GDS |
| `make signoff` | Builds release 2.0 to GDS and runs its whole sign-off, own checks and hand-off views with their checks |
| `make path-classes` | Setup and hold by class of path at every corner and mode on the final layout (`PATHS_PERIOD=8.695` for the 115 MHz grade) |
| `make kit-view-setup` | The worst setup at slow with the kit's own cell views (revision 0.1.4), against the sign-off's |
| `make handoff` | The hand-off views alone, from a layout that the last whole sign-off read |
| `make pin-map PIN_MAP_LEF=FILE` | Writes `flow/pins_release_1.1.tsv`, release 1.1's outline and pins, from that release's hand-off LEF |
| `make clock-slew` | The slew at every pin of the clock tree on the final layout, at each corner and mode |
| `make formal` | The property proofs: the sequencer's read spacing and the readings behind surviving mutants (about 4 minutes, outside CI and `make signoff`) |
| `make eco-gds` | A metal-only ECO from patches in `eco/` (none now), on the spare cells |
| `make cases` | Regenerates the test vectors in `tests/cases/` from the model |

A release is `make signoff` from a clean checkout followed by `signoff run signoff/kingpost_140.toml --release`.
An ECO's configuration (`signoff/kingpost_eco.toml`) takes the spare flop that the ECO took by name, so its release
run adds `-D eco_flop=NAME` with the flop that `eco_spares.txt` lists, as `make eco-signoff` does.
CI runs `.ci/run`, which calls `make ci`.
