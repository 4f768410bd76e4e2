Static drop against sparser top-level feeds
===========================================

The block's standard cells are fed by Metal1 rails and by TopMetal1 straps, 4 um wide, 40 a net at a 50 um pitch, which
run north to south over the whole core (y = 7.34 to 1440.40 um). Sign-off feeds each net where the top level's
TopMetal2 straps will cross our TopMetal1 straps, and it assumes a top strap every 150 um for each net. We measured how
sparse the top grid can be before the drop reaches the specification's 3% per rail (36 mV).

Every case is the sign-off configuration with other feed points, run through the sign-off's own power and ir checks
on the signed-off layout of commit 5227587 (``build/flow``), one case at a time on 4 cores.
``scripts/feed_points.py`` finds the feed points in the final DEF, and ``scripts/ir_study.py`` writes the configuration
of each case to ``build/ir-study/`` and reads the figures back from the reports.

Cases
-----

The pitch cases keep the sign-off's phase: the first VDD strap at y = 100 um and the VSS straps half a pitch above the
VDD straps. Every top strap meets all 40 TopMetal1 straps of its net.

=========  ==============================================================  ===========
Case       Top-level TopMetal2 straps (y, um)                              Feed points
                                                                           VDD / VSS
=========  ==============================================================  ===========
pitch150   every 150 um, VDD 100 to 1300, VSS 175 to 1375 (sign-off's)     360 / 360
pitch300   VDD 100, 400, 700, 1000, 1300; VSS 250, 550, 850, 1150          200 / 160
pitch600   VDD 100, 700, 1300; VSS 400, 1000                               120 / 80
pitch1200  VDD 100, 1300; VSS 700                                          80 / 40
single     one strap a net, VDD 100, VSS 1300 (a 2,400 um pitch)           40 / 40
edges      a ring along the north and south edges only, VDD 12.34 and      80 / 80
           1435.40, VSS 22.34 and 1425.40
=========  ==============================================================  ===========

In the edge case the ring's straps lie over the ends of our TopMetal1 straps, the VDD strap 5 um and the VSS strap
15 um inside them. The ends lie 7.34 um inside the die edge on both sides, so a ring outside the outline would not
reach them.

Results
-------

The check's note gave the same number of feed points as the configuration in every case, and the power check gave
18.76 mW each time.

=========  ========  ======  ===================  ========  ======  ===================
Case       VDD (mV)  VDD %   VDD worst (x, y um)  VSS (mV)  VSS %   VSS worst (x, y um)
=========  ========  ======  ===================  ========  ======  ===================
pitch150   0.344     0.029   966.7, 903.6         0.398     0.033   1005.0, 906.8
pitch300   0.386     0.032   966.7, 903.6         0.443     0.037   1005.0, 906.8
pitch600   0.548     0.046   966.7, 903.6         0.625     0.052   999.9, 1330.3
pitch1200  0.990     0.083   966.7, 903.6         1.180     0.098   997.4, 1330.3
single     2.420     0.202   1054.7, 1349.2       1.780     0.148   1005.1, 430.6
edges      1.170     0.098   966.7, 903.6         1.290     0.108   1005.0, 906.8
=========  ========  ======  ===================  ========  ======  ===================

The pitch150 case gives exactly the whole sign-off run's figures (0.344 and 0.398 mV), so the study configuration is
read as the sign-off's own is.

Most of the drop is local. Down to a 600 um pitch the worst points stay at two clock buffers near the core's centre
(``clkbuf_5_8__f_clk`` and ``clkbuf_0__00658_``), where the Metal1 rails and the via stacks up to TopMetal1 carry the
tree's current. A TopMetal1 strap carries the current of a 50 um column, about 0.4 mA at 18.76 mW, and at 5.25 mOhm/um
it adds little even over long spans. The worst point moves only where a net is fed from one side of a long span: VSS at
600 and 1,200 um, whose northmost strap lies 440 and 740 um below the strap ends, and both nets with one strap.

The largest pitch within 3% is not bracketed, because no pitch failed. The sparsest grid, one strap a net with a
1,340 um unfed span of VDD above it, gave 0.20%, about 15 times below the limit. The top grid's pitch therefore does not
limit the block, as long as each net has at least one TopMetal2 strap across the block that meets every TopMetal1
strap of the net, or a ring along the north and south edges. Since the drops of the two levels add, the top level's own
grid keeps at least 2.79% of the 3%.

On the release layout
---------------------

After the release run we ran the six cases again, with ``make ir-study`` in the clean clone of commit aeffa8e, on its
layout with the decap cells and the ECO stage (53 min, 6 to 9 min a case). The power check gave 18.84 mW each time.

=========  ========  ======  ===================  ========  ======  ===================
Case       VDD (mV)  VDD %   VDD worst (x, y um)  VSS (mV)  VSS %   VSS worst (x, y um)
=========  ========  ======  ===================  ========  ======  ===================
pitch150   0.360     0.030   998.9, 1334.5        0.419     0.035   1001.7, 1330.3
pitch300   0.390     0.033   982.5, 910.5         0.542     0.045   1001.7, 1330.3
pitch600   0.570     0.048   998.6, 910.5         0.742     0.062   1001.7, 1330.3
pitch1200  1.020     0.085   998.6, 910.5         1.280     0.107   1001.7, 1330.3
single     2.530     0.211   1002.3, 1334.2       1.730     0.144   1005.1, 430.6
edges      1.210     0.101   998.6, 910.5         1.260     0.105   1005.0, 906.8
=========  ========  ======  ===================  ========  ======  ===================

The pitch150 case equals the release run's own drop check (0.36 and 0.419 mV). The figures rise by up to 0.06 mV
against the freeze layout, and the worst points now include two of the ECO's hold buffers (``hold10803``,
``hold10860``) in the spine near the north edge. The conclusion stands: one TopMetal2 strap a net, or the edge ring,
keeps each rail within 0.22%.

What the study assumes
----------------------

- Each feed point is ideal, at 1.2 V or 0 V. The resistance of the top straps and ring, the TopVia2 cuts at each
  crossing and the top level's own drop are not modelled, and they add to these figures.
- Every crossing of a top strap with a TopMetal1 strap of its net has vias. A TopMetal1 strap that no top strap feeds
  would draw its current through the Metal1 rails, which we did not measure.
- The drop is static, at the sign-off workload's average power at the typical corner, with activity from a run
  without cell delays. Dynamic drop is not measured.
- Only the sign-off's phase was run. With one strap a net at the very edge, the unfed span would be about 7% longer.
  The drop along the strap grows with the square of the span, so it would grow by about 14%. This is an estimate.

Commands
--------

The study reruns on whatever layout ``build/flow`` holds, so a rebuilt layout with the same grid needs no change:

::

  make ir-study                                    # configurations, the six cases in turn, the table
  make ir-study-table                              # the table from the last runs
  make ir-study IR_CASES="pitch600 edges"          # some cases only

Each case writes ``build/signoff/ir-CASE/`` and ``build/ir-study/CASE.log``, and the table goes to
``build/ir-study/table.txt``. The table fails when a case has no drop figures, and marks a rail over the limit. A case
took 6 to 8 minutes (power 218 to 275 s and ir 360 to 470 s, which overlap), and the six cases took 44 minutes.
