# Kingpost-PIC

Kingpost-PIC is the parallel-interference-cancellation channel tracker of a TD-SCDMA terminal modem, built as a flat
block in IHP SG13G2. For every slot of 864 chips it refines the 16-tap channel estimates of the serving cell and up
to three co-channel neighbours over one to three stages, with eight complex multiply-accumulate lanes and eight SRAM
macros, and it carries the detector's 128-bit soft-bit bus through two register stages.

![Routed layout](runs/routed.png)

This is **release 2.3**, the 140 MHz grade (7.142 ns) of the block with release 2.0's RTL, testbench, outline and pins.
It adds the sign-off of crosstalk delay and noise, electromigration and the supply drop at the corners that use it
to release 2.2's power and supply noise (`doc/plan.rst`, Crosstalk, Electromigration, Decoupling). **It is not signed
off in full.** One `make signoff` from a clean clone of commit 8ab1992 built the block to GDS and ran both grades'
whole sign-off, `signoff/kingpost_140.toml` and `signoff/kingpost.toml` (115 MHz), each with SIGNOFF PASS, and every
own and hand-off check; `signoff run signoff/kingpost_140.toml --release` then passed at the same commit. Two own
checks miss their bars and stand in `signoff/pending` (the droop timing, alone and with the crosstalk bound), and one
bad-input test, `noise-bad`, did not fail where it must, so the run's verdict over its own steps was a failure and
make exited 2 after 3 h 57 min (`runs/2026-12-26-release-2.3.rst`). That test is mended on the main branch (f7abf65) and
passed in the whole run at e893204 below.

The main branch after the release holds the flow of trial d5 (1366017, `doc/plan.rst`, Droop in the timing) and a
new own check, `make reset-clear`, which times the paths from the reset synchronizer through the registers' clear
pins to the output ports; the sign-off times without those arcs. One `make signoff` from a clean clone of e893204
ran everything on that flow's layout (`runs/2026-12-26-reset-clear.rst`). Both grades' whole sign-off passed
(SIGNOFF PASS, 29 and 29 checks) and `--release` passed (30), with setup +0.598 ns at slow (+2.151 ns at 115 MHz) and
hold +0.091 ns at fast. Of the 29 own steps 23 passed, 2 stand open in `signoff/pending` (the droop with the
crosstalk bound and the reset clear paths, below) and 4 failed without a pending row, so make exited 2 after 2 h
19 min: `drop` (40.22 mV at fast against the 36 mV share), `port-buffers-check` (a through-bus port buffer 76.1 um
from its pin, over 75 um), and `crosstalk-bad` and `em-bad`, whose bad inputs passed the check on this layout where
they must fail; those two are mended (3a585d7, 480eadb) and passed run alone on that run's build. The droop timing
alone passes on this layout (+0.102 ns). Release 2.3 stays the release, and the table below gives its figures.

Earlier releases are rebuilt from their own commits: release 1.0 at aeffa8e, release 1.1 at 14dacf8, release 1.2
(the saturation flag as a metal-only ECO on release 1.1) at 0e8d189, release 2.0 at 42533a9, release 2.1 at 1f046df
and release 2.2 at ebd8dbe and d6d5afd.

## Targets and results

Figures are from the release run at 8ab1992 (`runs/2026-12-26-release-2.3.rst`): both grades' whole sign-off, the
bench runs inside them, and the own checks of the same `make signoff`. `runs/signoff.csv` holds the recorded sign-off
figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, functional mode (specification, 140 MHz grade) | 7.142 ns | setup WNS +0.372 ns slow, +1.039 typical, +1.395 fast; TNS 0 | whole sign-off, `slack` |
| The same, with the kit's cell views (0.1.4) | >= 0 | +0.279 ns at slow (sign-off reads the platform's 0.1.3) | `make kit-view-setup` |
| The specification's 115 MHz grade, same layout | 8.695 ns, the 115 MHz limits | SIGNOFF PASS; setup WNS +1.925 ns slow, +2.592 typical, +2.948 fast | whole sign-off of `signoff/kingpost.toml` |
| Hold, every corner, 5% OCV | >= 0 (0.04 ns kept for integration) | +0.266 ns slow, +0.164 typical, +0.093 fast | whole sign-off, `slack`, `goals` |
| Crosstalk delay (our own target) | setup >= 0 at slow with every coupling at factor 2 on the late side and 0 on the early side; hold >= 0.04 ns at fast the other way | setup +0.076 ns, hold +0.042 ns at 140 MHz; setup +1.629 ns at 115 MHz; shift +16.889 ns | `make crosstalk` |
| Crosstalk noise (our own target) | no simulated peak at a receiver's DC margin | pass at fast, fast with 1.12 capacitance and slow; worst 518 mV against 580 mV at a register's data pin | `make noise` |
| Droop timing (our own target) | setup >= 0 at slow with each instance derated for its drop and the top level's 48 mV; hold >= 0.04 ns | **misses**: setup -0.090 ns at slow on a 256x32 read, -0.082 ns on the `smp_tvalid` input; hold +0.083 ns passes | `make droop-timing` |
| Droop and crosstalk together (our own target) | the same | **misses**: setup -0.440 ns on a lane's multiplier; hold +0.067 ns passes | `make droop-crosstalk` |
| Reset clear paths to the outputs (our own target) | every output's path from the synchronizer through a register's clear within its budget, every corner and mode, also with the crosstalk bound | **misses** at 140 MHz and slow on the through bus: `soft_out_data` -0.256 ns, `soft_out_valid` -0.133 ns, -0.667 and -0.520 ns with the bound (release 2.3's layout rebuilt; -0.949 and -0.572 ns, -1.501 and -1.000 ns on the main branch's at e893204); the tap stream +0.741 ns, 115 MHz and `shift` pass | `make reset-clear` |
| Scan shift mode | 40 ns (25 MHz) | setup +16.96 ns, hold as in functional mode | whole sign-off, `slack` |
| Full scan | every flop on a chain | 5,094 stages on 8 chains, shifted with 0 wrong bits | `make signoff-own` (scan shift) |
| Port budgets and skew at port registers | as locked | pass; port skew 0.141 ns at slow (limit 0.5 ns) | whole sign-off, `sdc`, `clocks` |
| Slot time, full load | <= 77,600 cycles | 62,199 cycles | bench `workload`, `FIGURE slot_cycles` |
| Cells | about 31,000 (the specification's estimate) | 28,584 (27,111 without buffers and ties) after synthesis | whole sign-off, `size` |
| Static IR drop, each rail | <= 3% | 0.056% (0.67 mV) | whole sign-off, `ir` |
| Idle standard-cell power | <= 15% of full load | 12.4% (11.5% with glitches) | `make power` |
| Partial load, total / standard cells | <= 45% of full load | 36.8% / 41.7% (37.4% / 41.6% with glitches) | `make power` |
| Flops behind clock gates | >= 90% | 5,048 of 5,094 flops (99.10%) | `make flops` |
| Full-load power at the air rate (own figure) | none | 29.83 mW with glitches, 26.18 mW at zero delay, memories' accesses counted | `make power` |
| Dynamic drop at the corner that uses it (our own target) | <= 3% of VDD (36 mV) across the worst instance, ideal feed points | fast (-40 C, for hold) 34.43 mV, slow (125 C, for setup) 18.54 mV, typical 15.93 mV | `make drop` |
| Electromigration (our own target) | the technology LEF's average current limits | pass: grid 18.70% at worst (a Metal1 rail), supply straps 0.44 mA of 60 mA; signal and clock nets 7.40% at worst | `make em` |
| Top level's share (requirement handed off) | <= 4% of VDD (48 mV) at the feed points | the impedance table of release 2.2 (`doc/integration.rst`) | `make drop` |
| Decap | the rows' capacity with a tenth of each tile kept | 2,127.2 pF (target 2,150 pF), placed by the charge map | `make decap-check` |
| Starting utilization, outline | 54%, 1.4:1, release 1.1's outline and pins | 54.22% at the floorplan, 59.06% at the end; every pin equal to release 1.1's map | `make utilization`, floorplan and hand-off LEF checks, `goals` |
| Flop clock spread (own figure) | <= 0.5 ns | 0.260 ns at slow, 0.158 typical, 0.103 fast; 1,202 tree buffers | `make clock-tree` |
| Clock-path slew (our own target) | <= 0.15 ns | 0.142 ns at slow (worst tree pin) | `make clock-slew` |
| Clock tree routing rule (our own target) | every net above the leaves at twice the least spacing | 970 nets | `make clock-rule` |
| Routing layers | Metal1 to TopMetal1 | 0 um on TopMetal2 | whole sign-off, `routing` |
| DRC, LVS, antennas | none | 0 DRC markers, LVS clean, 0 antenna faults | whole sign-off, `drc`, `lvs`, `antenna` |
| Coverage | >= 90% lines and branches | 99.81% lines, 99.38% branches | whole sign-off, `coverage` |
| Mutants | 85% all, 70% control | 86.7% all, 80.0% control | whole sign-off, `mutants` |

The power figures are at the typical corner on the final netlist and its extraction, on the bench's activity at
140 MHz, with every memory access counted at its clock edge and the standard cells raised by the glitch share that a
timed run of the final layout measures (`doc/plan.rst`, Memory accesses and Glitches). The locked bench plays a slot
every 77,622 cycles, the air rate at 115 MHz; a slot at 140 MHz lasts 94,511 cycles, so full and partial load take
the idle run's power for the other 17.9% of each slot. The through bus is left out of every power figure and counted
in the charge. The static and dynamic drops are measured with the top level's TopMetal2 straps every 150 um for each
net as ideal feed points.

![Dynamic drop](runs/drop_map.png)

The dynamic drop across the worst instance of each 150 um tile at the typical corner, with ideal feed points and the
glitches counted, in the worst window's mean cycle, the cycle before the worst and the worst cycle (left to right).

Sign-off verdicts of the release run:

```
make signoff, 140 MHz (8ab1992):  SIGNOFF PASS kingpost_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
make signoff, 115 MHz (8ab1992):  SIGNOFF PASS kingpost: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
signoff run --release (8ab1992):  SIGNOFF PASS kingpost_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
own steps (8ab1992):              OWN STEPS FAIL: noise-bad failed with no pending row;
                                  droop-timing and droop-crosstalk OPEN; the other 24 steps passed
```

And of the main branch's whole run at e893204 (`runs/2026-12-26-reset-clear.rst`):

```
make signoff, 140 MHz (e893204):  SIGNOFF PASS kingpost_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
make signoff, 115 MHz (e893204):  SIGNOFF PASS kingpost: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
signoff run --release (e893204):  SIGNOFF PASS kingpost_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
own steps (e893204):              OWN STEPS FAIL: drop, em-bad, port-buffers-check and crosstalk-bad failed with no
                                  pending row; droop-crosstalk and reset-clear OPEN; the other 23 steps passed
```

## Hand-off views

`make handoff` writes every view of the layout that the last whole sign-off read into `build/handoff/`, with a
manifest (`MANIFEST.rst`) that gives each file's corner or mode and the commit that built it. `make handoff-check`
checks each view against the layout and the sign-off run, and `make handoff-check-bad` shows that each check fails on
a bad input. `make signoff` runs all three. `doc/integration.rst` tells chip integration how to use them and what
changed for the top level in releases 2.0 to 2.3.

| View | File | Checked by |
|---|---|---|
| GDS | `kingpost.gds` | the whole sign-off's `drc` and `lvs` |
| LEF | `kingpost.lef` | size, pins, layers and supply pins against the final DEF, and pins and die against release 1.1's map (`flow/pins_release_1.1.tsv`, `make pin-map`) |
| Liberty | `kingpost_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib`, functional mode | port arcs against the same session's port timing |
| Netlist | `kingpost.v`, with the antenna diodes | instances and diodes against the DEF |
| SPEF | `kingpost_CORNER.spef`, the sign-off's own extraction | read back with the SDC |
| SDC | `kingpost_func.sdc`, `kingpost_shift.sdc` | worst setup and hold in each mode and corner against the sign-off's |
| Power | `power.rst`: full load, partial load and idle at 140 MHz, memories counted, with and without glitches | formatted from `make power` |
| Current profile | `kingpost_current.csv`: the worst cycle's current at each feed point every 25 ps | written by `make drop-profile` |

## What is open

- **Reset clear paths of the through bus.** `soft_out_valid` and `soft_out_data` are second-stage registers that the
  reset tree clears, and their fall when the reset asserts runs from the synchronizer's clock through the tree and
  the register's clear to the pin, about 2 ns more than their clock-to-output. At 140 MHz and slow they miss the
  3.9 ns budget: -0.256 ns on release 2.3's layout (-0.667 ns with the crosstalk bound) and -0.949 ns on the main
  branch's (-1.501 ns); at 115 MHz and in `shift` they meet it. It stands in `signoff/pending`, and the integration
  notes give the top level the arrivals. The fix at its cause, the outputs gated by the synchronized reset as the
  ready outputs are and the stage cleared on the clock, was built in trials r7 to r14
  (`runs/2026-12-26-reset-clear.rst`, `runs/2026-12-26-reset-clear-trial-r13.patch`): the locked bench passes, the
  gated outputs meet their budget by +0.69 ns or more at slow (r9) and the sign-off's timing groups pass (r13), but
  the ECO's hold pass leaves memory inputs at +0.005 ns at the crosstalk bound against the 0.04 ns bar, so it is not
  on the main branch and has had no whole run.
- **The main branch's flow in its first whole run** (e893204, the flow of trial d5): both grades' sign-off pass, but
  the drop at fast is 40.22 mV against the 36 mV share (release 2.3: 34.43 mV; worst at `rebuffer29811`,
  606.5, 342.1 um), and `hold34017`, a buffer on `soft_out_data[94]`, stands 76.1 um from its pin, over the 75 um
  rule. Neither is traced, and a release from this flow needs both mended. Crosstalk delay passes (setup +0.350 ns,
  hold +0.0402 ns), noise passes (worst 511 mV against 580 mV), the droop alone passes (+0.102 ns) and with the
  crosstalk bound misses by 0.189 ns.
- **Droop timing.** With each instance derated for its own drop and the top level's 48 mV on the launch side, the
  capture clock given only its own least drop, and reconvergence credit for the OCV factors alone, setup misses at
  slow: -0.090 ns on the 256x32 read `u_taps.u_mem/A_DOUT[20]` into `u_tap_out.fifo_data[2][20]` (0.105 ns of OCV
  credit, -0.194 ns with none) and -0.082 ns on the `smp_tvalid` input. With the crosstalk bound as well it misses by
  0.440 ns on a lane's multiplier (`g_lane[4]`, `op_a[13]` to `prod_q[17]`). Four flow changes were tried
  (`doc/plan.rst`, Droop in the timing); the best, trial d5, reaches -0.030 ns alone and -0.331 ns with the
  crosstalk bound, and is the main branch's flow after the release; its first whole run (e893204), with its own
  drops, passes the droop alone at +0.102 ns and misses by 0.189 ns with the crosstalk bound. Left: the memories' own supply curve (the
  simulated 256x32 read did not agree with its Liberty, `make sram-supply`), how far the top level's droop changes
  between two edges, and a flow that derates the launch clock.
- **`noise-bad` in the release run.** Its folded case chose a data net of a hold buffer, which held the injected
  coupling under its margin, so the bad input passed and the step failed (review L-3, L-4 and the record). The case
  now takes the register data net with the slowest driver edge (f7abf65) and fails as it must on the release build
  and in the whole run at e893204.
- **The noise ECO's table** names nets of one layout and is written from a noise run of that layout
  (`make noise-eco-list`); any change before the ECO needs a new table. The flow does not choose the victims itself.
- **Extraction of coupling.** The sign-off's extraction folds 489,574 small couplings into ground, which the checks
  take back at 0.1 fF; the router's own extraction keeps every coupling and reads the crosstalk bound worse (release
  2.2: setup -0.054 ns, hold -0.120 ns). The memories' fast views are at -55 C against the cells' -40 C (review R5-4).
- **Costs of the grid's long stacks.** Global-route overflow rose from 30 to 434 tracks (detailed routing stays
  clean), the decap from 2,133.8 to 2,127.2 pF and the clock tree from 1,077 to 1,202 buffers; not traced further.
- `make drop-confirm` (the whole deck behind the top level's impedance) was not run on this layout; the impedance
  table of release 2.2 stands for it.
- **Supply impedance at the top level.** The top level must keep its 48 mV: up to 4.6 ohm and 2.3 nH at each feed
  point with no chip decap beside the block, or 80.6 ohm with 11.5 nF (`doc/integration.rst`, Release 2.2), with the
  chip's decap placed ideally at the feed points in the model, so those figures are optimistic.
- **Glitch share.** Measured on two correlation windows of the layout; convolution windows were not measured, the
  busy share is applied to a slot's waiting cycles too, and the simulator charges every pulse as a full swing.
- **Sign-off's own power figure** is the timer's at zero delay, with the memories'
  reads and writes undercounted; the project's figures count them.
- Eight mutants survive the locked bench. Two change only power and the clock-gating check catches them; three are
  proved harmless (`make formal`) and two rest on an argument. Mutant 32 (the long-slot compare) is caught by the read
  path's own testbench (`make readpath`), which the sign-off's mutant run does not use.
- A spare flop cannot take the synchronized reset without breaking the reset tree's fanout or depth rule, since its
  leaves hold 7 or 8 clears (review R3-7).
- The ready outputs are one gate of the synchronized reset and a register each, at the pin, rather than a register
  alone: the interface fixes the internal reset to the second sampling edge, and a register that held the reset a
  cycle ahead would take the synchronizer's first stage. Timed with the registers' clear arcs, which the sign-off
  leaves out, `smp_tready` reads a negative slack at slow through a clear that cannot change the port
  (`doc/design_review.rst`, R2-12).
- The sign-off's equivalence passes, but 431 of its 17,465 compare points (lane products) rest on 20,000 random
  cycles rather than a proof; the project's own proof in CI covers the placed netlist.
- An ECO configuration names the one spare flop that an ECO takes; an ECO that takes none or several needs its
  `[frozen]` list changed (`mk/eco.mk`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The implementation plan: processing, slot budget, memories and the two-cycle read, read path, clocks and the tree, ports, transitions, floorplan, power, decoupling, ECO margins |
| `doc/interface.rst` | Everything seen at the ports: packets, registers, arithmetic, reset, where requests meet |
| `doc/integration.rst` | Notes for chip integration: outline, pins, supply, clock, reset, scan, budgets, the hand-off views |
| `doc/design_review.rst` | The review findings, their fixes and the test or run that covers each, releases 2.0 to 2.3 included |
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
| `make signoff` | Builds the block to GDS and runs the whole sign-off of both grades (140 and 115 MHz), the own checks (charge, glitches, power, the drop at three corners, electromigration, droop timing, crosstalk delay and noise, the reset-clear timing, the clock rule among them) and the hand-off views with their checks |
| `make path-classes` | Setup and hold by class of path at every corner and mode on the final layout (`PATHS_PERIOD=8.695` for the 115 MHz grade) |
| `make kit-view-setup` | The worst setup at slow with the kit's own cell views (revision 0.1.4), against the sign-off's; fails below 0 ns |
| `make charge` | The charge per cycle of one full-load slot in windows of 64 cycles and in the worst window's cycles, by group (about 20 minutes on 8 threads) |
| `make power` | Power at the three load points with every memory access counted, and the ratios (`POWER_GLITCH=FILE` adds the glitch shares) |
| `make glitch` | Timed and zero-delay runs of the worst and a busy window, and the glitch share by group (about 20 minutes) |
| `make drop` | The dynamic drop on the block's own grid in ngspice at the slow, typical and fast corners, the tile map and the top level's impedance table (`drop-profile` writes the current profile) |
| `make derate`, `make droop-timing` | Cell delay against supply on the kit's models, and setup and hold with every instance derated for its drop in each simulated cycle (`droop-crosstalk` adds the crosstalk bound) |
| `make crosstalk` | Setup and hold with the coupling capacitance at Miller factor 2 on the late side and 0 on the early side, in both grades and in shift mode (`crosstalk-bad`) |
| `make noise` | The peak coupled noise of every signal and clock net against its receivers' noise margins at fast and slow, with the nets near a margin simulated in ngspice (`noise-bad`) |
| `make noise-eco-list` | Writes the ECO's table of noise victims (`flow/noise_nets.tsv`) from this build's noise runs; a new table changes the layout |
| `make reset-clear` | Every path from the reset synchronizer through a register's clear or preset pin to an output port, with the clear arcs on, against the port's budget at every corner and mode and with the crosstalk bound; the ready outputs judged by their gates (`reset-clear-bad`) |
| `make em` | Average current density of every grid branch, memory supply pin, signal wire and via against the technology LEF's limits (`em-bad`) |
| `make clock-rule` | Every clock net above the leaves carries the tree's routing rule at twice the least spacing (`clock-rule-bad`) |
| `make sram-supply` | The 256x32 macro's clock-to-output against supply at slow in ngspice, trusted only within -15% to +5% of its Liberty (outside `make signoff`) |
| `make decap-check` | The final layout's decap against the flow's target, and the charge map beside it |
| `make readpath` | The read path's directed tests in their own testbench (also `readpath-bad`, the broken copies) |
| `make mim-tile` | Draws a MIM decoupling tile and runs the kit's DRC and LVS on it (a study for the plan) |
| `make handoff` | The hand-off views alone, from a layout that the last whole sign-off read |
| `make pin-map PIN_MAP_LEF=FILE` | Writes `flow/pins_release_1.1.tsv`, release 1.1's outline and pins, from that release's hand-off LEF |
| `make clock-slew` | The slew at every pin of the clock tree on the final layout, at each corner and mode |
| `make formal` | The property proofs: the read spacing of the sequencer and at each 512x64 macro, the read pipeline against port stalls, and the readings behind surviving mutants (outside CI and `make signoff`) |
| `make eco-gds` | A metal-only ECO from patches in `eco/` (none now), on the spare cells |
| `make cases` | Regenerates the test vectors in `tests/cases/` from the model |

A release is `make signoff` from a clean checkout followed by `signoff run signoff/kingpost_140.toml --release`.
`make signoff` records each of its own steps, and fails unless every step passed or stands in `signoff/pending`
(`scripts/own_gate.py`, shown failing by `make own-gate-bad`); the sign-off command's own verdict is never gated.
An ECO's configuration (`signoff/kingpost_eco.toml`) takes the spare flop that the ECO took by name, so its release
run adds `-D eco_flop=NAME` with the flop that `eco_spares.txt` lists, as `make eco-signoff` does.
CI runs `.ci/run`, which calls `make ci`.
