Layout trials for release 2.1
=============================

Release 2.0's layout (42533a9) passes sign-off at 140 MHz, but with the kit's own cell views (0.1.4) its worst
setup at slow is -0.161 ns, its flops spread over 0.479 ns at slow while the plan asked the tree builder for 0.15 ns,
and its busy-cycle droop was estimated at 12.7% of VDD. Each trial below ran the flow from release 2.0's database in a
build folder of its own (4 threads, 2 to 3 minutes from the tree to GDS), restarting at the stage that the change
touches, and was judged by ``signoff run --only slack,electrical,clocks`` on its own extraction, by the own clock-tree
and clock-slew reports on that extraction, by the worst setup with the kit's views (the ``make kit-view-setup``
script), and by a power estimate at the typical corner with release 2.0's full-load activity (new nets take the
timer's propagated activity, so the estimate only ranks trials; ``make power`` gives the real figure).

Trial A rebuilt release 2.0's flow unchanged and gave the same DEF and GDS digests, so the trials start from a
reproduced layout.

=====  ===================================================  ==========  =========  =========  =========  ==========  ==========  ===================
Trial  Change                                               Setup (ns)  Kit views  Hold (ns)  Skew (ns)  Tree cells  Clock (mW)  Checks
=====  ===================================================  ==========  =========  =========  =========  ==========  ==========  ===================
A      Release 2.0's flow                                   +0.150      -0.161     +0.071     0.485      1,623       5.89        pass
B      Skew limit 0.25 ns, no bound on tree wires           +0.267      +0.126     +0.088     0.396      1,685       5.79        pass
C      Tree built without timing, limit 0.15 ns             +0.348      +0.111     +0.072     0.372      1,232       5.65        pass
D      Tree of buffers only                                 +0.300      +0.067     +0.091     0.363      1,091       6.00        pass
E      A from synthesis, decap held in the ECO stage        +0.148      -0.163     +0.042     0.485      1,623       5.90        pass
F      Kit's views at slow in the flow, B's tree            +0.476      +0.286     +0.037     0.196      1,034       5.85        hold under 0.04 ns
G      Kit's views, A's tree settings                       +0.332      +0.224     +0.040     0.411      1,163       6.38        electrical fails
H      Kit's views, tree without timing at 0.15 ns          +0.267      +0.239     +0.061     0.342      1,196       6.31        clock tree fails
I      F with 2,000 pF of decap by the charge map           +0.494      +0.304     +0.037     0.194      1,034       5.86        pass
K      F with the memory clocks' wider search               +0.356      +0.271     +0.047     0.223      1,034       5.90        clock slew 0.151 ns
L      K with tree wires held to 400 um                     +0.481      +0.278     +0.055     0.245      1,052       5.91        pass
M      K with tree wires held to 300 um                     +0.477      +0.359     +0.046     0.285      1,077       5.86        pass
N      M with 2,150 pF of decap by the charge map           +0.477      +0.363     +0.046     0.284      1,077       5.86        pass
P      N's settings in the flow's settings, from placement  +0.477      +0.363     +0.046     0.284      1,077       5.86        pass
Q      P with the charge map of the measured slot           +0.477      +0.363     +0.046     0.284      1,077       5.86        pass
=====  ===================================================  ==========  =========  =========  =========  ==========  ==========  ===================

Setup and hold are the sign-off's worst slacks (setup at slow, hold at fast, functional and shift modes), "kit views"
the worst setup at slow with the kit's 0.1.4 views on the same extraction, skew the spread of the flops' clock arrival
at slow without derates (own clock-tree report), and clock the timer's Clock group at full load.

Decap lost in the ECO stage
---------------------------

Reading the placement for the decap map showed that release 2.0's final DEF holds no decap cell. Detailed routing
started with 35,505 of them (1,200 pF), but the ECO stage's clock-slew round edits the routed block through the
router's incremental mode, which takes out every filler that is neither fixed nor dont_touch, and the decap cells
are fillers by their LEF class. The fill laid after the repair is plain, so none came back:

::

  [INFO DPL-0056] Placed 35505 decap cells. Total capacitance: 0.001200        (5_2_route.log)
  [INFO ECO-0031] The fillers are out. filler_placement puts them back once the design is routed.   (6_1_fill.log)

The clock-slew round came in after release 1.0. Release 1.1, rebuilt here from 14dacf8, also places 35,529 decap
cells before detailed routing and ends with none, and release 1.2 is an ECO on that database, so releases 1.1, 1.2
and 2.0 all shipped without decap, although the plan and the integration notes said 1.2 nF. The ECO stage now sets the decap cells dont_touch before its first edit
(trial E: 35,505 decap cells in the final DEF, and the repair found room in the plain fill), and ``make decap-check``
fails a final layout whose decap falls short of the flow's target (``make decap-check-bad`` gives it release 2.0's
state, a layout without decap cells).

Tree
----

Release 2.0's tree settings asked for 0.15 ns of skew and no wire over 250 um. The builder's own messages on that run
say why it ended at 0.278 ns and 16 levels:

::

  [INFO CTS-0911] The tree is balanced: 176 ps are kept back for what cells, legalizing and routing may add to a tree
  with skew on purpose (they mostly add less), which takes up the limit of 150 ps. A limit of about 250 ps leaves room.
  [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart, or the tree would be too large.
  Cells stand up to 635 um apart.
  [INFO CTS-0017]     Max level of the clock tree: 16.
  [INFO CTS-0901]  Latency 1669.9 - 1947.8 ps, skew 277.8 ps, largest slew at a register 135.4 ps, wire 153068 um

With a limit of 0.25 ns (B) the builder balanced to 0.396 ns on the routed block and gained 0.12 ns of setup. Timing
the layout with the kit's views (F) changed the tree most: the builder took buffers instead of inverter pairs, 1,029
cells and 11 levels, and the flops spread over 0.196 ns. Two corner memories then found no early enough tap within
400 um, so their clocks did not lead their input registers (``u_rep2`` 0.177 ns and ``u_slot1`` 0.200 ns at slow),
and the slot buffer's write data had the worst hold, +0.037 ns at fast. The memory clocks now search again within
800 um when no tap within 400 um lands within 0.15 ns of the aim (K: every 512x64 leads by 0.39 to 0.74 ns at slow,
hold +0.047 ns). Without a bound on the wires the upper levels of the replica-sum unit's gated tree drove long wires
and left 0.151 ns at ``clkbuf_3_6_0_clk/A`` (K), so the bound came back at 300 um (M), where the worst clock pin is
0.134 ns.

The trees draw nearly the same power whatever their cell count (5.65 to 6.00 mW in the Clock group for 1,034 to
1,685 cells): the charge goes into the wires and clock pins. Trees built without timing (C, H) or of buffers alone (D)
drew no less, and H missed the memory leads.

Power recovery
--------------

The router's power recovery (``repair_timing -recover_power 100`` with a 0.1 ns setup margin) on trial F's tree gave
back 0.12 ns of setup for 0.5% of power by the router's own estimate, so it was not taken. A first attempt at it as a
flow setting (trial J) never ran, since the flow clears variables of the environment that it does not know.

Decap by the charge map
-----------------------

The decap now goes by a map of the charge that each 150 um tile draws (``flow/decap_map.tsv``), with a tenth of each
tile's free sites kept. With 2,000 pF (I) and 2,150 pF (N) asked, routing and timing were unchanged. The rows take at
most 2,184 pF with that reserve (2,062 pF with 15% kept), measured by placing 3,000 pF on trial K's routed database.

Trial P ran N's settings from the committed flow settings rather than from the command line and gave the same
figures. Trial Q placed the decap by the charge map of release 2.0's measured slot and gave the same timing; its
layout is the one that the release run rebuilt (the same DEF checksum).
