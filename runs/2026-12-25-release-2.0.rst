Release 2.0 at 140 MHz
======================

Release 2.0 is the 140 MHz grade (7.142 ns) of the block with release 1.2's function, in release 1.x's outline and
pins. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of commit 42533a9 with an empty build
folder, in 59 min 22 s, and exited 0: the whole sign-off, every own check and every hand-off view check passed.
``signoff run signoff/kingpost_140.toml --release`` then ran on the same clone and build folder (18 min 51 s) and
passed.

An earlier clean run at commit b3f2cdd built the same layout (DEF checksum c51552bfcc86a0d0, GDS digest
96509f66f4c05649, both equal to this run's) and passed the whole sign-off. Its own checks stopped on the clock-tree
check, whose skew bound took flops and memories together, although the plan's memory clocks lead their registers on
purpose; and the hand-off SDC writer stopped on the new count of the read exception's pins. Both were fixed in
42533a9 (the check now bounds the flops' skew and each memory clock's lead), and this run was made from there.

Sign-off
--------

::

  make signoff:           SIGNOFF PASS kingpost_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff run --release:  SIGNOFF PASS kingpost_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================================  ===============================================================
Figure                                     Release 2.0
=========================================  ===============================================================
Setup, ``func``, slow / typ / fast         +0.150 / +0.977 / +1.341 ns, TNS 0
Worst setup path, slow                     ``g_lane[5].u_lane.prod_first`` to ``sum_q[27]`` (lane accumulator)
Hold, slow / typ / fast                    +0.227 / +0.128 / +0.071 ns, worst at ``dec_tdata[2]`` to the parser
Setup, ``shift``, slow                     +17.841 ns
``smp_tready``, output setup at slow       +0.929 ns, from the reset synchronizer
Recovery at slow, removal at fast          +4.593 ns, +0.565 ns
Clock arrival at the port registers        1.699 / 1.070 / 0.715 ns (slow / typ / fast); port skew 0.290 ns at slow
Clock slew at registers, typical           74.7 ps (limit 150)
Cells                                      28,584 synthesized; 27,111 without buffers and ties (limit 93,000)
Placed cells, cell area, utilization       41,946; 678,546 um2; 58.34% at the end
Wire length                                2,562,281 um, none on TopMetal2; 0 router violations
DRC, LVS, antennas                         0 markers of 862 rules; LVS clean (119,682 instances); 0 antenna faults
Static drop                                VDD 0.072%, VSS 0.104% (1.25 mV) of 3%
Power (sign-off, workload at 140 MHz)      23.0 mW, of which the memories 1.26 mW
Coverage, mutants                          99.81% lines, 99.38% branches; 86.7% all, 80.0% control
Slot time, full load                       62,199 cycles (limit 77,600)
=========================================  ===============================================================

Paths by class
--------------

``make path-classes`` on this layout and the sign-off's extraction (slow, ``func``): the 512x64 reads keep +7.277 ns of
setup slack over their two cycles (+10.383 ns timed at 8.695 ns) and +5.312 ns of hold; the worst endpoint of any
class is +0.150 ns. The same layout timed at 8.695 ns (``PATHS_PERIOD=8.695``) has a worst setup slack at slow of
+1.703 ns, which is the 115 MHz grade's figure.

=====================  ========================  ======================
Slow, ``func``         Release 1.2 at 7.142 ns   Release 2.0
=====================  ========================  ======================
Setup WNS              -0.457 ns (418 ends)      +0.150 ns (0 ends)
TNS                    -100.614 ns               0
512x64 read            -0.457 ns                 +7.277 ns (two cycles)
Hold WNS (fast)        +0.093 ns                 +0.071 ns
=====================  ========================  ======================

Own checks
----------

=====================================  ===================================================================
Check                                  Result
=====================================  ===================================================================
Gated flops (synthesized netlist)      5,048 of 5,094 gated (99.10%); 44 free of 4,836 outside the through bus
Scan chains and shift                  5,094 stages on 8 chains (634 to 638), 0 wrong bits; both bad netlists fail
Four-state reset                       pass; the bad copy fails
Power, typical, 140 MHz at air rate    full 19.60 mW (cells 18.17), partial 7.81, idle 2.31; idle 12.7%,
                                       partial 39.8% total and 41.9% cells; the bench's own full load 23.36 mW
Clock tree                             flop skew 0.479 / 0.303 / 0.198 ns (bound 0.5); memory leads 0.157 to
                                       0.702 ns at slow (bound 0 to 1 ns); the detoured memory clock fails
Clock slew                             worst tree pin 0.139 / 0.092 / 0.069 ns (limit 0.15), registers 0.114 at
                                       slow
Reset tree                             5 levels, one depth for every clear, ready branch apart; insertion 1.125
                                       to 1.326 ns at slow; recovery and removal pass
Utilization and outline                54.22% at the floorplan, 58.34% at the end, core 1.4015:1, release 1.1's
                                       outline
Port nets                              every cell within 75 um of its pin
Kit's cell views (0.1.4)               worst setup -0.161 ns at slow against +0.150 ns (margin -0.311 ns)
=====================================  ===================================================================

Every own check's bad input failed as expected (``make signoff-own``).

Hand-off views
--------------

Every view was written from this layout and checked (``make handoff handoff-check handoff-check-bad``): LEF (also
against release 1.1's pin map), pin access, SDC in both modes, netlist, SPEF and the power report at 140 MHz. The
Liberty check passes at every corner, with the worst difference between a model arc and its timing session 2.83 ps
at slow, 1.93 ps at typical and 1.13 ps at fast, against 5 ps. Releases 1.1 and 1.2 missed it at slow by up to 2 ps
on the ready outputs, whose port nets were then long and whose path ran through the reset tree. Every hand-off check
failed on its bad input.

What was not run or is open
---------------------------

- The kit's newer cell views (0.1.4) give -0.161 ns of setup at slow; the sign-off and the views use 0.1.3.
- A busy cycle droops by about 12.7% of VDD by the plan's estimate, against our own 7%; the decap was not enlarged.
- Mutant 32 survives and needs a 1,728-sample slot, which the locked bench cannot play; the other bench cases that
  the review asked for are listed in the README.
- The CI run is recorded in the closing note, not here.
