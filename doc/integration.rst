Kingpost-PIC integration notes
==============================

.. Every layout figure below is from the release run at commit aeffa8e: make signoff from a clean clone, with
   its layout in build/flow/results/ihp-sg13g2/kingpost/base, its sign-off run in build/signoff/full, its power
   and clock-tree runs in build/power, its scan check in build/checks and its views in build/handoff.

Kingpost-PIC is the parallel-interference-cancellation channel tracker of the TD-SCDMA terminal modem. It sits south of
the joint detector. It takes the received slot on the sample stream from the west, and decisions and configuration from
the north, and it returns refined channel taps to the north. It also carries the detector's 128-bit soft-bit bus from
its north edge to its south edge, on to the channel decoder. The block is a flat hard macro named ``kingpost`` in IHP
SG13G2, with one clock ``clk`` at 140 MHz (releases 2.0 to 2.2; 115 MHz in release 1.x), one reset ``rst_n`` and
eight SRAM macros inside.

These notes give what the top level needs to place, supply, clock, constrain and test the block. What is seen at the
ports is specified in *Kingpost-PIC interface*, and the reasons for the sizes below are in *Kingpost-PIC
implementation plan*. Releases 2.2, 2.1 and 2.0 have sections of their own, with figures from their release runs
(``runs/2026-12-25-release-2.2.rst``, ``runs/2026-12-25-release-2.1.rst``, ``runs/2026-12-25-release-2.0.rst``). Unless they say otherwise, the other sections give release 1.0's figures, from
the release run at commit aeffa8e, which rebuilt the layout from a clean checkout with ``make signoff`` and ended in
SIGNOFF PASS; the outline, pins, supply pins and port budgets they give hold for release 2.0 too.

Release 2.3
-----------

Release 2.3 keeps release 2.2's RTL, function, outline, pins, supply pins and port budgets, so it drops into the same
place. Its layout is new, with the clock tree's routing rule, longer via stacks in the grid and the crosstalk ECO,
and it is checked for crosstalk, electromigration and the drop at the corners that use it. It is not signed off in
full: the droop timing misses (README, What is open). Figures are from the release run at commit 8ab1992
(``runs/2026-12-26-release-2.3.rst``). What changes for the top level:

- **Clock routing rule.** Every clock net above the leaves, those that feed a tree buffer, inverter or clock gate, is
  routed at twice the least spacing on Metal1 to Metal5 (970 nets). The ``clk`` pin and its load are
  unchanged. The mean arrival at the port registers is 1.880 ns at slow, 1.166 ns typical and 0.766 ns fast
  (release 2.2: 1.996, 1.236 and 0.811 ns), with a port skew of 0.141 ns at slow, so the top level balances the
  block's clock pin about 0.1 ns later than before.
- **Supply pins.** The grid's rail-to-strap via stacks are longer (Via1 to Via4 1 x 29 over 12 um of rail), inside
  the block only. The supply pins, TopMetal1 straps 4 um wide, carry at most 0.44 mA on average over the worst busy
  window (7.1 mA at the worst cycle's instantaneous peak), against 60 mA that the technology LEF allows on such a
  strap (15 mA/um, rated by the process specification for 11 years at 105 C); the kit gives no RMS or peak limit. A
  TopVia2 cut of the top level's straps onto ours is rated at 10 mA on average, and the worst cycle's current at each
  feed point is given by ``kingpost_current.csv``.
- **Noise at the ports.** The block's noise check passes with every input port's net held by the constraints'
  driving cell (``sg13g2_buf_2``). Its own coupling bounds the noise on an input net at 257 mV at the fast corner
  (``smp_tdata[23]``, into a hold buffer whose margin is 0.60 V), which leaves the top level about 0.34 V for the
  noise that its own wires couple onto that pin; half of the 202 input nets bound under 67 mV and nine in ten under
  173 mV. Outputs are driven by the block's port buffers, whose holding resistance is in the Liberty view.
- **Crosstalk.** Setup and hold are met with every coupling at Miller factor 2 on the late side and 0 on the early side,
  the couplings that the extraction folds into ground taken at its 0.1 fF threshold: setup +0.076 ns at slow and
  hold +0.042 ns at fast at 140 MHz, setup +1.629 ns at 115 MHz. The block's timing views carry no crosstalk credit
  that the top level would have to give back, but they do not carry the crosstalk bound either.
- **Droop.** The top level's 48 mV share stands. With it and the block's own drops, and no credit for a droop that
  has passed by the capture edge, setup at slow misses by 0.090 ns on a 256x32 read and by 0.082 ns on the
  ``smp_tvalid`` input (0.440 ns with the crosstalk bound as well). Until a later release closes it, the 140 MHz grade
  holds only where the top level's droop stays under its share on the launch edge or changes little within one
  cycle; the 115 MHz grade keeps 1.9 ns of setup slack.

Release 2.2
-----------

Release 2.2 has release 2.1's RTL, function, outline, pins, supply pins and port budgets, so it drops into the same
place. Its layout is new: the flow closes the data paths with a margin for the busy-cycle droop, and strong clock
drivers keep away from the ends of rails. Its power and supply noise are measured afresh, and the same layout is
signed off against the 115 MHz limits too. What changes for the top level:

- **Power.** 29.81 mW at full load at the air rate, through bus aside, with every memory access counted and the
  glitches that a timed run measures (26.20 mW at zero delay). Release 2.1's 19.75 mW was the timer's, which
  undercounted the memories' reads and writes fivefold. ``power.rst`` gives all three load points with and without
  glitches, and the memories' access counts.
- **Supply impedance.** The block's own grid drops by at most 27.7 mV (2.31% of VDD) across its worst instance over
  the worst cycle of a busy slot, with ideal sources at the feed points (41.3 mV with the technology LEF's via
  resistance). Of our 7% droop budget (84 mV across a cell) the top level's share is 48 mV (4%): the loss between its
  supply and our feed points. The table gives the series R and L at each of the 360 feed points of a net that keep
  that share, for four amounts of the chip's decap beside the block, and per net with the 360 in parallel. The model
  takes the chip's decap as one ideal capacitor at the feed points, so a real decap must sit close to the block.
- **Current profile.** ``kingpost_current.csv`` gives the current of each feed point every 25 ps over the worst
  cycle of the full-load test (ideal sources, typical corner, glitches counted), for the top level's own dynamic
  analysis. The VDD current peaks at 779 mA and carries 764.5 pC in the cycle.
- **Timing with the droop.** Setup at the slow corner with every instance derated for its own drop and the top
  level's 48 mV is +0.135 ns; hold at fast with the clock tree's own drop is +0.063 ns. A top level whose loss
  exceeds 48 mV takes that margin at about 20 ps a mV on the 256x32 reads, so about 7 mV more would use it up.
- **Clock arrival.** The tree holds 1,260 cells (1,077 in release 2.1) and the mean arrival at the port registers is
  later by 0.19 ns at slow, 0.10 ns typical and 0.06 ns fast (table). The top level balances the block's clock pin to
  the mean, as before; port skew is 0.222 ns at slow.
- **115 MHz grade.** The same layout is signed off against the 115 MHz limits by the sign-off command
  (``signoff/kingpost.toml``, SIGNOFF PASS), with setup +1.966 ns at slow.

===============  ==============================  ==============================
Chip decap (nF)  48 mV at the boundary           84 mV at the worst instance
                 (R and L a feed point; a net)   (R and L a feed point; a net)
===============  ==============================  ==============================
0                4.6 ohm, 2.3 nH; 12.8 mohm      8.4 ohm, 4.2 nH; 23.2 mohm
2.5              11.9 ohm, 5.9 nH; 33.0 mohm     71.9 ohm, 35.9 nH; 200 mohm
5                36.3 ohm, 18.1 nH; 101 mohm     81.3 ohm, 40.6 nH; 226 mohm
11.5             80.6 ohm, 40.3 nH; 224 mohm     108.8 ohm, 54.4 nH; 302 mohm
===============  ==============================  ==============================

The left column is the requirement. L is taken as R x 0.5 ns; with a slower supply (R x 2 ns) release 2.1's figures
fell by about an eighth. The block's own capacitance between the rails is 2.35 nF (2,132 pF of decap cells).

==========================================  ===========================  ===========================
Figure                                      Release 2.1                  Release 2.2
==========================================  ===========================  ===========================
Setup, slow / typ / fast (ns)               +0.477 / +1.083 / +1.411     +0.413 / +1.055 / +1.398
Setup at slow with the kit's views (ns)     +0.363                       +0.310
Setup at slow with the droop (ns)           -0.097 (48 mV alone)         +0.135
Hold, slow / typ / fast (ns)                +0.202 / +0.113 / +0.046     +0.243 / +0.131 / +0.063
Mean clock arrival, slow / typ / fast (ns)  1.808 / 1.131 / 0.753        1.996 / 1.236 / 0.811
Power, full load, air rate (mW)             19.75 by the timer           26.20 counted, 29.81 with
                                                                         glitches
Busy-cycle charge, worst cycle (pC)         667 at zero delay            674 (765 with glitches)
Own dynamic drop, worst instance            53.2 mV (LEF figures)        27.7 mV (41.3 mV with the LEF's)
Static drop, worst rail                     0.107%                       0.077%
Decap in the final layout                   2,134 pF                     2,134 pF
==========================================  ===========================  ===========================

Release 2.1
-----------

Release 2.1 has release 2.0's RTL, function, outline, pins, supply pins and port budgets, so it drops into the same
place. Its layout is new. What changes for the top level:

- **Decap.** The block now holds 2,134 pF of decap cells (57,053 ``sg13g2_decap_8`` and 6,084 ``sg13g2_decap_4``),
  placed by a map of the charge that its tiles draw. Releases 1.1, 1.2 and 2.0 held none in their final layouts,
  although these notes said 1.2 nF: the ECO stage removed them. With the quiet nodes the block has about 2.40 nF
  between the rails.
- **Droop.** A busy cycle draws 348 pC on average, 450 pC in the worst 64-cycle window and 667 pC in the worst
  cycle, which by the plan's method droops the block's rails by 145, 188 and 278 mV, against our own 7% (84 mV).
  The top level should place decoupling of its own next to the block and count on the block's capacitance only for
  what it gives. The droop above 7% is not in the block's timing, which is closed at 1.08 V.
- **Power.** 19.75 mW at full load at the air rate by the timer, through bus aside. The timer undercounts the
  memories' reads and writes, and counted edge by edge they add about 6.8 mW at the bench's full load, so a supply
  budget should take about 25.3 mW at the air rate and about 30 mW over a busy slot at the bench's rate. A busy phase
  lasts 1,728 cycles and draws about 1.7 times the slot's mean.
- **Clock arrival.** The tree is new (1,077 cells, 9 to 11 on each path) and the mean arrival at the port registers
  is later by 0.04 to 0.11 ns (table). The top level balances the block's clock pin to the mean, as before.
- **Liberty.** Every view is written again from release 2.1's layout. The block is timed with the kit's own cell
  views (0.1.4) at the slow corner, where its worst setup is +0.363 ns, and signed off with the platform's 0.1.3
  (+0.477 ns), so a top level timed with either meets.

==========================================  ===========================  ===========================
Figure                                      Release 2.0                  Release 2.1
==========================================  ===========================  ===========================
Setup, slow / typ / fast (ns)               +0.150 / +0.977 / +1.341     +0.477 / +1.083 / +1.411
Setup at slow with the kit's views (ns)     -0.161                       +0.363
Hold, slow / typ / fast (ns)                +0.227 / +0.128 / +0.071     +0.202 / +0.113 / +0.046
Mean clock arrival, slow / typ / fast (ns)  1.699 / 1.070 / 0.715        1.808 / 1.131 / 0.753
Flop clock spread, slow / typ / fast (ns)   0.479 at slow                0.296 / 0.191 / 0.125
Port skew at slow (ns)                      0.290                        0.157
Power, full load, air rate (mW)             19.60 (timer)                19.75 (timer), about 25.3 with the memories
                                                                         counted edge by edge
Static drop, worst rail                     0.104%                       0.107%
Decap in the final layout                   none                         2,134 pF
==========================================  ===========================  ===========================

Release 2.0
-----------

Release 2.0 is a 140 MHz grade (7.142 ns) of the block with release 1.2's function. Its outline, pins (name, side,
layer and shape), supply pins, ports and port budgets in nanoseconds are release 1.1's, so it drops into the same
place: the floorplan check and the hand-off LEF check hold both to release 1.1's map (``flow/pins_release_1.1.tsv``).
What changes for the top level:

- The clock runs at 140 MHz in functional mode, and the block's constraints bound ``rst_n`` to 7.142 ns. The port
  budgets are unchanged in nanoseconds, so the block keeps less of each period (2.08 ns for the sample interface).
- The tree has more levels, since no wire of it is longer than 250 um, so the insertion delay is longer (table below).
  The top level balances the block's clock pin to the mean arrival, as before.
- The memory clocks lead their own registers by design (0.16 to 0.70 ns at slow), which the block's timing covers.
- ``smp_tready`` and ``dec_tready`` are each one gate of the synchronized reset and a register, at the pin; every
  port has a buffer within 75 um of its pin.
- Every view is written again from release 2.0's layout, the power report at 140 MHz.
- The scan chains hold 5,094 flops in 8 chains of 634 to 638, so the top level's scan patterns need the new lengths.

==========================================  ===========================  ===========================
Figure                                      Release 1.2 (115 MHz)        Release 2.0 (140 MHz)
==========================================  ===========================  ===========================
Setup, slow / typ / fast (ns)               +1.096 / +2.119 / +2.614     +0.150 / +0.977 / +1.341
Hold, slow / typ / fast (ns)                +0.279 / +0.179 / +0.093     +0.227 / +0.128 / +0.071
Mean clock arrival, slow / typ / fast (ns)  not measured                 1.699 / 1.070 / 0.715
Port skew (ns)                              0.362 (the flag)             0.290
Power, full load (mW)                       18.21 (115 MHz)              19.60 (140 MHz, air rate)
Static drop, worst rail                     0.022%                       0.104%
==========================================  ===========================  ===========================

A top level at 115 MHz can take the same views: the layout timed at 8.695 ns keeps +1.703 ns of setup slack at the
slow corner (``make path-classes PATHS_PERIOD=8.695``), and hold does not depend on the period. The power report is at
140 MHz; at 115 MHz the dynamic part scales by 115 / 140.

Timed with the kit's own standard-cell views (revision 0.1.4), which are slower than the flow's (0.1.3) that the
sign-off and the views read, release 2.0's worst setup at the slow corner is -0.161 ns against sign-off's +0.150 ns
(``make kit-view-setup``), on a lane-to-normalizer path. A top level that times the block with 0.1.4 will see that
path miss at 140 MHz.

Releases 1.1 and 1.2
--------------------

The outline, pins, supply pins, clock, reset and scan ports are the same in all three releases, and so is every view's
format. What changes for the top level:

- Release 1.1 (commit 14dacf8, run record *Release 1.1*) keeps the RTL and rebuilds the layout with transition limits
  (0.87 ns data, 0.15 ns clock path), the stream front ends beside their pins, a designed reset tree and 79 groups of
  spare cells (the tables under Spare cells). Its LEF opens every pin, and the pin-access trial below passes on it.
- Release 1.2 (run record *Release 1.2*) is a metal-only ECO on release 1.1's layout: the tap header's bit 22 (SAT)
  reports that the normalizer clipped a final tap (*Kingpost-PIC interface*, Tap stream). No cell moved, so the LEF
  is release 1.1's, and the views are written again from the ECO's layout. The flag is a stage of scan chain 0,
  which grows from 634 to 635 stages, so the top level's scan patterns need the new length.

================================  =====================  =====================  =====================
Figure                            Release 1.0            Release 1.1            Release 1.2
================================  =====================  =====================  =====================
Setup, slow / typ / fast (ns)     +0.698 / +1.893 /      +1.097 / +2.120 /      +1.096 / +2.119 /
                                  +2.571                 +2.614                 +2.614
Hold, slow / typ / fast (ns)      +0.260 / +0.157 /      +0.279 / +0.179 /      +0.279 / +0.179 /
                                  +0.093                 +0.093                 +0.093
Clock latency at slow (ns)        1.587 to 1.898         1.652 to 1.971         not measured
Worst clock-tree pin slew, slow   0.201 ns               0.145 ns               0.148 ns
Port skew (ns)                    0.163                  0.106                  0.362 (the flag)
Power, full load (mW)             18.84                  18.20                  18.21
Static drop, worst rail           0.035%                 0.022%                 0.022%
================================  =====================  =====================  =====================

In release 1.1 and 1.2 the hand-off Liberty check misses its 5 ps bar at the slow corner on three output arcs of
``smp_tready`` and ``dec_tready`` (up to 7.0 ps, the model the later). Every late output arc of the slow model is 0.4
to 7 ps later than the block's own timing, because of the way the timing-model writer forms its late arcs, so these
arcs are pessimistic for setup at the top level. The early arcs, which the top level's hold checks use, and the setup
and hold arcs of the inputs agree with the block's timing within 1 ps. The typical and fast models are within
2.5 ps everywhere.

Every view is written with the cell views that the flow and the sign-off read, revision 0.1.3 of the kit's
standard-cell Liberty. The kit installed beside it holds revision 0.1.4, whose cells are slower: on release 1.2's
layout the worst setup slack at the slow corner is +0.870 ns with it against sign-off's +1.096 ns, and on the flag's
worst path it gives 0.28 ns less. A top level timed with 0.1.4 should expect the block's paths to read slower than
these views. ``make kit-view-setup`` gives that margin for each release.

The port buffers of both releases stand by their loads rather than at their pins: the median input port net runs
about 370 um into the block, and the ready outputs' nets 114 and 186 um. A trial that places them at their pins is
kept for a later release (``KP_PORT_BUFFERS=1``).

Outline
-------

======================  ==============================================================================
Item                    Value
======================  ==============================================================================
Die                     2023.20 x 1447.74 um (2.929 mm2), origin (0, 0) at the lower-left corner
Core                    2007.84 x 1432.62 um at (7.68, 7.56), 4,183 sites by 379 rows of 3.78 um
Layers used             Metal1 to TopMetal1, with their vias up to TopVia1
Layers left to the top  TopMetal2 and TopVia2, over the whole die
Halo                    None beyond the die
Orientation             R0 (N)
======================  ==============================================================================

The die is the LEF's ``SIZE`` and the DEF's ``DIEAREA``, and the bounding box of the GDS is exactly the die, so the
block needs no halo beyond it. The signal pins end on the die edge, so a neighbour keeps only the kit's spacing rules
to that edge. Signals route on Metal2 to TopMetal1, and Metal1 carries the cells and the row rails. Sign-off's routing
check found no wire on TopMetal2, and the hand-off LEF check no shape there.

The block is designed for R0, with the detector to the north, and no other orientation has been checked. A mirror about
the vertical axis would bring the sample pins to the east edge, away from the receive filter.

Pins
----

The pins stand on all four edges. The north edge holds, from west to east, ``clk``, ``rst_n``, the decision stream, the
through-bus inputs and the tap stream, all in the gap between the two north replica memories. The south edge holds the
through-bus outputs below their inputs, the west edge the sample stream and the east edge the scan and test ports.
North and south pins are Metal2 rectangles 0.20 um wide and 0.72 um deep at a pitch of 1.44 um (three Metal2 tracks).
West and east pins are Metal3 rectangles 0.72 um deep and 0.20 um high at a pitch of 1.26 um (three Metal3 tracks).

The table gives each port's edge and layer and the centre of its pins along that edge, in um from the die origin: x on
the north and south edges, y on the west and east edges. ``Position`` is bit 0 (or the single pin) and ``Top bit`` the
highest bit. The bits in between follow in order at the given pitch.

.. The two tables of this section are the output of scripts/pin_map.py, the generator, on the final DEF of the
   release run at commit aeffa8e (build/flow/results/ihp-sg13g2/kingpost/base/6_final.def). Regenerate them
   with python3 scripts/pin_map.py --def DEF rather than editing them.

========================  ======  =====  =====  ======  =============  ============  ==========
Port                      Dir     Width  Edge   Layer   Position (um)  Top bit (um)  Pitch (um)
========================  ======  =====  =====  ======  =============  ============  ==========
``clk``                   input   1      north  Metal2  866.40
``rst_n``                 input   1      north  Metal2  867.84
``dec_tdata[31:0]``       input   32     north  Metal2  869.28         913.92        1.44
``dec_tvalid``            input   1      north  Metal2  915.36
``dec_tlast``             input   1      north  Metal2  916.80
``dec_tready``            output  1      north  Metal2  918.24
``soft_in_data[127:0]``   input   128    north  Metal2  919.68         1102.56       1.44
``soft_in_valid``         input   1      north  Metal2  1104.00
``tap_tdata[31:0]``       output  32     north  Metal2  1105.44        1150.08       1.44
``tap_tvalid``            output  1      north  Metal2  1151.52
``tap_tlast``             output  1      north  Metal2  1152.96
``tap_tready``            input   1      north  Metal2  1154.40
``scan_en``               input   1      east   Metal3  1036.14
``test_mode``             input   1      east   Metal3  1037.40
``scan_in[7:0]``          input   8      east   Metal3  1038.66        1047.48       1.26
``scan_out[7:0]``         output  8      east   Metal3  1048.74        1057.56       1.26
``soft_out_data[127:0]``  output  128    south  Metal2  919.68         1102.56       1.44
``soft_out_valid``        output  1      south  Metal2  1104.00
``smp_tdata[23:0]``       input   24     west   Metal3  1066.80        1095.78       1.26
``smp_tvalid``            input   1      west   Metal3  1097.04
``smp_tlast``             input   1      west   Metal3  1098.30
``smp_tready``            output  1      west   Metal3  1099.56
========================  ======  =====  =====  ======  =============  ============  ==========

The supply pins are the TopMetal1 straps, given by their x centres:

=======  =========  ======  ===========  ==========  ==========  ==========  =========
Net      Layer      Straps  Run          Width (um)  Pitch (um)  First (um)  Last (um)
=======  =========  ======  ===========  ==========  ==========  ==========  =========
``VDD``  TopMetal1  40      north-south  4.00        50.00       35.68       1985.68
``VSS``  TopMetal1  40      north-south  4.00        50.00       27.68       1977.68
=======  =========  ======  ===========  ==========  ==========  ==========  =========

``python3 scripts/pin_map.py --def DEF --test`` checks the script itself: it must print the tables for the DEF and
fail on a copy of it without its ``PINS`` section.

Release 2.0 keeps release 1.1's outline and pins exactly. ``flow/pins_release_1.1.tsv`` lists the die and every pin
shape of release 1.1's hand-off LEF, with each pin's direction, side and layer, in database units (1000 an um). It is
generated by ``scripts/pin_map.py``, and ``make pin-map PIN_MAP_LEF=FILE`` writes it again from a copy of that LEF,
whose checksum the file's first line gives. The floorplan check (``make check``) holds the floorplan and placed views
to the map, and the hand-off LEF check holds the new LEF to it. A missing or extra pin, another direction, side or
layer, or any shape that moved fails, and so does another die. ``make check-bad`` and ``make handoff-check-bad`` show
both checks failing on a pin moved by one track and on a pin on another layer.

Supply
------

The block's supply pins are its TopMetal1 straps, 40 for each net, 4 um wide, running north to south over the whole
core from y = 7.34 um to y = 1440.40 um. Each net repeats every 50 um, and a VSS strap stands 8 um west of each VDD
strap (``flow/pdn.tcl``: width 4 um, spacing 4 um, pitch 50 um, offset 20 um from the core's west edge). Below them
the grid has Metal1 rails on every row, and Metal5 straps over each memory that tie its Metal4 supply stripes to
TopMetal1.

The top level joins the straps from TopMetal2, with straps that run east to west across the block and a TopVia2 stack
wherever one of them crosses a TopMetal1 strap of its own net. Sign-off reads the drop with ideal feed points at those
crossings. For sign-off we assumed TopMetal2 straps every 150 um for each net, VDD from y = 100 um and VSS from
y = 175 um, which gives 9 x 40 = 360 feed points a net. With the power of the bench's full-load run (18.84 mW at the
typical corner), sign-off found a static drop of 0.36 mV (0.030%) on VDD and 0.42 mV (0.035%) on VSS, against 3%
(36 mV) for each rail.

Sparser top-level straps feed the block at fewer points. The feed study (*Static drop against sparser top-level
feeds*) ran sign-off's power and drop checks with sparser feeds, first on the layout of commit 5227587 and then on the
release layout, which has the same grid and supply pins. On the release layout, at 18.84 mW:

=====================================  ===========  ========  ========
Top-level TopMetal2 straps             Feed points  VDD (%)   VSS (%)
                                       VDD / VSS
=====================================  ===========  ========  ========
Every 150 um a net                     360 / 360    0.030     0.035
Every 300 um                           200 / 160    0.033     0.045
Every 600 um                           120 / 80     0.048     0.062
Every 1,200 um                         80 / 40      0.085     0.107
One a net (VDD y = 100, VSS y = 1300)  40 / 40      0.211     0.144
North and south edges only             80 / 80      0.101     0.105
=====================================  ===========  ========  ========

No pitch reached the 3% limit, so the block sets no largest pitch. One TopMetal2 strap for each net that crosses the
whole block and meets every TopMetal1 strap of its net keeps each rail within 0.22% (2.53 mV). So does a pair of
straps for each net along the north and south edges, laid over the ends of the TopMetal1 straps. Those ends stop
7.34 um inside the die, so a ring outside the die does not reach them.

Every feed point in these figures is ideal. The 3% applies to the whole path from the supply pads, and the drops of
the top level and of the block add, so the top level's own grid may take up to 2.78% of it.

Decoupling
~~~~~~~~~~

The block carries its own decap, sized in the plan (*Kingpost-PIC implementation plan*, Decoupling) from the
measured busy-cycle charge, up to what its rows take with room kept for ECOs. The decap cells are placed before
detailed routing by a map of the charge that each tile draws, and the ECO stage keeps them. Release 2.1's final DEF
holds 57,053 ``sg13g2_decap_8`` and 6,084 ``sg13g2_decap_4`` cells, 2,134 pF at 35.5 fF and 17.9 fF a cell (typical
corner, 1.2 V). Release 1.0's held 1.194 nF, and releases 1.1 to 2.0 held none, since their ECO stage removed them.
By the plan's estimate the nodes that hold their level add about 0.27 nF. The droop misses our own 7% (Release 2.1),
the dynamic droop itself was not simulated, and the block's decap serves only the block.

Clock
-----

``clk`` is the only clock. It runs at 115 MHz (8.695 ns) in functional mode and at up to 25 MHz (40 ns) in scan shift,
through the same tree. The tree reaches 5,065 flops and the clock pins of the 8 memories. The pin loads the top
level's clock net with 25.7 fF at the slow corner (26.1 fF at the fast corner), by the hand-off Liberty.

The insertion delay below is the clock arrival at the registers, counted from the ``clk`` pin. The earliest and latest
arrival come from the project's clock-tree report (``make clock-tree``) over every flop and memory clock pin, without
the OCV derates. The mean is sign-off's mean arrival at the port registers (``clock_arrival_clk_func_CORNER_ns`` in
the sign-off report), and the port budgets count from it. The last column is the clock-tree path of the hand-off
Liberty model, for a rising edge at the pin with an ideal slew.

======  =============  =========  ===========  =========  ========================
Corner  Earliest (ns)  Mean (ns)  Latest (ns)  Skew (ns)  Liberty, min to max (ns)
======  =============  =========  ===========  =========  ========================
slow    1.587          1.787      1.898        0.311      1.497 to 1.836
typ     1.010          1.120      1.217        0.207      0.939 to 1.159
fast    0.675          0.740      0.813        0.138      0.627 to 0.771
======  =============  =========  ===========  =========  ========================

The arrivals are the same in shift mode. For balancing, the top level should take the block's clock pin as a sink with
an insertion delay equal to the mean, so that the mean arrival in the block lines up with the clock of the top-level
registers that face its ports. Every register on a port path lies within 0.163 ns of the mean at the slow corner
(sign-off's ``port_skew_ns``). The tree was built at the slow corner, and the largest clock slew at a register is 56 ps
at the typical corner, against a limit of 150 ps.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. A two-flop synchronizer (``u_reset_sync``) samples it for both
assertion and release. The internal reset asserts at the second rising edge of ``clk`` at which ``rst_n`` was sampled
low and releases at the second rising edge at which it was sampled high, so every handshake output changes on a clock
edge. The minimum reset length is 4 cycles of ``clk`` with the clock running (*Kingpost-PIC interface*, Reset). While
the reset is asserted, every ``*_tready`` output, ``tap_tvalid`` and ``soft_out_valid`` are low.

When the internal reset asserts, the ready outputs fall through one gate of the synchronized reset at their pins, a
clocked path that the hand-off Liberty's ``clk`` arcs include. The tap stream's and the through bus's outputs are
registers that the reset tree clears, and they fall through the register's clear pin. The timer leaves those clear
arcs off, so the hand-off Liberty's ``clk`` arcs to these ports do not include these paths. Their latest arrival
after the rising edge at ``clk``, at slow, for each port group (the worst bit of a bus), from ``make reset-clear``,
with the sign-off's extraction and with the crosstalk bound:

====================  ===============================  ===============================
Ports                 Release 2.3 (8ab1992), ns        Main branch, whole run e893204, ns
====================  ===============================  ===============================
``tap_tvalid``        4.488 (4.760 with the bound)     4.721 (4.996 with the bound)
``tap_tlast``         4.413 (4.674)                    4.534 (4.795)
``tap_tdata``         4.615 (4.976)                    4.795 (5.114)
``soft_out_valid``    5.088 (5.587)                    5.552 (6.071)
``soft_out_data``     5.211 (5.734)                    5.930 (6.572)
====================  ===============================  ===============================

At 140 MHz the tap stream meets its 3.5 ns budget on these paths and the through bus misses its 3.9 ns: a receiver of
``soft_out_valid`` that samples at the edge after the reset asserts can see it still high, and take the last soft-bit
word a second time (``signoff/pending``, ``reset-clear``). At 115 MHz every one of these paths meets its budget. The
release 2.3 figures come from its layout rebuilt from 8ab1992 (DEF equal to the release run's) with the sign-off's
timing groups at both grades, timed by ``make reset-clear`` at e893204.

In test mode (``test_mode`` = 1) a multiplexer bypasses the synchronizer, and ``rst_n`` reaches every register's clear
directly, so that the tester controls the reset. ``test_mode`` must therefore be 0 whenever the block works as a
tracker.

In functional mode the block's constraints bound every path from ``rst_n`` to one period and drop its hold check,
since the pin is asynchronous:

.. code-block:: tcl

   set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
   set_false_path -hold -from [get_ports rst_n]

Inside the block the longest such path runs from the pin to the first synchronizer stage. It takes 0.465 ns plus
0.337 ns of setup at the slow corner, which leaves 7.89 ns of the bound. The top level must keep the same bound, from
its own reset source through the wire to ``rst_n`` and on to the first synchronizer stage, with its own
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. A Liberty arc always counts from a clock edge,
so the hand-off Liberty cannot carry this bound, and its ``rst_n`` setup arc is the plain clock check. In shift mode
``rst_n`` is an ordinary timed input with the shift budget, because the tester drives it from the clock edge.

Scan and test
-------------

The block has full scan in 8 chains, from ``scan_in[i]`` to ``scan_out[i]``. Every flop is on a chain, and the
memories are on none. ``scripts/scan_chains.py`` on the final netlist traces all 5,065 scan flops of release
1.1, and in release 1.2 the saturation flag too, a plain flop behind a scan multiplexer selected by ``scan_en``:

======  ==================  ==================  =========
Chain   Length, 1.1         Length, 1.2         Inverted
======  ==================  ==================  =========
0       634                 635                 no
1 to 7  633 each            633 each            no
======  ==================  ==================  =========

The project's scan shift simulation (``make scan-shift`` on the final netlist) shifted a pattern through every chain at
25 MHz and compared 257 or 258 bits of each, with no wrong bit.

=================  ================  ==============  ==============
Port               Functional mode   Shift           Capture
=================  ================  ==============  ==============
``test_mode``      0                 1               1
``scan_en``        0                 1               0
``rst_n``          functional reset  1               1
``clk``            115 MHz           up to 25 MHz    up to 25 MHz
``scan_in[7:0]``   no function       chain inputs    any
``scan_out[7:0]``  no function       chain outputs   chain outputs
=================  ================  ==============  ==============

The top level must hold ``test_mode`` and ``scan_en`` at 0 in functional mode, where the block's constraints hold them
by case analysis. Every clock gate takes its test enable from ``scan_en``, so every unit clock runs while the chains
shift. In functional mode ``scan_in`` and ``scan_out`` keep a budget of a quarter of the period, so that the top level
may leave them connected to its test logic. The memories' test ports are tied off inside the block, so the memories
cannot be tested from the block's ports.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, which the hand-off SDC names with
``-reference_pin`` on every port delay. An input budget is the time after that clock edge by which the top level's
data must have arrived at the pin. An output budget is the time that the top level needs from the pin to its capture
edge, its setup included. Every minimum delay is 0 ns, so the top level must hold each input until that clock edge has
passed.

==========================  ===================================================  ==============  ==============
Interface                   Ports                                                ``func`` (ns)   ``shift`` (ns)
==========================  ===================================================  ==============  ==============
Samples                     ``smp_tdata``, ``smp_tvalid``, ``smp_tlast`` in      4.8             10
                            ``smp_tready`` out                                   4.8             10
Decisions, configuration    ``dec_tdata``, ``dec_tvalid``, ``dec_tlast`` in      3.5             10
                            ``dec_tready`` out                                   3.5             10
Taps                        ``tap_tdata``, ``tap_tvalid``, ``tap_tlast`` out     3.5             10
                            ``tap_tready`` in                                    3.5             10
Through bus                 ``soft_in_data``, ``soft_in_valid`` in               3.9             10
                            ``soft_out_data``, ``soft_out_valid`` out            3.9             10
Scan                        ``scan_en``, ``scan_in`` in                          2.17375         10
                            ``scan_out`` out                                     2.17375         10
Test                        ``test_mode`` in                                     held at 0       10, held at 1
Reset                       ``rst_n`` in                                         max delay       10
                                                                                 8.695
==========================  ===================================================  ==============  ==============

The budgets assume that an ``sg13g2_buf_2`` drives each input and that each output drives 20 fF. A stronger driver or
a smaller load only helps. The constraints also hold every net to a fanout of 8, with 0.26 ns of setup and 50 ps of
hold uncertainty and 5% OCV derates on cells and wires. In ``func``, ``scan_en`` has a case analysis of 0 as well as
its budget.

Through bus
-----------

The through bus carries ``soft_in_data[127:0]`` and ``soft_in_valid`` from the north edge to ``soft_out_data[127:0]``
and ``soft_out_valid`` on the south edge, through two register stages on ``clk``. ``soft_out_valid`` in cycle t equals
``soft_in_valid`` in cycle t - 2, so the latency is exactly two cycles. Each stage loads data only with its valid, so
``soft_out_data`` holds the last valid word while ``soft_out_valid`` is low. The reset clears both stages, and the bus
otherwise runs independently of the tracker.

The pins keep bit order and x position from north to south. Bit i of both buses is at x = 919.68 + 1.44 i um, and both
valid pins are at x = 1104.00 um. The stages are placed in regions of a 200 um spine at the die centre, from x =
911.52 um to x = 1111.68 um, stage 1 from y = 910.98 um to 1013.04 um and stage 2 from y = 434.70 um to 536.76 um. The
top level has 3.9 ns on each side: from the detector's clock edge to a north pin, and from a south pin to the decoder's
register.

The hand-off power report gives the through bus apart, at 2.52 mW at the typical corner with the testbench's traffic,
which stands in for the detector's.

Spare cells
-----------

The block carries 79 groups of spare cells for metal-only changes, one in each 150 um tile of the core that holds
enough logic (*Kingpost-PIC implementation plan*, Spare cells). Each group holds 11 gates and a flop with reset, and
four tie cells hold every input of the group low. The outputs are open. The spare flops have their clock tied low and
their reset asserted, so they are on no clock net and no scan chain and hold 0. They are not among the 5,065 flops
that the tree and the chains reach. The spares have no port, and the top level needs nothing from them. The tables
come from the final DEF of the release 1.1 run at commit 14dacf8.

.. The two tables of this section are the output of scripts/spare_map.py, the generator, on the final DEF of the
   release 1.1 run at commit 14dacf8 (build/flow/results/ihp-sg13g2/kingpost/base/6_final.def). Regenerate
   them with python3 scripts/spare_map.py --def DEF --lef CELLS.lef rather than editing them.

======================================  ==================  ==========  ============  ==================
Cells                                   Master              In a group  In the block  Area a group (um2)
======================================  ==================  ==========  ============  ==================
``aoi21``                               ``sg13g2_a21oi_1``  1           79            9.1
``aoi22``                               ``sg13g2_a22oi_1``  1           79            10.9
``buffer0``                             ``sg13g2_buf_2``    1           79            9.1
``buffer1``                             ``sg13g2_buf_4``    1           79            14.5
``flop``                                ``sg13g2_dfrbp_1``  1           79            52.6
``inverter0``, ``inverter1``            ``sg13g2_inv_1``    2           158           10.9
``mux``                                 ``sg13g2_mux2_1``   1           79            18.1
``nand0``, ``nand1``                    ``sg13g2_nand2_1``  2           158           14.5
``nor0``, ``nor1``                      ``sg13g2_nor2_1``   2           158           14.5
``tie0``, ``tie1``, ``tie2``, ``tie3``  ``sg13g2_tielo``    4           316           29.0
Group                                                       16          1264          183.3
======================================  ==================  ==========  ============  ==================

===============  =============  =============  ===========  ================
Group            Centre x (um)  Centre y (um)  Extent (um)  Flop at (um)
===============  =============  =============  ===========  ================
``spare_05_08``  886.3          1300.3         56.2 x 15.1  863.52, 1296.54
``spare_06_08``  1015.9         1343.8         40.8 x 11.3  995.52, 1338.12
``spare_07_08``  1135.0         1343.8         37.0 x 11.3  1116.48, 1338.12
``spare_00_07``  95.3           1152.9         30.2 x 15.1  82.56, 1145.34
``spare_01_07``  262.8          1152.9         33.1 x 15.1  246.24, 1145.34
``spare_02_07``  407.8          1152.9         39.8 x 15.1  387.84, 1149.12
``spare_03_07``  562.1          1152.9         34.6 x 15.1  551.04, 1145.34
``spare_04_07``  709.4          1154.8         29.8 x 11.3  700.80, 1149.12
``spare_05_07``  862.3          1168.0         34.1 x 15.1  849.60, 1164.24
``spare_06_07``  1008.7         1169.9         29.3 x 11.3  994.08, 1164.24
``spare_07_07``  1153.9         1169.9         25.9 x 11.3  1145.76, 1164.24
``spare_08_07``  1307.5         1152.9         27.8 x 15.1  1307.52, 1152.90
``spare_09_07``  1459.7         1152.9         37.4 x 15.1  1459.68, 1145.34
``spare_10_07``  1607.3         1152.9         34.1 x 15.1  1599.36, 1145.34
``spare_11_07``  1763.0         1152.9         28.8 x 15.1  1748.64, 1145.34
``spare_12_07``  1921.0         1154.8         27.8 x 11.3  1907.04, 1149.12
``spare_00_06``  91.9           1028.2         33.1 x 7.6   75.36, 1024.38
``spare_01_06``  263.5          1030.0         35.5 x 11.3  246.72, 1024.38
``spare_02_06``  406.3          1030.0         26.4 x 11.3  393.12, 1024.38
``spare_03_06``  560.6          1028.2         33.6 x 15.1  548.16, 1020.60
``spare_04_06``  704.4          1028.2         31.2 x 15.1  688.80, 1024.38
``spare_05_06``  854.4          1024.4         28.8 x 15.1  840.00, 1020.60
``spare_06_06``  1000.6         1026.3         42.7 x 18.9  1000.80, 1020.60
``spare_07_06``  1162.1         1024.4         37.4 x 15.1  1163.04, 1016.82
``spare_08_06``  1308.2         1026.3         34.1 x 11.3  1291.20, 1020.60
``spare_09_06``  1460.9         1024.4         31.2 x 15.1  1446.72, 1016.82
``spare_10_06``  1609.2         1026.3         32.2 x 11.3  1596.48, 1020.60
``spare_11_06``  1766.2         1024.4         34.1 x 15.1  1754.40, 1016.82
``spare_12_06``  1926.0         1026.3         41.8 x 11.3  1905.12, 1020.60
``spare_05_05``  882.2          875.1          37.4 x 11.3  863.52, 869.40
``spare_06_05``  1013.5         873.2          36.0 x 15.1  995.52, 869.40
``spare_07_05``  1159.0         875.1          32.2 x 11.3  1142.88, 869.40
``spare_08_05``  1309.9         873.2          32.6 x 7.6   1295.52, 869.40
``spare_09_05``  1456.6         873.2          31.2 x 15.1  1440.96, 869.40
``spare_10_05``  1602.5         903.4          37.9 x 7.6   1583.52, 899.64
``spare_11_05``  1759.4         916.6          30.2 x 18.9  1753.44, 907.20
``spare_12_05``  1920.5         918.5          22.1 x 15.1  1915.20, 910.98
``spare_05_04``  886.6          723.9          35.5 x 11.3  868.80, 718.20
``spare_06_04``  1012.1         723.9          34.1 x 11.3  995.04, 718.20
``spare_07_04``  1158.5         723.9          22.6 x 11.3  1150.08, 718.20
``spare_08_04``  1307.8         722.0          45.6 x 15.1  1284.96, 714.42
``spare_09_04``  1456.8         723.9          27.8 x 11.3  1442.88, 718.20
``spare_05_03``  881.8          576.5          30.7 x 11.3  869.76, 570.78
``spare_06_03``  1011.1         578.3          37.0 x 15.1  992.64, 570.78
``spare_07_03``  1157.5         572.7          35.0 x 18.9  1146.24, 563.22
``spare_08_03``  1304.9         570.8          28.3 x 15.1  1290.72, 563.22
``spare_09_03``  1461.4         574.6          32.2 x 15.1  1445.28, 567.00
``spare_10_03``  1602.0         538.6          36.0 x 18.9  1605.60, 529.20
``spare_11_03``  1758.7         531.1          29.8 x 11.3  1750.56, 525.42
``spare_12_03``  1920.2         531.1          30.2 x 11.3  1905.12, 525.42
``spare_00_02``  94.6           417.7          28.8 x 11.3  86.40, 412.02
``spare_01_02``  263.0          417.7          35.5 x 11.3  246.24, 412.02
``spare_02_02``  408.0          417.7          37.4 x 11.3  389.28, 412.02
``spare_03_02``  559.0          415.8          32.2 x 7.6   542.88, 412.02
``spare_04_02``  708.7          417.7          25.4 x 18.9  696.00, 408.24
``spare_05_02``  861.6          425.2          35.5 x 11.3  843.84, 419.58
``spare_06_02``  1004.9         423.4          33.1 x 15.1  988.32, 419.58
``spare_07_02``  1158.7         423.4          27.8 x 15.1  1153.92, 415.80
``spare_08_02``  1309.9         423.4          25.9 x 15.1  1296.96, 415.80
``spare_09_02``  1457.0         423.4          19.7 x 15.1  1447.20, 415.80
``spare_10_02``  1609.4         427.1          25.9 x 15.1  1596.48, 419.58
``spare_11_02``  1760.4         425.2          37.0 x 11.3  1748.16, 419.58
``spare_12_02``  1926.0         423.4          39.8 x 7.6   1906.08, 419.58
``spare_00_01``  94.1           292.9          28.8 x 11.3  83.04, 291.06
``spare_01_01``  259.9          296.7          34.1 x 11.3  247.20, 291.06
``spare_02_01``  409.0          294.8          42.2 x 7.6   387.84, 294.84
``spare_03_01``  559.7          294.8          35.5 x 7.6   541.92, 291.06
``spare_04_01``  709.4          294.8          34.6 x 7.6   692.16, 291.06
``spare_05_01``  860.6          277.8          34.6 x 11.3  858.24, 275.94
``spare_06_01``  1007.3         268.4          25.4 x 15.1  1005.60, 260.82
``spare_07_01``  1153.9         279.7          28.8 x 15.1  1139.52, 272.16
``spare_08_01``  1313.8         292.9          33.6 x 18.9  1302.72, 283.50
``spare_09_01``  1457.3         296.7          36.5 x 11.3  1440.96, 291.06
``spare_10_01``  1605.4         296.7          25.4 x 11.3  1592.64, 291.06
``spare_11_01``  1754.9         296.7          26.9 x 11.3  1748.16, 291.06
``spare_12_01``  1926.0         294.8          34.1 x 7.6   1908.96, 291.06
``spare_05_00``  880.6          104.0          38.9 x 11.3  865.92, 102.06
``spare_06_00``  1013.0         102.1          31.2 x 15.1  1001.28, 94.50
``spare_07_00``  1132.6         104.0          29.3 x 11.3  1117.92, 98.28
===============  =============  =============  ===========  ================

Release 1.2 takes 21 of these spares for the saturation flag (*Saturation flag ECO*), listed below from the ECO
layout of the run with the flag on a scan chain (``scripts/spare_map.py --used``, with the list that the ECO script
writes). The flop of ``spare_07_07`` now holds the flag under the register's name, on a clock leaf and a reset leaf,
and the multiplexer of the same group is its scan stage on chain 0. The other 1,243 spares stay as they were.

=========================  ==================  ================  ===================================  ================================================
Spare                      Master              At (um)           Name now                             Use
=========================  ==================  ================  ===================================  ================================================
``spare_05_06_buffer0``    ``sg13g2_buf_2``    858.24, 1028.16   ``spare_05_06_buffer0``              tap of _01189_
``spare_05_07_buffer0``    ``sg13g2_buf_2``    861.60, 1171.80   ``spare_05_07_buffer0``              tap of _01179_
``spare_06_06_buffer0``    ``sg13g2_buf_2``    1019.52, 1024.38  ``spare_06_06_buffer0``              tap of _01178_
``spare_06_06_nor0``       ``sg13g2_nor2_1``   1015.68, 1024.38  ``spare_06_06_nor0``                 gate _15_ of the new logic
``spare_07_06_buffer0``    ``sg13g2_buf_2``    1158.72, 1024.38  ``spare_07_06_buffer0``              tap of u_norm.sum_valid
``spare_07_06_inverter0``  ``sg13g2_inv_1``    1164.48, 1020.60  ``spare_07_06_inverter0``            gate _14_ of the new logic
``spare_07_06_nor1``       ``sg13g2_nor2_1``   1150.56, 1020.60  ``spare_07_06_nor1``                 gate _16_ of the new logic
``spare_07_07_aoi21``      ``sg13g2_a21oi_1``  1149.60, 1168.02  ``spare_07_07_aoi21``                gate _17_ of the new logic
``spare_07_07_buffer0``    ``sg13g2_buf_2``    1145.76, 1171.80  ``spare_07_07_buffer0``              tap of _16491_
``spare_07_07_flop``       ``sg13g2_dfrbp_1``  1145.76, 1164.24  ``u_tap_out.saturated$_DFFE_PN0P_``  register u_tap_out.saturated
``spare_07_07_inverter1``  ``sg13g2_inv_1``    1152.00, 1168.02  ``spare_07_07_inverter1``            gate _11_ of the new logic
``spare_07_07_mux``        ``sg13g2_mux2_1``   1140.96, 1171.80  ``spare_07_07_mux``                  scan multiplexer of register u_tap_out.saturated
``spare_07_07_nor1``       ``sg13g2_nor2_1``   1154.88, 1168.02  ``spare_07_07_nor1``                 gate _18_ of the new logic
``spare_07_08_aoi21``      ``sg13g2_a21oi_1``  1129.44, 1341.90  ``spare_07_08_aoi21``                gate _09_ of the new logic
``spare_07_08_buffer0``    ``sg13g2_buf_2``    1143.84, 1341.90  ``spare_07_08_buffer0``              tap of net5676
``spare_07_08_inverter1``  ``sg13g2_inv_1``    1133.76, 1338.12  ``spare_07_08_inverter1``            gate _10_ of the new logic
``spare_08_05_buffer0``    ``sg13g2_buf_2``    1305.60, 873.18   ``spare_08_05_buffer0``              tap of _16893_
``spare_08_06_aoi21``      ``sg13g2_a21oi_1``  1298.40, 1024.38  ``spare_08_06_aoi21``                gate _13_ of the new logic
``spare_08_06_buffer0``    ``sg13g2_buf_2``    1317.60, 1020.60  ``spare_08_06_buffer0``              tap of _16540_
``spare_08_06_inverter1``  ``sg13g2_inv_1``    1309.44, 1020.60  ``spare_08_06_inverter1``            gate _12_ of the new logic
``spare_09_06_buffer0``    ``sg13g2_buf_2``    1452.00, 1024.38  ``spare_09_06_buffer0``              tap of _16848_
=========================  ==================  ================  ===================================  ================================================

``python3 scripts/spare_map.py --def DEF --lef CELLS.lef --test`` checks the script itself: it must print the tables
for the DEF and fail on a copy of it without one spare flop.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed layout and from the whole sign-off run, and
lists them with their checksums and the commit in ``MANIFEST.rst``. It first checks that the sign-off report names the
final DEF and GDS with their present checksums, since the parasitics come from sign-off.

============================  ==========================================  ==========================================
File                          Contents                                    How it is made
============================  ==========================================  ==========================================
``kingpost.gds``              Layout, merged with cells and memories      Copy of the final GDS that sign-off read
``kingpost.lef``              Abstract at the die size                    The router's abstract of the final
                                                                          database, every used layer blocked but
                                                                          for an opening around each pin
``kingpost.v``                Routed netlist with the antenna diodes      Copy of the final netlist
``kingpost_CORNER.spef``      Parasitics at each corner                   Copy of sign-off's own extraction
``kingpost_func.sdc``,        Constraints of each mode, read alone        ``constraints/kingpost.sdc`` resolved,
``kingpost_shift.sdc``                                                    with one reference pin
``kingpost_CORNER.lib``       Timing model at each corner                 The router's timing model, from the
                                                                          ``func`` constraints
``power.rst``                 Power at full load, partial load and idle   Formatted from ``make power``
``MANIFEST.rst``              The list, checksums and commit              ``scripts/handoff_manifest.py``
============================  ==========================================  ==========================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with the memories' fast view at -55 C.
``make handoff-check`` checks each view against the layout or the sign-off run, and ``make handoff-check-bad`` gives
each check a bad view that it must fail. ``make signoff`` runs both. In the release run:

==========  ========================================================================  ==================================
Check       What it compares                                                          Result
==========  ========================================================================  ==================================
Inputs      The final DEF and GDS against the checksums in the sign-off report        Pass
LEF         Size, each pin's direction and shapes against the final DEF, supply       Pass, 375 signal pins and 40
            pins on TopMetal1, obstructions on Metal1 to TopMetal1 with an            supply shapes a net
            opening around each pin, nothing on TopMetal2 or TopVia2
SDC         Only SDC commands, no variables, a reason above each exception, one       Pass, within 1.2 ps in both
            reference pin, and the worst setup and hold of a fresh session at each    modes
            corner within 5 ps of sign-off's
Liberty     Every port arc of the model against the port timing of the session        Pass, within 4.3 ps
            that wrote it, within 5 ps
Netlist     Instances and their cells against the final DEF's connected               Pass, 38,660 instances with
            components                                                                2,009 antenna diodes
Bad views   A LEF with an output clock pin, a moved pin and a TopMetal2 shape, an     Each fails with the expected
            SDC without reference pins, the slow model against the fast session,      errors
            and a netlist without a scan flop and a diode
==========  ========================================================================  ==================================

Since release 1.0 the LEF leaves an opening around each pin. The router writes every used layer blocked over the
whole die, and ``scripts/handoff_lef_cut.py`` opens each pin shape by the least spacing of its layer (0.21 um on Metal2
and Metal3, 1.64 um on TopMetal1). A top-level wire reaches a signal pin on the pin's own layer from outside the die,
through an opening 0.62 um wide, since the layers above and below the pin stay blocked. TopVia2 can land anywhere on a
supply strap. The LEF check now also requires that the obstructions and these openings cover the die, that no
obstruction comes within the spacing of a pin, and that every signal pin lies on the die edge.

``make handoff-check-pin-access`` routes a top level of the LEF alone, with the die 40.32 um (x) and 41.58 um (y)
larger all round, each top pin in line with its block pin, and TopMetal2 straps every 150 um a net with TopVia2 onto
the block's straps. It then holds every top-level wire and via to the block's obstructions, because the router itself
reaches an edge pin through an obstruction. Its bad input is the release 1.0 LEF. On the release layout (*Pin access
from the top level on the hand-off LEF*):

==============================================  ================  ================
Pin-access trial                                This LEF          Release 1.0 LEF
==============================================  ================  ================
Signal nets routed and joined to both pins      375 of 375        375 of 375
Router violations                               0                 0
Signal nets within the spacing of an            0                 375
obstruction
Supply straps with a TopVia2 clear of the       80 of 80, 9 each  0 of 80
obstructions
==============================================  ================  ================

The reference pin of the hand-off SDC is ``u_dec_in.cfg_mid_code[477]$_DFFE_PN0P_/CLK``, the register clock pin nearest
the mean arrival with all three corners loaded. Sign-off's worst slacks, which the SDC check compares with, are setup
+0.698 ns (slow) and hold +0.093 ns (fast) in ``func``, and setup +17.28 ns and hold +0.093 ns in ``shift``.

What was not checked
--------------------

* A top-level wire reaches a signal pin only on the pin's own layer from outside the die, through an opening of the
  layer's least spacing, and no via can land on a signal pin. A router that keeps more than the least spacing from
  obstructions (the spacing tables reach 0.24 um for wide shapes) cannot fit a wire into the 0.62 um openings. The
  pin-access trial routes straight 40 um wires in orientation R0, and its antenna ratios and DRC were not checked.
* No Liberty arc can hold the ``rst_n`` max delay, so the top level must carry it in its own constraints (see
  `Reset`_).
* The Liberty model is written for ``func`` alone, and its delays hold no derate. Shift mode at the top level needs the
  netlist, the SPEF and ``kingpost_shift.sdc``.
* The hand-off SDC counts every budget from one reference pin at all three corners, where sign-off picks the pin
  nearest the mean at each corner. The worst slacks of the two differ by up to 1.2 ps.
* The memories' timing and power come from the kit's Liberty views, with the fast view at -55 C against the cells'
  -40 C. The memories' test ports are tied off, so they cannot be tested from outside.
* The static drop assumes ideal feed points where the top level's TopMetal2 straps cross the block's TopMetal1 straps,
  and leaves out the top level's own drop. The dynamic droop was not simulated.
* Of the hold slack at the fast corner (+0.093 ns), the plan keeps 30 ps for what the top level can take away
  (*Kingpost-PIC implementation plan*, ECO stage and hold margin): coupling to the top level's TopMetal2 wires, tree
  variation and the edge at the clock pin. A flat extraction with the top level was not run.
* The block was checked in orientation R0 alone.
