Layout trials at 140 MHz
========================

From release 1.2's scripts at 140 MHz to the release 2.0 flow, each trial a whole flow from synthesis to GDS in a
build folder of its own (8 threads, 1 to 3 minutes), judged by the sign-off's ``--only slack,electrical,clocks`` on
its own extraction, and by the project's checks named below. Trial A was judged at global route only, and trial B on
the flow's own extraction. The starting point, release 1.2's layout at 7.142 ns, is in
``runs/2026-12-25-140mhz-start.rst``.

=====  =============================================================  ==========  ==========  ===========================
Trial  Change from the trial before                                   Setup (ns)  Hold (ns)   Sign-off checks
=====  =============================================================  ==========  ==========  ===========================
A      Release 1.2's flow with the 140 MHz constraints                -0.31 (1)   not read    not run
B      Ready gates fed beside the reset tree, port buffers at their   -0.253 (2)  not read    not run
       pins, no gate cloning
C      Gates that two port cones share left to placement, reset       -0.460      +0.098      slack fails (352 ends)
       synchronizer in the sample front end
D      Two-cycle read (RTL and constraints), 512x64 clocks lead       +0.197      +0.092      electrical fails (3 pins)
       their input registers, ECO margins 0.07 and 0.1 ns
E      Repair 10% under the transition limit                          +0.433      +0.090      electrical fails (7 pins)
F      256x32 clocks lead their capture registers by 0.3 ns,          +0.405      +0.087      electrical fails (5 pins)
       routed repair with the slew margin
G      Routed repair without the smallest buffer                      +0.405      +0.087      electrical fails (1 pin)
H      Repair 20% under the limit                                     +0.345      +0.096      electrical fails (1 pin)
I      Routed repair to 0.71 / 1.12 ns                                +0.345      +0.091      electrical fails (1 pin)
J      Buffer beside a clock gate, routed repair in extra rounds      +0.450      +0.070      pass; own clock slew fails
K      No tree wire longer than 250 um                                +0.267      +0.094      pass
N      rst_n's port buffer held at its pin                            +0.198      +0.067      pass; own checks below
Q      Synthesis without the read's exception (below)                 +0.150      +0.071      pass; own checks below
=====  =============================================================  ==========  ==========  ===========================

(1) Global route, placement parasitics, the layout's own constraint mode. (2) Flow extraction, worst of the 512x64
reads; the worst other path was the sample inputs at +0.145 ns.

Ports and front ends
--------------------

In trial A the sample interface's ready output came through the reset tree, and repair cloned the synchronizer's
second stage to mend it, which the crossing check would fail. In trial B the ready gates take the synchronizer's
output through a buffer of their own, beside the tree, and gate cloning is off: the synchronizer-to-``smp_tready``
path went from -0.540 ns at global route to +0.459 ns at the end (flow extraction). The sample inputs were at
+0.145 ns, because one gate of the sample writer's next state, which the decision port's cone meets too, stood in the
decision front end 800 um away. Trial C leaves such gates to placement and puts the synchronizer in the sample front
end: sample inputs +0.470 ns, ``smp_tready`` +0.395 ns on the sign-off's extraction, limited by the writer's buffer
select, not by the reset.

The read
--------

In trial C every failing endpoint of the sign-off's slack check, 352 of 352, was a capture register of a 512x64 read
(-0.460 ns), as the plan expected. From trial D on, the read takes two cycles and keeps about 6.5 ns, and the worst
path became the 256x32 read into the normalizer (+0.197 ns), which the 0.3 ns lead of trial F moved to +0.405 ns.

Transitions and the clock tree
------------------------------

Trials D to I each left a few pins over the 0.71 ns data transition limit at the slow corner, where the sign-off
scales the extracted capacitance by 1.12. First the ECO stage's hold buffers of the smallest size on the through bus's
long input nets (0.720 to 0.767 ns), then single long nets in the replica-sum pipeline (0.717 and 0.7114 ns). A
margin on repair alone did not reach them, since the routed repair mends limits only in its extra rounds. Trial J
passes the sign-off's electrical check, and its routed repair mended 11 pins over 0.634 ns on its own extraction.

In trial J a clock gate had a long wire to the first cell of its tree (0.170 ns at a tree pin, on the placement
estimate), and the gate has one size only: a buffer beside the gate mended it. The replica-sum unit's gated tree spans
the die, since the capture registers stand along each memory's pin edge, and the project's clock-slew check found
0.159 ns at slow on its leaves behind the largest buffer. Trial K bounds the tree's wires to 250 um (the tree builder's
``-distance_between_buffers``): worst tree pin 0.129 ns on the ECO's extraction.

Port buffers
------------

The port-net check of trial K found ``rst_n``'s buffer 135.7 um from its pin. Its pin stands beside ``clk``'s, where the
tree puts its root cells, and the tree step's legalization moved the buffer down through the decision front end.
Trial N holds that buffer at its pin: every cell of every port net within 64.6 um of its pin (``make
port-buffers-check``), and the worst clock-tree pin at 0.139 ns at slow (``make clock-slew`` on the sign-off's
extraction, every corner and mode). Trials K to N differ in place only, and their setup figures (+0.198 to
+0.450 ns) show how far a small change moves the worst path, which is the 256x32 read or the sample front end.

Synthesis
---------

A CI run on trial N's commit failed the floorplan check (utilization 55.83% at the floorplan, not 54%) and the
gated-flop count on the synthesized netlist (70.87%, limit 90%, with 1,354 free-running flops outside the through
bus). With the two-cycle exception through the memories' outputs in its constraints, synthesis had inferred 16 clock
gates for 128 bits, against 516 for 3,907 without it, and built 36,547 cells (541,862 um2 before scan) against
28,592 (487,667 um2). Written from the memory cells instead of through their outputs, the exception still left the
352 capture registers without a gate (472 gates, 29,542 cells). Trial Q takes the exception back in synthesis alone,
as the synthesis script already does for the reset's bound, while layout and sign-off read it. Its floorplan starts
at 54.22%, 5,048 of 5,094 flops are gated (99.10%), and the sign-off's slack, electrical and clocks pass with setup
+0.150 ns at slow and hold +0.071 ns; the port-net check (farthest cell 68.5 um) and the clock-slew check (0.139 ns
at slow) pass too. Trials D to N therefore ran on the larger netlist, and their figures are not those of the release.

What was not run
----------------

Whole sign-off, DRC, LVS, power and IR on the trials; they are in the release run.
