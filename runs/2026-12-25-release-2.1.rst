Release 2.1 at 140 MHz
======================

Release 2.1 keeps release 2.0's RTL, testbench, limits, outline and pins, and changes the layout: it is timed with
the kit's own cell views at the slow corner, its clock tree is rebuilt, and its decap is sized from the measured
busy-cycle charge and kept through the ECO stage (``runs/2026-12-25-release-2.1-trials.rst``). ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of commit 1f046df with an empty build folder, in 72 min 4 s,
and exited 0: the whole sign-off, every own check and every hand-off view check passed. ``signoff run
signoff/kingpost_140.toml --release`` then ran on the same clone and build folder (21 min 28 s, record 19 of 19)
and passed. The layout is trial Q's
(the same DEF checksum, c1806f531a0d2294); the GDS digest is fa48642714d6be9b.

``make charge`` came in after 1f046df and changes no input of the layout, so it ran from a clean clone of 32ae58a on
the release run's layout (``POWER_RESULTS`` set to that build's results), in 20 min 7 s, and passed with
``make charge-bad``.

Sign-off
--------

::

  make signoff:           SIGNOFF PASS kingpost_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff run --release:  SIGNOFF PASS kingpost_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================================  ============================  ============================================
Figure                                     Release 2.0                   Release 2.1
=========================================  ============================  ============================================
Setup, ``func``, slow / typ / fast (ns)    +0.150 / +0.977 / +1.341      +0.477 / +1.083 / +1.411, TNS 0
Setup at slow with the kit's views (ns)    -0.161                        +0.363 (``g_lane[4]`` operand to product)
The same layout at 8.695 ns, slow (ns)     +1.703                        +2.031 (``make path-classes``)
Hold, slow / typ / fast (ns)               +0.227 / +0.128 / +0.071      +0.202 / +0.113 / +0.046, worst at
                                                                         ``u_norm.replica_chip[30]`` into
                                                                         ``u_rep3.u_mem`` at fast
Setup, ``shift``, slow (ns)                +17.841                       +17.568
Clock arrival at the port registers (ns)   1.699 / 1.070 / 0.715         1.808 / 1.131 / 0.753 (slow / typ / fast)
Port skew at slow (ns)                     0.290                         0.157
Flop clock spread, slow / typ / fast (ns)  0.479 (slow)                  0.296 / 0.191 / 0.125 (``make clock-tree``)
Tree cells                                 1,623                         1,077
Worst clock-path slew, slow (ns)           0.139                         0.136 (limit 0.150)
Decap in the final DEF                     none (the ECO stage took it)  57,053 decap_8 and 6,084 decap_4, 2,134 pF
Cells, placed cells                        28,584; 41,946                28,584; 41,313
Utilization, floorplan / final             54.22% / 58.34%               54.22% / 58.27%
Global-route overflow, router violations   9 tracks, 0                   11 tracks, 0
DRC, LVS, antennas                         0, clean, 0                   0, clean, 0
Static drop, worst rail                    0.104%                        0.107% (1.28 mV)
Power at the air rate, full load (mW)      19.60                         19.75 (``make power``; memories counted by
                                                                         the timer, below)
Idle, partial total, partial cells         12.7%, 39.8%, 41.9%           12.5%, 39.7%, 41.7%
Gated flops                                99.10%                        99.10%
Coverage, mutants                          99.81/99.38%, 86.7/80.0%      the same (RTL and bench unchanged)
Hand-off Liberty, worst difference         2.83 ps                       3.03 / 1.97 / 1.29 ps
=========================================  ============================  ============================================

Busy-cycle charge
-----------------

On release 2.1's layout, one slot of the full-load run at 7.142 ns (``make charge``, typical corner):

::

  charge per cycle, pC    worst window     mean busy     mean idle   worst cycle     slot mean
  clock tree                     48.12         42.75         11.32         53.62         28.13
  clock gates                    10.78          9.30          3.49         12.58          6.73
  flops                         125.38        112.32         11.28        151.22         66.21
  lanes                          56.68         56.72          0.14         59.92         30.27
  memories                      170.40         98.37          0.63        337.09         52.41
  total                         450.37        348.26         34.39        667.32        202.61
  droop over 2.4 nF: worst window 188 mV, mean busy 145 mV, mean idle 14 mV, worst cycle 278 mV (our target 84 mV)
  window energies 18766.1878 nJ; the slicer's whole slot 18872.0421 nJ (-0.5609%) ... limit 1%
  CHARGE PASS

The worst window is a correlation phase of stage 2 (cell 1), and the worst cycle one in which the slot buffer and the
four replica memories read together. Against release 2.0's layout (448 pC, 346 pC, 664 pC) the rebuilt tree drew
0.3 pC more in the worst window and the lanes 1.4 pC more; the decap does not change the charge, only the droop.

By the plan's method the worst window droops by 188 mV (15.6% of VDD), the mean busy window by 145 mV (12.1%) and the
worst cycle by 278 mV (23%), over about 2.40 nF. Release 2.0's final layout held no decap cell, so by the same method
it had only the quiet nodes' 0.27 nF or so and no bound on its droop at all. The target of 7% stays open in
``signoff/pending`` (row ``droop``).

The timer weighs a memory's read and write energy by its enables' times at 1 as if they were independent, so the
power report gives the memories 1.74 mW at the bench's full load where ``make charge``, counting edge by edge, gives
8.5 mW. By the memories' access counts in the three power runs (A_MEN's time at 1 in each run's activity, 0.91
512x64 accesses a cycle at full load against 0.22 at partial load, none in the idle run), full load at the air rate
would be about 25.3 mW and the total partial-load ratio about 37%; the standard-cell ratios do not change. This is an
estimate: ``make power`` still reports the timer's figure, and the sign-off's ``power`` check uses the same timer.

Own checks
----------

Every own check passed and failed its bad inputs as expected (``make signoff-own``): gated flops, four-state and scan
shift on the final netlist, power ratios, clock tree at three corners, clock slew at three corners in both modes,
reset tree, utilization, clock gating, kit views (now failing below 0 ns; its bad input is a bar of 2 ns), decap
(2,134.3 pF against 2,150 pF; its bad input is the layout without decap cells), the port-net check and the hand-off
views (LEF, pin access, SDC, Liberty, netlist).

What failed or went unchecked
-----------------------------

- The droop target (above). The trials' three attempts and the MIM study are in the trials record and the plan.
- The memory power in ``make power`` and in sign-off's ``power`` is the timer's undercount; the corrected ratios above
  are an estimate.
- Glitches are not in any power or charge figure, since the gate-level runs have no delays.
- The block was not timed with a supply derate for the droop above 7%.
- Spare flops can take a reset only by breaking the reset tree's fanout or depth rule (review R3-7); no ECO was made.
- The sign-off's equivalence passes, but 431 of its 17,465 compare points (lane products) rest on 20,000 random
  cycles rather than a proof, as 428 did in release 2.0. The project's own proof (``make eq``, in CI) covers the
  placed netlist, not the final one.
