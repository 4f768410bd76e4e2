Supply droop in the timing
==========================

The busy-cycle droop budget is 7% of VDD (84 mV). The block's own share is 36 mV, judged with ideal sources at the
TopMetal2 feed points, and the top level keeps 48 mV. We timed release 2.1's final layout with every instance's cell
delay derated for the supply that it sees in the worst cycle. Setup at the slow corner takes each instance's own drop
plus the top level's 48 mV. Hold at the fast corner takes the clock tree's own drop. The per-instance drop file of the
dynamic-drop analysis does not exist yet, so every figure below rests on a uniform stand-in of 36 mV. All figures
are on release 2.1's final layout (DEF checksum c1806f531a0d2294).

Cell delay against supply
-------------------------

``make derate`` (``scripts/supply_derate.py``) simulates each cell in ngspice on the kit's PSP models and the cells'
transistor netlists. The slow corner is the models' ``mos_ss`` at 125 C from 1.08 V, and the fast corner ``mos_ff`` at
-40 C from 1.32 V. Both go down in 10 mV steps to 120 mV below the corner, and in 20 mV steps to 200 mV, so that a drop
above the budget still gives a figure. One input switches and the others sit at their non-controlling level. A buffer
on the same supply drives the cell, with an extra load that gives the median input slew at the corner's own supply, so
the input slew also follows the drop. The derate of a cell is the larger of its rise and fall delay ratios, delay at
the drooped supply over delay at the corner's supply.

The cells are those that carry the 400 worst paths of the final layout at each corner. Loads and slews are the medians
on those paths (the clock tree's and the data path's apart).

==================  ==========================  =========  ===================  =============
Cell                Where                       Load (fF)  Slew slow/fast (ps)  Driver
==================  ==========================  =========  ===================  =============
sg13g2_buf_16       clock tree                  81.0       112 / 46             sg13g2_buf_8
sg13g2_buf_8        clock tree                  55.0       112 / 46             sg13g2_buf_8
sg13g2_buf_4        clock tree                  47.0       112 / 46             sg13g2_buf_8
sg13g2_buf_2        clock tree                  18.0       112 / 46             sg13g2_buf_8
sg13g2_inv_8        clock tree                  71.0       112 / 46             sg13g2_buf_8
sg13g2_slgcp_1      clock gates, CLK to GCLK    9.3        112 / 46             sg13g2_buf_8
sg13g2_sdfrbpq_1    flops, CLK to Q             5.6        80 / 35              sg13g2_buf_4
sg13g2_inv_1        data path                   19.0       76 / 31              sg13g2_buf_2
sg13g2_nand2_1      data path                   7.0        76 / 31              sg13g2_buf_2
sg13g2_nor2_1       data path                   8.7        76 / 31              sg13g2_buf_2
sg13g2_xor2_1       lane multipliers            7.2        76 / 31              sg13g2_buf_2
sg13g2_xnor2_1      lane multipliers            6.4        76 / 31              sg13g2_buf_2
sg13g2_a21oi_1      lane multipliers            6.4        76 / 31              sg13g2_buf_2
sg13g2_o21ai_1      lane multipliers            7.4        76 / 31              sg13g2_buf_2
sg13g2_a21o_1       lane multipliers            9.4        76 / 31              sg13g2_buf_2
sg13g2_a22oi_1      lane multipliers            6.8        76 / 31              sg13g2_buf_2
sg13g2_mux2_2       data path                   26.0       76 / 31              sg13g2_buf_2
==================  ==========================  =========  ===================  =============

The library has no full adder in this netlist, so the multipliers are the AOI, OAI and XOR cells above.

The cells lie close together. At 80 mV the slow corner's derates run from 1.1999 (``sg13g2_inv_1``) to 1.2236
(``sg13g2_slgcp_1``), and the fast corner's from 1.1236 (``sg13g2_o21ai_1``) to 1.1422 (``sg13g2_inv_8``). The timing
takes the largest derate across the cells at each drop, interpolated linearly. ``flow/supply_derate.tsv`` holds every
cell's delays and derates and the ``largest`` rows.

==========  ======  ======  ======  ======  ======  ======  ======
Drop (mV)   20      36      40      48      84      120     200
==========  ======  ======  ======  ======  ======  ======  ======
Slow        1.0485  1.0907  1.1015  1.1242  1.2374  1.3725  1.7884
Fast        1.0321  1.0595  1.0665  1.0808  1.1504  1.2293  1.4477
==========  ======  ======  ======  ======  ======  ======  ======

Checks of the runs:

- A second run of every cell at the corner's own supply, with the stimulus moved by 0.37 ns and half the time step,
  gives 0.9998 to 1.0001 against the reference run. The bar is 1.000 +- 0.5%.
- The run must agree with the committed table within 0.001. Every derate must rise with the drop.
- Against the kit's own views at a higher supply (1.35 V at slow, 1.65 V at fast), read at each run's own input slew
  on the arc whose condition matches the held inputs, the delay ratio between the two supplies agrees closely. At slow
  the runs give 1.520 to 1.636 for 1.08 V over 1.35 V and the views 1.536 to 1.647. The views' excess over 1 is 3.6%
  larger in the median and at most 10.9% larger (``sg13g2_mux2_2`` rise). At fast the views' excess is 2.0% smaller
  in the median (5.4% smaller to 3.1% larger). Absolute delays at the corner's supply differ from the views by 4.0%
  in the median and by at most 17.1% (``sg13g2_inv_8`` at fast), because the transistor netlists carry no wiring of
  the cells' layout.

``make derate-bad`` runs ``sg13g2_nand2_1`` at slow with two bad inputs. Each must fail:

::

  error: slow sg13g2_nand2_1 rise: the check run at the corner's supply gives a derate of 0.9583, outside 1.000 +- 0.005
  error: slow sg13g2_nand2_1 fall: the check run at the corner's supply gives a derate of 0.9566, outside 1.000 +- 0.005
  SUPPLY DERATE FAIL
  error: slow/sg13g2_nand2_1_tune_30fF: ngspice exit 1: Error: Could not find library file .../bad/models/cornerMOSlv.lib; ...
  SUPPLY DERATE FAIL

The first is a check run set 20 mV above the corner's supply. The second is a model folder without the corner library.

Timing with the droop
---------------------

``make droop-timing`` (``scripts/droop_timing.py``, ``scripts/droop_timing.tcl``) reads the drop file, checks it
against the final netlist and times the block in OpenSTA with the final netlist, our constraints and the sign-off's
cell views. Each instance's drop is rounded up to the next 1 mV and set with ``set_timing_derate -cell_delay`` on the
instances of each bin.

- Setup at slow: every cell is derated late, data path and launch clock, by its own drop plus 48 mV. The capture
  clock's cells are derated early by the same factor, because the droop of a busy cycle repeats in the next one and
  does not spare the capturing edge.
- Hold at fast: only the clock tree's cells are derated, on both branches, by their own drop. The data path keeps its
  plain factors, since a slower data path only helps hold.

An instance's own factor replaces the global one in the timer, so the script reads the constraints' 5% OCV factors
back and multiplies them into each instance's factor. A drop file of 0 mV with no top-level share gives exactly the
underated figures (+0.474 ns, +0.046 ns), so the factors are neither lost nor applied twice.

The timing needs the sign-off's own extraction at each corner. The flow's ``6_final.spef`` is the typical extraction,
and with it the same script gives +0.485 ns of setup and +0.069 ns of hold, too far from the sign-off's. The
extraction came from ``signoff run signoff/kingpost_140.toml --only slack -j 2 --out build/derate/signoff``, which gave
+0.47705 ns and +0.046277 ns. The target reads the whole sign-off run's folder by default (``DROOP_RUN``).

=====================================  ==========  ==============  =================  =========  ===============
Case (own drop + top-level share)      Period      Setup, slow     Setup, slow        Hold,      Hold, fast
                                       (ns)        underated (ns)  derated (ns)       fast       derated (ns)
                                                                                      underated
=====================================  ==========  ==============  =================  =========  ===============
36 mV + 48 mV (the budget)             7.142       +0.474          -0.763             +0.046     +0.055
0 mV + 48 mV (top level's share only)  7.142       +0.474          -0.097             +0.046     +0.046
0 mV + 40 mV                           7.142       +0.474          +0.037             +0.046     +0.046
36 mV + 48 mV                          8.695       +2.027          +0.790             +0.046     +0.055
0 mV + 0 mV                            7.142       +0.474          +0.474             +0.046     +0.046
=====================================  ==========  ==============  =================  =========  ===============

The sign-off gives +0.477 ns and +0.046 ns. Our underated setup is 2.8 ps below it, within the 5 ps that the script
allows. The 8.695 ns row sets ``KINGPOST_PERIOD`` for both sessions, so its underated setup is not the sign-off's and
the script fails it on that comparison alone.

Worst paths of the budget case at 7.142 ns:

::

  setup WNS at slow: underated +0.474 ns (sign-off +0.477 ns), derated -0.763 ns (floor +0.000 ns)
    -0.763 ns g_lane[4].u_lane.op_b[7]$_DFFE_PN0P_/Q to g_lane[4].u_lane.prod_q[17]$_DFF_PN0_/D
    -0.654 ns g_lane[4].u_lane.op_b[7]$_DFFE_PN0P_/Q to g_lane[4].u_lane.prod_q[16]$_DFF_PN0_/D
    -0.587 ns u_taps.u_mem/A_DOUT[18] to u_norm.capture_word[18]$_DFFE_PN0P_/D
    -0.586 ns u_taps.u_mem/A_DOUT[18] to u_tap_out.fifo_data[2][18]$_DFFE_PN0P_/D
    -0.580 ns u_taps.u_mem/A_DOUT[23] to u_norm.capture_word[23]$_DFFE_PN0P_/D
  hold WNS at fast: underated +0.046 ns (sign-off +0.046 ns), derated +0.055 ns (floor +0.040 ns)
    +0.055 ns u_norm.replica_chip[30]$_DFFE_PN0P_/Q to u_rep3.u_mem/A_DIN[62]
    +0.062 ns soft_in_data[48] to u_thru.stage1_data[48]$_DFFE_PN0P_/D

The worst path is lane 4's multiplier, from the operand register through 30 cells (XNOR, AOI, OAI, NOR, XOR and
A21O stages) to the product register. Its data arrives at 9.520 ns against 8.756 ns required. The underated worst
path, the sample stream's ``smp_tvalid`` input into ``u_smp_in.writer_blocked``, loses less because its input delay
is not derated. Hold improves, because the launching register sits behind two clock gates, 12 tree cells and 0.746 ns from the
clock port, and the memory's clock pin behind 8 cells and 0.635 ns, so a uniform drop delays the launch more.

``make droop-timing-bad`` gives three bad drop files, made from the stand-in, and each fails before the timer runs:

::

  error: build/derate/bad/missing.csv: 818 of the netlist's 41321 instances have no row, first u_norm.capture_blank$_DFF_PN0_, ...
  error: build/derate/bad/negative.csv: 1 bad rows, first line 119844 (u_seq.chip[0]$_DFFE_PN0P_): negative drop -5 mV
  error: build/derate/bad/absurd.csv: 1 bad rows, first line 103423 (g_lane[0].u_lane.acc_last$_DFF_PN0_): total 900 mV, beyond the 152 mV that the derate table covers

Commands
--------

::

  make derate
  make derate-bad
  python3 scripts/droop_timing.py uniform --def build/flow/results/ihp-sg13g2/kingpost/base/6_final.def --drop-mv 0 --out build/derate/uniform_0mV.csv
  make droop-timing DROOP_RUN=build/derate/signoff DROOP_DROP=build/derate/uniform_36mV.csv
  make droop-timing DROOP_RUN=build/derate/signoff DROOP_DROP=build/derate/uniform_0mV.csv DROOP_SHARE_MV=48
  make droop-timing DROOP_RUN=build/derate/signoff DROOP_DROP=build/derate/uniform_0mV.csv DROOP_SHARE_MV=40
  make droop-timing DROOP_RUN=build/derate/signoff DROOP_DROP=build/derate/uniform_0mV.csv DROOP_SHARE_MV=0
  make droop-timing DROOP_RUN=build/derate/signoff DROOP_DROP=build/derate/uniform_36mV.csv DROOP_SHARE_MV=56
  KINGPOST_PERIOD=8.695 make droop-timing DROOP_RUN=build/derate/signoff DROOP_DROP=build/derate/uniform_36mV.csv
  make droop-timing-bad DROOP_RUN=build/derate/signoff

What failed or went unchecked
-----------------------------

- At 140 MHz the slow corner does not take the droop budget: -0.763 ns with 36 mV + 48 mV, and -0.097 ns with the top
  level's 48 mV alone. About 40 mV of uniform droop is all that the release's 0.474 ns of setup absorbs. At the
  specification's 115 MHz the budget case keeps +0.790 ns.
- The real per-instance drops are not in any figure. The drop file does not exist yet.
- The memories get the standard-cell derate. Their read path was not simulated. The worst path is in a lane and does
  not depend on it, but the memory read paths come next at -0.587 ns.
- If the derate's excess over 1 is taken 10.9% larger at 84 mV, the largest gap to the kit's views above, it becomes
  1.263. That lies at about 91 mV on the curve, and with 36 mV + 56 mV (1.2653) the setup is -0.928 ns at 7.142 ns
  and +0.625 ns at 8.695 ns.
- Net delays and the registers' setup and hold times are not derated. The timer's slews do not change, and each cell's
  derate carries the slower input slew of its driver instead.
- Hold does not take the top level's share, which moves both clock branches nearly alike.
