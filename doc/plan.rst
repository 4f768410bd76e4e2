Kingpost-PIC implementation plan
================================

Kingpost-PIC is the channel tracker of our TD-SCDMA terminal modem. For every received slot of 864 chips it refines the
16-tap channel estimates of the serving cell and up to three co-channel neighbours by parallel interference
cancellation, over one to three stages, and sends the refined taps north. It also carries the detector's 128-bit
soft-bit bus south to the channel decoder through two register stages. The block is flat, with one level named
``kingpost``, one clock ``clk`` and one reset ``rst_n``, and is built in IHP SG13G2. It routes on Metal1 to TopMetal1.

Release 2.0 is a 140 MHz grade (7.142 ns) of the block with release 1.2's function, in the outline and pin map of
releases 1.0 to 1.2, which ran at 115 MHz (8.695 ns). Every bar of the 140 MHz limits is at least as tight as at
115 MHz, so the 140 MHz layout also serves the 115 MHz grade. Release 2.1 keeps release 2.0's RTL and pins and
changes the layout: it is timed with the kit's own cell views, its clock tree is rebuilt, and its decap is sized from
the measured busy-cycle charge and kept through the ECO stage. This note describes release 2.1.

What is seen at the ports, the packet formats, the register map and the arithmetic are in the interface note
(*Kingpost-PIC interface*). This note covers how the block is built and why its sizes are what they are.

Processing and the slot budget
------------------------------

A slot runs in phases of one cell each. A convolution phase forms a cell's replica from its taps and chips. A
correlation phase correlates the cell's residual with its chips and gives 16 new taps. A slot runs one convolution per
active cell over the seed taps, and then, for each stage, every correlation followed by every convolution. The last
stage needs no convolution.

Each lane does one complex multiply-accumulate per cycle. With L lanes a phase covers the 16 taps in P = ceil(16 / L)
passes or sub-cycles, so it takes 864 P cycles plus a short drain. At L = 8 that is 1,728 cycles. Four cells and three
stages need 4 + 3 x 4 + 2 x 4 = 24 phases, which is 41,472 cycles, and we allow about 600 more for pipeline fills and
memory traffic.

The slot lasts 675 us, which is 77,625 cycles at 115 MHz and 94,500 at 140 MHz. The budget is 77,600 cycles in both
grades from the last sample of a slot to the last word of its tap packet. Processing cannot start before the decisions
arrive, and the detector sends them at most 20,000 cycles after the slot's last sample. At 8 lanes the slot therefore
needs about 20,000 + 177 + 42,100 + 65 = 62,300 cycles, where 177 words of decisions and 65 words of taps are the
packet lengths at four cells. At 6 or 7 lanes P is 3 and the slot needs about 82,600 cycles, and at 4 or 5 lanes only
two stages fit. The lane count is therefore 8 unless the first synthesis shows a cell count far from the estimate (see
`Lane count`_).

Units
-----

====================  ==================  ======================================================================
Unit                  Module              Job
====================  ==================  ======================================================================
Sample writer         ``kp_smp_in``       Frames slots, packs two chips a word into the free slot buffer
Stream parser         ``kp_dec_in``       Configuration registers, initial taps, decisions, slot pairing and the lock
Sequencer             ``kp_seq``          Slot, stage, cell and phase schedule, addresses, lane enables, stalls
Chip generator        ``kp_chipgen``      Midamble and data chips, gains, scrambling and rotation
Replica-sum pipeline  ``kp_repsum``       Four-replica sum, own-replica removal, stage weighting, residual
MAC lane (x L)        ``kp_lane``         Complex multiply with operand isolation, 28-bit accumulator
Tap normalizer        ``kp_norm``         Correlation sums to 12-bit taps, convolution sums to replica samples
Tap writer            ``kp_tap_out``      One tap packet a slot
Through bus           ``kp_thru``         Two register stages on the soft-bit bus
Wrappers              ``kp_sram_512x64``  Every macro, clock gate and synchronizer is instantiated only through these
                      ``kp_sram_256x32``
                      ``kp_clock_gate``
                      ``kp_reset_sync``
====================  ==================  ======================================================================

Memories
--------

================  ================================  ===================================================
Instance          Macro                             Contents
================  ================================  ===================================================
``u_slot0``,      RM_IHPSG13_1P_512x64_c2_bm_bist   Double-buffered slot, 432 words of two samples
``u_slot1``
``u_rep0`` ..     RM_IHPSG13_1P_512x64_c2_bm_bist   Replica of one cell each, 432 words of two replica samples
``u_rep3``
``u_taps``        RM_IHPSG13_1P_256x32_c2_bm_bist   Four tap sets of 16 taps for each cell, one tap a word
``u_decs``        RM_IHPSG13_1P_256x32_c2_bm_bist   Decisions, one word for each symbol and cell, 176 words
================  ================================  ===================================================

The memories are single-port. A word holds two chips and the lanes take one chip a cycle, so a memory is read at most
every other cycle in a correlation phase. A convolution phase writes one replica word every 2P cycles. No memory is
read and written on the same address in one cycle: the slot buffer that the writer fills is never the one being
processed, the decision memory is written only outside the lock, and the tap memory's writers and readers are
arbitrated with the parser first, processing second and the tap writer last.

The tap memory address is {set, cell, tap}. Set 0 holds each cell's latest final taps, sets 1 and 2 the results of
stages 1 and 2, and set 3 the loaded taps. The BIST ports are tied off, the bit masks are tied high, and A_DLY is tied
high as the macro's datasheet asks.

Two-cycle read
~~~~~~~~~~~~~~

The 512x64 macro's read cannot close in one cycle at 7.142 ns. Its clock-to-output at slow_1p08V_125C is 6.42 to
6.73 ns over the Liberty's load and clock-slew range (the datasheet gives 6.48 ns). With the 5% late derate that is
7.07 ns, and 0.26 ns of setup uncertainty and about 0.15 ns of flop setup bring it to 7.48 ns, 0.34 ns over the period
before any wire.

We therefore read the 512x64 macros over two cycles. The capture registers load on the second clock edge after the
read edge, which is sound for two reasons.

* The macro's output changes only on a read. The datasheet's timing diagram keeps A_DOUT through writes and idle
  cycles, and the kit's behavioural model loads it only when A_MEN and A_REN are high.
* No 512x64 macro is accessed in the cycle after it is read. A word holds two chips and the lanes take one chip a
  cycle, so a memory is read at most every other cycle, and the sequencer neither reads nor writes a macro in the
  cycle after a read.

The capture registers load only on the second edge after their macro's read, so they never take the output in its
first, changing cycle. Both rules are RTL assertions at the macros, whatever drives them, which every testbench run
evaluates: a macro read at one edge is not accessed at the next (``*_idle_after_read``), and each capture register
loads only two edges after a read of its own macro with the macro idle between (``*_capture_after_read``). A property
proof also shows that the sequencer never reads in two consecutive cycles (``formal/read_spacing.sv``, ``make
formal``).

With two cycles the read has 2 x 7.142 - 0.26 - 0.15 - 7.07 = 6.8 ns for the wire from the macro pins to the capture
registers and for clock skew, so the capture registers need not stand at the macro pins. The constraints carry
``set_multicycle_path 2 -setup`` and ``set_multicycle_path 1 -hold`` through exactly the six macros' A_DOUT pins to
exactly the capture registers. The hold check stays at the read edge, where A_DOUT changes at the earliest 2.3 ns
after the clock (fast corner), far beyond the hold need.

A memory clock that leads the capture registers would have been the other way to close the read in one cycle. It
needs about 0.4 ns of lead at slow, which comes out of the input side, whose address setup is up to 0.85 ns and whose
address comes from the sequencer at the die centre. The lead would have to hold at every corner through a branch of
the tree of its own, so it leaves the read with a few tenths of a nanosecond where the two-cycle read has 6.8 ns, and we
did not take it.

The datasheet gives a one-cycle data access and a minimum clock pulse width of 0.4 ns, and no minimum cycle time. At
7.142 ns the clock is high and low for 3.57 ns each. The input side keeps one cycle, with setup up to 0.85 ns (address)
at the slow corner and hold of 0.85 ns (address) to 1.05 ns (bit mask), so the macro inputs stay driven from registers
in the core logic.

The 256x32 macros (taps and decisions) read in one cycle. Their clock-to-output at the slow corner is 5.19 ns in the
datasheet and up to about 5.4 ns in the Liberty, about 5.7 ns with the derate, which with a scan flop's setup of
0.3 to 0.5 ns and the uncertainty leaves 0.7 to 0.9 ns for wire and skew. Their capture registers stay at their pins,
and their clocks lead the capture registers (Clock tree).

Replica read path
-----------------

The chip generator runs a fixed number of cycles behind the replica read address, with no FIFO, so the path from
address register to lane input must be 8 cycles or fewer. The odd chip of a word trails the even one by a cycle, so we
count the depth for the odd chip.

=====  ===============================================  =============================================
Cycle  Stage                                            Place
=====  ===============================================  =============================================
0      Address register                                 Sequencer
1, 2   Memory read, two cycles                          Active slot buffer and the four replica memories
3      Capture register, held two cycles                Along each macro's pin edge
4      Transport register, inactive cells zeroed        Replica-sum pipeline, at the die centre
5      Four-replica sum, own-replica removal            Replica-sum pipeline
6      Stage weighting, residual, rounding, saturation  Replica-sum pipeline
7      Lane input register                              One copy in each lane
=====  ===============================================  =============================================

The even chip reaches the lanes at cycle 7 and the odd one at 8, which is the limit, so release 2.0 keeps no cycle in
reserve. Release 1.x read in one cycle and reached 6 and 7. The depth, ``REPLICA_DEPTH``, follows from the read's
cycles (``READ_CYCLES``), the chip generator's lag follows from the depth, and an assertion in the RTL holds both chips
of every word to it. The deeper path moved the workload's slot figure from 62,196 to 62,199 cycles. Each lane's
accumulator closes in one cycle with its operand isolation in that cycle. The lane enables come from one register for
each lane, loaded a cycle ahead, so the sequencer drives L loads.

Between two convolutions the next cell's tap-file load starts only when the last item of the previous cell is at
most three cycles from the lanes, since the load overwrites tap 0 at the end of its fourth cycle. With the deeper
path this gap is two cycles, and it is derived from the depth too.

Clocks, resets and modes
------------------------

=========  ===================  ====================================================
Mode       ``clk``              Case analysis
=========  ===================  ====================================================
``func``   7.142 ns (140 MHz)   ``scan_en`` = 0, ``test_mode`` = 0
``shift``  40 ns (25 MHz)       ``test_mode`` = 1; ``scan_en`` timed as an input
=========  ===================  ====================================================

Setup uncertainty is 0.26 ns and hold uncertainty 50 ps in both modes. Setup is closed at slow_1p08V_125C and hold at
every corner, with 5% OCV. In ``shift``, ``scan_en`` is free, so its buffer tree to every scan flop and clock-gate test
pin is timed at 40 ns, and capture paths are timed too.

``rst_n`` is sampled by a two-flop synchronizer for both assertion and release, so every handshake output changes on a
clock edge. The ready outputs are gates of the synchronized reset at their pins (Ports and budgets); the tap stream's
and the through bus's outputs are registers that the reset tree clears. The sign-off times without the registers'
clear arcs, so ``make reset-clear`` times every path from the synchronizer through a clear or preset pin to an output
port against the port's budget, at every corner and in each mode, also with the crosstalk bound (Sign-off). The
through bus's outputs miss at 140 MHz (Ports and budgets).
The 115 MHz grade's timing is the same layout timed at 8.695 ns. The
clock runs during reset, so synchronizing the assertion costs only two cycles. The minimum reset length of 4 cycles
covers the two synchronizer stages with margin, and a single cycle of internal reset clears every register, since every
register has an asynchronous clear. In test mode the synchronizer is bypassed so that the tester controls the reset.

Scan is full scan in 8 chains, stitched by placement. Every clock gate is ``sg13g2_slgcp_1`` behind ``kp_clock_gate``,
with its test enable on ``scan_en``. Gating has two levels: a gate for each unit and each lane, which the sequencer
closes whenever that unit is idle, and register-bank gates that synthesis infers from the enables.

Clock tree
~~~~~~~~~~

The clock reaches 5,094 flops and the 8 memories. 46 flops run free, 2,707 stand behind one clock gate (a unit's or
a lane's) and 2,341 behind two (a unit's gate and then a register bank's), and 529 gates stand in the tree, so its
branches cross zero, one or two gates. The tree builder clusters the sinks by 8, the Liberty fanout limit, within
200 um, holds every wire between two tree cells to 300 um and balances the branches to a skew limit of 0.25 ns.

The builder keeps about 0.18 ns of its limit back for what legalizing and routing add to a tree (its message
CTS-0911), so the limit of 0.15 ns of release 2.0 left it nothing to balance with. That tree ended at 0.278 ns by the
builder's own count, 16 levels deep and with 1,160 inverters among its 1,623 cells, because its bound of 250 um on the
wires, which it could not keep everywhere (CTS-0945), drove it to more levels. On the routed block the flops spread
from 1.346 to 1.825 ns at slow, 0.479 ns: the earliest was a free-running flop of the through bus and the latest a
lane's operand behind two gates.

Release 2.0's layout was timed with the platform's standard-cell views (revision 0.1.3), and the kit's own views
(revision 0.1.4) are slower: on the same layout the worst setup fell from +0.150 to -0.161 ns, on a path from a lane
accumulator into the normalizer. By the timer, with its derates, that path was launched 0.456 ns after its capture
register, which is the skew above.
Release 2.1 therefore times the layout with the kit's views at the slow corner, and sign-off still reads the
platform's. With them the builder takes buffers where it took inverters, and the tree has 1,077 cells and 9 to 11 on
the way to each flop. In release 2.1 its flops spread over 0.296 ns at slow, from 1.591 to 1.887 ns.

The own clock-tree check bounds the spread of the flops to 0.5 ns, from the 512x64 read, which has 6.8 ns in two
cycles for its wire and for skew (Two-cycle read), and from the port budgets, which count from the mean arrival at the
port registers (Ports and budgets). Paths between registers pay their skew in setup, and the repairs see it.

A tree with fewer cells draws little less. Over the bench's slot at full load release 2.0's tree cells drew 4.77 mW
and its gates 1.13 mW, and a tree of 1,034 cells drew 4.72 mW by the same estimate, since nearly all of the tree's
charge goes into its wires (about 140 mm), the 5,102 clock pins of the flops and memories and the 529 of the gates,
which any tree must drive. A tree built to 0.15 ns without regard to timing spread the flops over 0.342 ns, left two
memories short of their lead and drew 7% more. The tree's share of a busy cycle is in the charge breakdown (Busy-cycle
charge).

Release 2.2's tree grew to 1,260 cells, 15 levels, and came about 0.2 ns later at slow. The cause was the flow's
droop derate (Droop in the timing) acting on timing-driven placement: placed under it, the registers of each gated
group spread apart (lane 4's gate went from 20 to 49 tree cells), and the builder made 1,245 cells on that placement
with or without the derate, against 1,075 on release 2.1's. The heavier repair after the tree also left 42 tracks of
global-route overflow for the detailed router, against 8. The rule that keeps strong drivers near their rails' via
stacks (Decoupling) changed neither. The flow now applies the derate only once the tree stands, so placement is
release 2.1's and the repairs after the tree close the droop: trial t23f has 1,077 tree cells, a mean flop arrival of
1.815 ns at slow (1.996) and 17 tracks left for detailed routing (``runs/2026-12-25-release-2.3-clock-tree.rst``).

Every clock net above the leaves, found by walking the tree from the clock port, is routed at twice the minimum
spacing on Metal1 to Metal5, set before global route (``flow/clock_ndr.tcl``); the tree builder gives no rule of its
own. A net is above the leaves when it feeds a tree buffer, an inverter or a clock gate: the nets into the gates carry
the gated groups' branches, and on t23f those 91 nets had 36% of their capacitance in coupling. TopMetal1 keeps its spacing: its tracks already stand 2.92 um apart, 1.8 times its minimum spacing, and
at twice the spacing the trunks left it for Metal4, where they coupled more (35% against 18% on the free tree's first
leaf net). Leaf nets keep the default rule, since they are short and their pins set most of their load. No net of the
tree needs double width: the busiest averages about 35 uA, a tenth of a minimum wire's limit (Electromigration). On
t23f the rule took the coupling of the nets above the leaves from 2,539 fF (33.7% of their capacitance) to 1,611 fF
(20.0%), for 7% more capacitance on the tree's nets and 3 more tracks of overflow, with the gate branches still on
the default rule. With them (trial n1) 846 nets are ruled and carry 20.4% coupling, and on candidate c8 970 nets carry
18.7%. ``make clock-rule`` fails where a net above the leaves lacks the rule or the rule's spacing is under twice the
technology LEF's least on any of Metal1 to Metal5.

The memories' clock pins are then moved onto the free tree. A 512x64 macro reads over two cycles, so its clock is set
by its inputs: it leads the registers that drive its address, data and enables by 0.5 ns. The macro's input hold in
its Liberty (up to 1.38 ns at slow and 0.64 ns at fast, where the datasheet gives 0.85 to 1.05 ns) is then mostly
taken by the lead, and the inputs have most of a cycle for the setup that the lead costs. The lead does not cover the
whole of it at slow, so hold repair pads memory inputs at both corners of the layout, and sign-off checks hold at all
three. A 256x32 macro reads in one cycle, which its clock-to-output of 5.2 to 5.5 ns at slow nearly fills, so its
clock leads its capture registers by 0.3 ns. A tap of the free tree is a net with at most 7 loads, so that the
memory's pin keeps it within the fanout limit of 8. It is sought within 400 um of the memory's clock pin, and within
800 um where none lands within 0.15 ns of the aim. With the shallower tree of release 2.1, ``u_rep2`` and ``u_slot1``
found no early tap within 400 um, and the write data into ``u_slot1`` then had the closest hold of the layout (+0.037
ns at fast). A long tap wire slows the edge at the memory's pin, which the clock-slew check reads at every pin of the
tree, memory pins included. The sign-off checks setup and hold at every corner after the ECO stage resizes clock
cells, and ``make signoff`` measures the clock-path slew on the final layout.

Reset distribution
~~~~~~~~~~~~~~~~~~

The internal reset starts at the test-mode bypass multiplexer behind the synchronizer and reaches 5,063 register
clears and the two gates in front of the ready outputs, which take it beside the tree (Ports and budgets). Left to
repair, it became a chain of small buffers up to 22 deep. We therefore build it as a tree of its own after global
placement, ahead of the placement repair:

* The sinks are split by place into ceil(N / 8) groups, 8 being the Liberty fanout limit, each time cutting the longer
  side of the group's box in the ratio of the groups on either side, and each group gets a buffer at its centre.
* The buffers are grouped the same way, level by level, up to one root buffer beside the multiplexer. At 5,063 sinks
  that gives five levels of 1, 2, 10, 80 and 633 buffers, and the leaves drive 7 or 8 clears each.
* The three levels from the root drive wires across the die and are ``sg13g2_buf_16``, the fourth ``sg13g2_buf_8`` and
  the leaves ``sg13g2_buf_4``.
* Every buffer and net of the tree is dont_touch, so that the later repairs neither add buffers to it nor take them
  out. The synchronizer's flops and the multiplexer are left to the flow.

The tree's insertion delay is about 1.0 to 1.2 ns at the slow corner, which leaves recovery more than 4.5 ns in
``func`` at 140 MHz. Removal binds at the fast corner with about 0.5 ns. A check on the final netlist requires every
sink to lie behind the same number of buffers and no net of the tree to drive more than 8 loads.

Ports and budgets
-----------------

===================================================  ======  ========================================
Interface                                            Edge    Budget in ``func``
===================================================  ======  ========================================
``clk``, ``rst_n``                                   North   ``rst_n`` asynchronous
Samples ``smp_*``                                    West    4.8 ns in and out
Decisions and configuration ``dec_*``                North   3.5 ns in and out
Taps ``tap_*``                                       North   3.5 ns in and out
Through bus in ``soft_in_*``                         North   3.9 ns
Through bus out ``soft_out_*``                       South   3.9 ns
Scan and test ``scan_*``, ``test_mode``              East    ``scan_in``, ``scan_out`` 1.79 ns (25%)
===================================================  ======  ========================================

A budget applies to the handshake that runs against its interface too, so ``smp_tready`` has 4.8 ns of output delay
and ``tap_tready`` 3.5 ns of input delay. Minimum delays are 0 ns. Every input is driven by ``sg13g2_buf_2`` and every
output loads 20 fF. In ``shift`` every port has 10 ns in and out. Port delays count from the mean clock arrival at the
registers.

The budgets stay in nanoseconds at 140 MHz, so the block's share of each port path shrinks by the 1.55 ns that the
period loses. After 0.26 ns of uncertainty the sample interface keeps 7.142 - 4.8 - 0.26 = 2.08 ns inside the block,
the decision and tap interfaces 3.38 ns and the through bus 2.98 ns at each end. The derate and the register's own
clock-to-output or setup come out of that.

Each handshake output is one AND gate of two registers. One is the unit's own state (``writer_blocked`` of the sample
writer, the lock of the stream parser), loaded with its next value, and the other is the reset synchronizer's output.
The testbench and the interface note fix the internal reset to the second edge that samples ``rst_n``, so the ready
outputs must fall and rise in the same cycle as the internal reset. A register that held the reset condition a cycle
ahead would have to take the synchronizer's first stage, which must feed only its second stage. The AND gate stands at
the output pin, and the flow feeds it straight from the synchronizer's test-mode multiplexer, on a net of its own
rather than through the reset tree, whose 1.0 to 1.2 ns of insertion at slow left ``smp_tready`` about 2.2 ns after the
mean clock in release 1.x. So no port accepts a transfer while the logic behind it is in reset, and the sample
interface's 2.08 ns holds the synchronizer's clock-to-output, one wire across the north-west of the die and the gate.

The through bus's stages sit in the spine between its pins. Its middle segment, stage 1 to stage 2, has a whole period
for about a third of the die height.

The through bus's outputs are its second stage's registers, which the reset tree clears. When the reset asserts they
fall by the path from the synchronizer's clock through its clock-to-output, the bypass multiplexer, the tree's five
levels and the register's clear-to-output, and then the same port path as the clock-to-output (on the layout of
e893204 at slow: 1.96 ns of clock, 0.67 ns, 1.31 ns, 0.51 ns and 1.48 ns, a hold delay cell and two buffers). That is
about 2 ns more than the clock-to-output for which the 3.9 ns budget was met, so at 140 MHz and slow they miss it, by
up to 0.949 ns and 1.501 ns with the crosstalk bound (``make reset-clear``); at 115 MHz they meet it. The miss stands in
``signoff/pending``. The fix at its cause is to gate the outputs as the ready outputs are, with the second stage
cleared on the clock, so that they fall by a clocked path; trials r7 to r14 built it (run record *Reset clear
paths*). Its best layout, r13, passes the sign-off's timing groups, but the ECO's hold pass leaves memory inputs under
the crosstalk bound's hold bar, so the fix is not in the flow. The tap stream's outputs meet the same paths' budget, by
0.586 ns and 0.357 ns with the bound.

Each stream's front end stands beside its pins. The floorplan script traces the port nets of the sample, decision
and tap streams through combinational cells to the first registers (for the tap stream, back from the output pins to
the last registers), and keeps those registers of the stream's own unit and the logic in front of them in a placement
region on the core edge beside the pins, sized for 50% density. So the port budgets are spent on the top level's wires
and the long wires of the block run between registers, with a whole period. Registers of other units and clock gates
that the trace meets stay with their own logic.

===================  ===============  ========  ======  =========
Region               Unit             Edge      Cells   Registers
===================  ===============  ========  ======  =========
``front_samples``    ``u_smp_in``     West      111     66
``front_decisions``  ``u_dec_in``     North     216     120
``front_taps``       ``u_tap_out``    North     63      41
===================  ===============  ========  ======  =========

Transition limits
-----------------

Data transitions are limited to 0.71 ns, a tenth of the 7.142 ns period, and clock-path transitions to 0.15 ns, at
every corner. Both are our own targets, since the specification and its limits set none. The Liberty characterizes
cells up to 2.507 ns, which is also its default limit, but its delay and constraint tables are coarse above 1.263 ns,
and its setup tables step from 0.516 ns to 1.263 ns. At 0.71 ns every lookup stays below the coarse range, and a scan
flop's setup at slow_1p08V_125C grows from 0.32 ns for a sharp edge to about 0.52 ns, against 0.55 ns at release 1.x's
limit of 0.87 ns (a tenth of 8.695 ns). A tenth of the period keeps a slow edge's cost in setup and in the next
stage's delay to a few per cent of the cycle. The release 1.0 layout had about 420 nets above 0.87 ns at the slow
corner, up to 2.3 ns.

A scan flop's clock-to-output at the slow corner grows by about 0.44 ns for each ns of clock slew between 0.1 and
0.17 ns. The tree builder balances arrivals, not slews, so two leaves at 0.05 and 0.15 ns launch about 44 ps apart,
which the timer counts in every path. The timing tools do not report a violated clock-path limit (OpenSTA passed a
0.06 ns limit on the release 1.0 layout, whose register clock pins reach 0.089 ns at slow), so ``make signoff`` reads
the slew at every pin of the clock tree on the final layout at each corner and mode and fails on any pin over 0.15 ns.

The tree builder aims only at the register clock pins, so the tree is resized twice. After the tree is built, a cell
that leaves a clock pin of the tree above 0.13 ns in the placement estimate is made one size larger. The estimate reads
up to 27% below the routed extraction, so the ECO stage repeats the round on its own extraction of the routed block,
aiming at 0.133 ns. Sign-off's slow corner scales the nominal extraction's capacitance by 1.12, and the slew of these
wire-loaded nets grows at most in proportion, so 0.150 / 1.12 = 0.133 ns keeps the slow corner within the limit.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is tall, at 54% starting utilization, counted as cells after
synthesis with scan flops plus macros over the core. The macros alone cover 0.9996 mm2 (six of 784.48 x 191.34 um and
two of 416.64 x 118.78 um). With 0.6 mm2 of cells the core is (0.9996 + 0.6) / 0.54 = 2.96 mm2, about 2.04 x 1.46 mm.
The floorplan generator computes the outline from the measured cell area until RTL freeze, after which it is fixed.

.. code-block:: text

   north  R0 (pins down)             [clk dec soft_in tap]            R1 (pins down)
          band A: sample writer,       | spine |   compute core: repsum, lanes,
          reset synchronizer           |       |   sequencer, chip generator, normalizer
   west   S0 (pins up)                 | thru  |                      TAPS (pins up)
   smp    S1 (pins down)               |  bus  |                      DECS (pins down)
          band B                       |       |
   south  R2 (pins up)               [soft_out]                       R3 (pins up)

* The replica memories take the four corners. R0 and R1 stand against the north edge with pins facing south, R2 and R3
  against the south edge, mirrored so that their pins face north. Their pin centres lie about equally far from the die
  centre, where the replica-sum pipeline sits.
* The slot buffers stand back to back against the west edge in the middle, S0 facing band A and S1 facing band B, near
  the sample pins, which sit on the west edge within band A.
* The tap and decision memories stand back to back against the east edge in the middle, beside the chip generator and
  the normalizer.
* The through bus runs in a vertical spine about 200 um wide at the die centre, between R0 and R1 and between R2 and R3.
  Its pins keep bit order and x position from north to south. Stage 1 sits about a third of the way down and stage 2 two
  thirds, in placement regions of the spine. Other logic may use the spine's sites.
* Every macro's pin edge faces at least 100 um of logic. Macros keep a 40 um halo and sit flush with the core edge. No
  pin stands over a macro.

At RTL freeze the synthesized netlist with scan flops has 555,163 um2 of standard cells, so with the memories' 999,591
um2 the outline is a core of 2007.84 x 1432.62 um (4,183 sites by 379 rows, 1.40:1) inside a die of 2023.20 x 1447.74
um, at 54.05% utilization. The floorplan generator keeps that outline from then on.

Release 2.0 keeps this outline and release 1.1's pin map exactly, so that it drops into the place of release 1.x. The
floorplan check compares every pin's name, side, layer and position, and the outline, with release 1.1's map, at the
floorplan and again on the hand-off LEF. The macros keep their places. With the two-cycle read the capture registers
no longer need to stand at the memory pins. Placement still keeps them along each memory's pin edge, where the read
has about 6.5 ns to spare, and the replica-sum unit's gated clock tree then spans the die. Every port
gets a buffer at its pin after global placement, which the stream front ends' regions take in, so that a port's own
wire inside the block is a few microns and its budget is spent between the pin and the first or last register.

Memories that stand back to back keep one row height (3.78 um) between them, since the kit's deck finds Metal2 and
n-well spacing faults between two abutted macros.

With the core 2,007.84 um wide, the two north corner macros take 2 x 784.48 um, which leaves 438.9 um between them,
358.9 um after their halos, for the spine. In height, two corner rows of 191.34 um and the slot-buffer pair of
386.46 um leave 663.5 um for bands A and B together, so each band has about 250 um of logic after the halos.

Power
-----

The grid has Metal1 rails, Metal5 straps that cross the macros' Metal4 supply stripes, and TopMetal1 straps that are the
block's supply pins. TopMetal2 belongs to the top level and carries nothing of the block. The static drop budget is 3%
of 1.2 V, 36 mV, on each rail, and sign-off is given feed points where the top level's TopMetal2 straps will cross ours.
We assume that the top level runs its TopMetal2 straps east to west every 150 um for each net, VDD from y = 100 um and
VSS from y = 175 um, which gives 360 feed points a net. Integration must give the block straps at least that dense, or
the drop must be measured again with the real ones. The drop adds to the top level's own, so the block's share of the
budget is what the top level leaves.

Full load keeps the datapath busy for about 53% of a slot at 115 MHz (41,472 of 77,625 cycles) and 44% at 140 MHz (of
94,511), so every always-on flop weighs about twice as much against the idle ratio as against full load. An estimate
of 400 free-running flops gives an idle ratio of about 17%, above the 15% target. We therefore hold the design to at
most 200 free-running flops outside ``kp_thru``, load the stream front ends only on their own ``tvalid``, keep the
sequencer's idle state to a small wake-up circuit, and report the gated share with and without the through bus. An
inactive cell's replica memory keeps A_MEN low, so partial load reads only the active cells' replicas.

Power is measured at the typical corner on the final netlist with extracted parasitics, on the testbench's activity in
three runs: full load (four cells, three stages, slots at the air rate), partial load (two cells, two stages) and idle
(configured, no slot). The through-bus instances are left out of every figure. The bench plays a slot every 77,622
cycles, the air rate at 115 MHz, and a slot at 140 MHz lasts 94,511 cycles, so full and partial load take the idle
run's power for the other 17.9% of each slot. Two parts of the power are not the timer's own figure: the memories'
accesses, which are counted, and the glitches, which the runs at zero delay leave out.

Memory accesses
~~~~~~~~~~~~~~~

The timer weighs a memory's read or write energy at its clock pin by the product of its enables' times at 1, as if
they were independent. They are not: a replica memory reads in every other cycle of a correlation phase with A_MEN and
A_REN high together, and idles for whole phases. On release 2.1 the timer gave the memories 1.74 mW at the bench's full
load where their accesses alone draw 8.48 mW. ``make power`` therefore counts them.

* A counter bound into the testbench (``tb/kp_memory_count.sv``) samples each memory's A_MEN, A_WEN and A_REN at every
  rising clock edge in the power window and counts reads, writes and disabled edges. Both gate-level runs of a load
  point must print the same counts.
* The timer runs on copies of the memories' Liberty without their clock-pin energy, and each access adds the typical
  view's energy for its state: 68.9 pJ a read and 80.0 pJ a write for the 512x64, 26.0 and 33.4 pJ for the 256x32.
  The rest of each memory (its other pins and leakage) stays the timer's.
* The counts must equal the schedule's exactly. With C cells, S stages and P = 2 passes per item (16 taps over 8
  lanes), a slot reads each active replica memory S C P 432 times and writes it S 432 times, reads the slot buffer in
  use S C P 432 times and writes the other 432 times, writes the tap memory 16 times a correlation and 16 times a
  loaded cell and reads it 16 times for every convolution but one that starts from zero taps and 16 times an active
  cell for its tap packet, and writes the decision memory 44 C times and reads it 704 C S (1 + P) times. ``make power-bad`` shows a memory with no access, missing counts
  and two reads too many.

Glitches
~~~~~~~~

The gate-level runs have no delays, so a node that glitches before it settles counts one toggle or none.
``make glitch`` plays the full-load test again on the final netlist with the layout's typical delays (an SDF that the
timer writes from the final netlist and extraction, 99.92% of its arcs annotated; timing checks only report) from
reset to the end of two windows of 64 cycles: the worst window of the busy-cycle charge, and the busy window whose
charge is nearest the busy mean. A run at zero delay over the same stretch gives the reference, and both go through
the timer as the charge tool's windows do. The register, memory and clock nets toggle alike in both runs, and the
zero-delay energy equals the charge tool's window within 0.01%. On release 2.1:

=================  ============  =========
Group              Worst window  Busy mean
=================  ============  =========
Lanes              +65.5%        +36.4%
Replica sum        +52.9%        +56.6%
Chip generator     +86.0%        +91.6%
Normalizer         +53.2%        +43.2%
Flops              +20.2%        +15.7%
Clock tree, gates  0.0%          0.0%
Whole block        +17.9%        +12.1%
=================  ============  =========

The multipliers and adders glitch as expected, and the flops' share is the energy of glitches that reach their data
pins. The memories and the clock tree do not change. A pulse narrower than a cell's delay is filtered by the
simulator and one that passes counts as a full swing, so the share errs high for partial swings. The power report
raises the standard cells of full and partial load by the busy window's share of their own groups (+20.3%), and the
idle run by that of the clock tree, gates and flops (+10.4%), which hold its power. The charge figures and the drop
analysis take each group's share of the worst window. The busy window is a correlation phase's (371 pC a cycle): the
busy windows fall in two kinds, correlation at about 422 pC and convolution at about 268 pC, and none lies near their
mean. With the worst window's shares the standard cells of full load would rise by 29.9% instead, which still leaves
the idle ratio at 12.5%; the convolution phases were not measured, and the share is applied to the waiting cycles of a
slot too, so the figure errs high.

On release 2.1's layout, at the air rate:

===============  =============  ============  ==============  ====================
Load point       Std cells mW   Memories mW   Total mW        Total with glitches
===============  =============  ============  ==============  ====================
Full load        18.32          7.23 (1.43)   25.55 (19.75)   29.23
Partial load     7.64           1.74 (0.20)   9.39            10.90
Idle             2.28           0.003         2.29            2.52
===============  =============  ============  ==============  ====================

The figures in parentheses are the timer's own. The ratios are 12.5% idle against full standard cells, and 36.7%
total and 41.7% standard cells for partial load (11.5%, 37.3% and 41.6% with glitches), against 15% and 45%.

Where a busy cycle's charge goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within a slot the cycles fall in two kinds: busy cycles of a convolution or correlation phase, and cycles in which the
sequencer waits while the next slot's samples and decisions arrive. The charge per cycle of the whole block, memories
and through bus included, over one bench slot of the full-load run (77,622 cycles) on release 2.1's layout
(Busy-cycle charge), by group, at zero delay:

=================  ============  ==========  ==========  ==========
Group              Worst window  Busy mean   Waiting     Worst cycle
                   (pC)          (pC)        mean (pC)   (pC)
=================  ============  ==========  ==========  ==========
Memories           170.4         98.4        0.6         337.1
Flops              125.4         112.3       11.3        151.2
Lanes              56.7          56.7        0.1         59.9
Clock tree         48.1          42.8        11.3        53.6
Replica sum        16.0          7.5         0.0         19.0
Clock gates        10.8          9.3         3.5         12.6
Through bus        7.7           7.3         7.3         12.7
Normalizer         7.4           7.9         0.0         12.2
Chip generator     6.5           5.1         0.0         6.9
Sequencer          0.7           0.6         0.0         0.4
Stream front ends  0.5           0.3         0.1         0.5
Tap writer         0.2           0.0         0.0         1.2
Whole block        450.4         348.3       34.4        667.3
With glitches      530.9         398.9                   759.7
=================  ============  ==========  ==========  ==========

In a busy cycle the flops take about a third of the charge, the memories more than a quarter, the lanes a sixth and
the clock tree with its gates a seventh. In the worst window, a correlation phase, the memories take the most.
The waiting cycles are not the idle run of the power ratios, which has no slot at all: in them the sample writer and
the parser take the next slot's traffic.

Most of it is fixed by the function. A busy cycle clocks every lane register and every replica-sum stage, and a
flop's clock pin takes most of its energy whether its data changes or not. The clock-gate count already puts 99% of
the flops behind a gate, and the lanes' and units' gates close whenever their unit is idle. What the layout can change
is small: a tree of 1,077 cells in place of 1,623 drew within 2% of the same power, since nearly all of the tree's
charge goes into its wires and the clock pins, and the router's power recovery gave 0.5% for 0.12 ns of setup. The
glitches of the lanes would take a change of the multipliers' structure, and the rest would take the RTL (a copy of
the operand registers in every lane, a delay line of chips that shifts every cycle, and the through bus). The RTL is
frozen for this release, so these stay.

Decoupling
~~~~~~~~~~

The specification bounds only the static drop, 3% on each rail. The slow corner's 1.08 V is the supply's own
tolerance, so a busy cycle's droop comes on top of it. We hold that droop to 7% of VDD, 84 mV, across a cell (the
loss of VDD and the rise of VSS together), and we time the block with it (Droop in the timing), which is the bar that
counts. The block's grid and the top level's drop add, so the 7% is split between them:

* The block's own share is 3%, 36 mV: the drop across the worst instance over the worst cycle with ideal sources at
  the feed points, as the static analysis takes them.
* The top level's share is the rest, 4% or 48 mV: the loss between its supply and our feed points over the same
  cycle, which its impedance and its own decap set.

The timing takes the block's drop of each instance plus the top level's whole 48 mV (below). The 36 mV share is
the grid's bar. The timing judges each instance by its own drop, so a layout whose slow paths drew near 36 mV would
fail there first; the flow's closure margin (below) counts 25 mV of our own, since 99.9% of release 2.1's instances
stayed under 22 mV.

We measure the drop in time on the block's own grid (``make drop``). ``scripts/grid_deck.py`` writes both rails of
the final DEF as an ngspice deck: the Metal1 rails cut every 25 um, half a net's strap pitch, which puts a node at
every via stack and one midway between stacks, where a rail's own drop peaks; the TopMetal1 straps at every crossing;
the memories' Metal4 stripes and Metal5 straps; and every via array. The layer figures are the kit's typical
extraction rules, since the currents are the typical corner's: Metal1 0.110 ohm/sq, TopMetal1 0.018 ohm/sq, 9 ohm a
cut from Via1 to Via4 and 2.2 ohm for TopVia1. Up to release 2.2 a stack from a rail to a strap had ten cuts a level
and four on TopVia1, 4.15 ohm with these figures and 9 ohm with the technology LEF's 20 ohm a cut. Each decap cell (35.5 fF or 17.9 fF) and half the capacitance of the output nets
that hold their level stand at the rail node of their cell. Every instance draws its own charge, from the timer on
that cycle's activity (the memories' by their edge count) raised by its group's glitch share, shaped in time as a
trapezoid from its typical clock arrival to its output's arrival and transition; the clock tree's cells draw at both
edges. Two decks of two cycles each are solved side by side: the worst window's mean cycle and the cycle before the
worst one, then that cycle and the worst one. A deck has 63,194 nodes and solves in about 9 minutes. A case of two
rails worked by hand (``tests/cases/drop``) checks the deck writer within 0.1%, and a grid cut off from its feed
points, a layer without a sheet resistance, a missing rules file and a glitch file that does not add up stop it.

On release 2.1's layout, with the LEF's figures and without glitches, the worst instance dropped 53.2 mV over the
worst cycle. Only that instance passed 36 mV: the next was at 26.2 mV and 99.9% of the instances were under 21.9 mV.
It was a ``sg13g2_buf_16`` of the clock tree on a row whose rails end at a memory's halo, 17 and 25 um beyond the
last via stacks of VDD and VSS, so its current came from one side only, over 1.4 and 2 times the rail resistance of a
cell midway between two stacks, and its peak lasts about 50 ps. Tiles of 150 um in the compute core and the spine
reached 15 to 25 mV, and those at the edges under 12 mV.

So the worst drop was not in the tiles with the most charge, and decap would not have mended it: to hold a 50 ps
spike of a few pC to 36 mV, decap must stand within a few um of the driver, where the rows hold at most a few decap
cells. The flow now moves every clock driver of size 8 or 16 whose cell lies more than 12.5 um beyond its rail's last
via stack back within that reach after the tree is built (``flow/clock_rail_ends.tcl``), and legalizes. Fed from
one side, a cell 12.5 um beyond a stack sees the rail resistance of a cell midway between two stacks 50 um apart. On
release 2.2 it moved seven drivers. The decap stays where the charge map puts it: the compute core's tiles are within
the share, and moving decap into them would take room from the cells that set the slow paths.

Release 2.2's worst instance drops 27.7 mV (2.31% of VDD) with the extraction rules, in the worst cycle, the cycle
before it and the worst window alike. It is the ``sg13g2_buf_16`` at the root of the replica sum's gated tree, in the
middle of a row, whose current is the same in every busy cycle, and most of its drop is the via stack's. The next
instances are a leaf driver of the free tree at 25.8 mV and the replica sum's registers at 17.8 mV; tiles reach 10 to
18 mV in the compute core. With the LEF's figures the same buffer drops 41.3 mV, over the share, and the busiest tiles
reach about 31 mV (``runs/drop_map.png``). We judge the share on the extraction rules, which describe the typical wafer that the
currents assume, and give the LEF's figure as the bound; the timing takes the drops of both (below).

The drop feeds setup at slow and hold at fast, so ``make drop`` solves the grid at the corner that uses it, with the
typical figure beside. Each instance's charge comes from the timer with the corner's views and extraction on the
same activity (the memories' edges scaled by their Liberty's ratio to typical), and its current's timing from the
corner's own timing: the worst cycle draws 704 pC at slow, 765 pC at typical and 868 pC at fast, and the slow
corner's currents spread over windows about 1.5 times as wide. The typical rules describe a typical wafer, so the
corners take the technology LEF's sheet and cut resistance as the bound (Metal1 0.135 ohm/sq, 20 ohm a cut), scaled
to the corner's temperature by the process specification's coefficients (3,400 ppm/K on Metal1, 3,500 on Metal2 to
Metal5, 3,700 on TopMetal1). The specification gives none for the cuts, so at 125 C a cut takes the coefficient of
the metal above it, an estimate, and at -40 C it keeps its room-temperature value. The deck runs the cycle before the
worst, the worst and a following cycle, and the feed points with the grid's capacitors must deliver the charge that
the sources draw over the worst cycle and the next within 2%. The share is judged at the worse of slow and fast over
every simulated cycle, and a corner built on other figures is refused.

On release 2.2's layout the slow corner drops 31.5 mV at worst, the typical 27.7 mV and the fast 57.1 mV, in the
cycle before the worst, over the share; 129 instances pass 36 mV in the worst cycle and 88 in the one before, spread
over the core. Three quarters of the worst instance's drop is in the via stacks from its rails to the straps. With
the typical rules' figures the fast corner drops 35.4 mV, so the bound on the vias decides the verdict.

At the fast corner on the LEF's bound the stacks held 37.0 of trial t23f's 50.4 mV at its worst instance, the rails
12.8 and the straps 0.7 (node voltages of the solved deck). From release 2.3 every rail-to-strap stack lands on 12 um
of rail midway between the VDD and VSS straps of its pair, with 1 x 29 cuts on Via1 to Via4, 2 x 4 on TopVia1 and a
Metal5 bar back to its strap (``flow/post_pdn.tcl``), 3.3 ohm on the LEF's figures. The stacks of both nets close the
same Metal2 and Metal4 columns, which halved the loss of routing resource against stacks centred on each strap (global
route overflow 540 tracks against 982; t23f had 30), and detailed routing stays clean. Stacks of 8 um with 19 cuts
(4.7 ohm) overflowed less (192) but left 34.7 mV. On t23f's cells and charge the fast corner then drops 28.8 mV, slow
17.1 mV and typical 17.0 mV; the static drop is 0.61 mV. With the new stacks the placed decap fell from 2,133.8 to
2,127.6 pF and the clock tree came to 1,202 cells against 1,077 (candidate c8); neither was traced further.

Then the top level's impedance goes in: a series R and L at every feed point of each net (L = R x 0.5 ns) with the
chip's decap beside the block, as one ideal capacitor at the feed points, which makes the figures optimistic.
``make drop`` sweeps R on a model of the boundary (the ideal run's feed current, the block's capacitance, the chip's
decap and the R-L) over 24 cycles of the busy window with the cycle before the worst and the worst cycle last, and adds
each instance's own drop. A whole deck behind the boundary agreed with the model within 1 mV on release 2.1
(``make drop-confirm``, 32 minutes, outside ``make signoff``). On release 2.2, for the top level's own 48 mV and for
84 mV at the worst instance:

===============  ==============================  ==============================
Chip decap (nF)  48 mV at the boundary           84 mV at the worst instance
                 (R and L a feed point; a net)   (R and L a feed point; a net)
===============  ==============================  ==============================
0                4.6 ohm, 2.3 nH; 12.8 mohm      8.4 ohm, 4.2 nH; 23.2 mohm
2.5              11.9 ohm, 5.9 nH; 33.0 mohm     71.9 ohm, 35.9 nH; 200 mohm
5                36.3 ohm, 18.1 nH; 101 mohm     81.3 ohm, 40.6 nH; 226 mohm
11.5             80.6 ohm, 40.3 nH; 224 mohm     108.8 ohm, 54.4 nH; 302 mohm
===============  ==============================  ==============================

The top level's share binds first in every row, so it is the requirement. Decap cells hold 2.80 fF/um2, so 2.5 nF is
about 0.9 mm2 and 11.5 nF about 4.1 mm2, 1.4 times the block: the top level chooses the pair that its grid and floor
can give. The integration notes give the table and the worst cycle's current at every feed point.

Beside the analysis we keep the lumped bound, a cycle's charge over the capacitance with no refill: 325 mV for
release 2.2's worst cycle with glitches (764.5 pC) on the block's 2.35 nF, and 55 mV with 11.5 nF of chip decap beside
it. The block's grid refills its capacitance from the feed points within the cycle, which is why its own drop is a
tenth of the bound.

Droop in the timing
^^^^^^^^^^^^^^^^^^^

The slow corner at 1.08 V does not hold the droop, so we time the block with it. ``make derate`` simulates 17 cells
of the worst paths and the clock tree in ngspice on the kit's models (slow at 125 C from 1.08 V, fast at -40 C from
1.32 V, in 10 and 20 mV steps to 200 mV below), each driven by a buffer on the same supply at the median load and slew
of its place on those paths (``flow/supply_derate.tsv``). The timing takes the slowest cell's ratio at each drop,
with its excess over 1 scaled by the largest that the kit's Liberty at two other supplies shows against ngspice
(x1.108 at slow, from ``sg13g2_mux2_2``, and x1.030 at fast). That gives 1.138 at 48 mV and 1.263 at 84 mV at slow.
The Liberty's supplies lie above the corner's, so that scale is an extrapolation. The memories take the same curve.
``make sram-supply`` simulates a read of the 256x32 macro at slow from the kit's netlist: its whole periphery, the two
output columns with their sense amplifiers, a reduced array, and the long lines as RC ladders from the layer figures.
Its curve rises 1.112 times at 50 mV and 1.253 at 100 mV, about 85% of the standard cells' excess, but its
clock-to-output at 1.08 V reads 4.15 ns against the Liberty's 5.18 ns, outside the -15% to +5% that we accept for a
netlist without its wiring. The periphery extracted from the layout reads 6.68 ns, 1.29 times the Liberty. Neither is
trusted, so the memories keep the standard cells' curve, which the schematic's shape puts on the safe side.

``make droop-timing`` times the final layout with the sign-off's extraction and views, and every instance derated on
its own, once for each simulated cycle. At slow, for setup, each cell on the launch side is late by the derate of its
largest drop in the launch cycle plus the top level's 48 mV, with the launch in the cycle before the worst and in the
worst; the capture clock's cells are early only by their least drop in the following cycle, which is about 0 mV, and
the top level's droop is not credited to them, since it need not last to the next edge. At fast, for hold, the clock
tree's cells take their largest drop in each cycle on the late branch and their least on the early one, and the data
path is timed as sign-off times it. The worst cycle is judged: setup must stay at or above 0 and hold at 0.04 ns.
``make droop-crosstalk`` adds the crosstalk bound (Crosstalk), read split as ``make crosstalk`` reads it.

The timer credits each path with the gap between the late and the early arrival at the last clock pin that launch
and capture share (clock reconvergence pessimism removal). Once the launch side is derated for the droop, that gap
holds the droop of the shared clock cells too, and crediting it assumes that the droop still stands at the capture
edge, which the previous paragraph does not. So every path within 0.25 ns of the worst is timed again with no credit,
and gets back only the credit that the OCV factors alone give it, read from the same path with the underated
factors. The judged figure is that one; the report gives the timer's own and the bare figure beside it. On
candidate c8 the change moves the worst setup path from the ``smp_tvalid`` input (-0.073 ns with the timer's credit)
to a 256x32 read, ``u_taps.u_mem/A_DOUT[20]`` into ``u_tap_out.fifo_data[2][20]``, at -0.090 ns (0.195 ns under
with no credit, 0.105 ns of it the OCV factors' share); hold moves from +0.086 ns to +0.083 ns.

The setup bar has been tried in the flow four ways, each on a full layout with the sign-off's timing at slow and the
droop check on candidate c8's drops (cells that c8 lacks at its largest drop):

=====================================================  ===========  ==========================  ==========================
Attempt                                                Sign-off     Droop, timer's credit       Droop, OCV credit only
=====================================================  ===========  ==========================  ==========================
Candidate c8, late data derate of 1.20 in the flow     +0.373 ns    -0.073 ns, ``smp_tvalid``   -0.090 ns, 256x32 read
Trial d1: 0.25 ns more setup uncertainty in the flow   +0.299 ns    -0.174 ns, ``smp_tvalid``   -0.199 ns, ``u_repsum``
Trial d2: 0.35 ns more input budget in the flow        +0.482 ns    +0.018 ns, ``smp_tvalid``   -0.076 ns, 256x32 read
Trial d3: d2 with a 0.45 ns memory capture lead        equal to d2  equal to d2                 equal to d2
Trial d4: d3 with the tap search out to 1,600 um       +0.598 ns    +0.048 ns, lane to norm.    -0.030 ns, lane to norm.
=====================================================  ===========  ==========================  ==========================

The blanket margin of d1 spread the repair over every path and closed fewer. The input budget of d2 answers the
``smp_tvalid`` path, whose launch clock stands for an outside sender with our tree's latency (1.97 ns, stretched 0.28
ns by the droop), but not the reads, whose memory clock-to-output of about 5.5 ns the top level's 48 mV stretches
by 0.77 ns. In d3 the memory clock search found no earlier tap within its reach, so the layout did not change. In d4 the search
goes out to 1,600 um and tries 12 taps, and ``u_taps.u_mem`` leads its capture registers by 0.364 ns instead of
0.226 ns. The reads then pass, and the worst path is a lane's sum into the normalizer's tree (-0.030 ns with the OCV
factors' credit, 0.086 ns under with none), whose launch clock the flow does not derate. With the crosstalk bound as
well d4 reads -0.331 ns on a lane's multiplier. Trial d4 is not the release layout: its noise victims differ from
c8's, so it needs its own noise ECO table. With that table (11 nets, 10 drivers made larger) the layout, trial d5,
passes all three noise runs (worst 538 mV against 580 mV at fast_cmax, on ``net9063``), the crosstalk delay check,
sign-off timing at slow with setup +0.598 ns and hold +0.091 ns at fast, and keeps d4's droop figures (-0.030 ns alone,
-0.331 ns with the crosstalk bound, hold +0.079 and +0.057 ns). The flow after release 2.3 is d5's; release 2.3 keeps
c8's flow with its noise table.

The first whole run of d5's flow (e893204, run record *Reset clear paths*) timed the droop on its own drops: setup
+0.102 ns at slow with the OCV factors' credit (-0.005 ns with none) on a 256x32 read, hold +0.079 ns, so the droop
alone passes; with the crosstalk bound it misses by 0.189 ns on a lane's multiplier. The same run found the flow's
drop at fast at 40.22 mV, over the 36 mV share (release 2.3: 34.43 mV), and one of the through bus's port buffers
76.1 um from its pin, over 75 um; neither is traced.

Release 2.2's method gave the capture clock the top level's 48 mV and its own drop in the cycle before; with it
release 2.2 met setup at +0.138 ns. Without that credit release 2.2 misses by 0.102 ns, on the ``smp_tvalid`` input
(whose budget counts from our own tree, so its launch clock takes our grid's drop that an outside sender would not
see) and on the 256x32 reads at -0.056 ns. How far the top level's droop changes between two edges 7.1 ns apart
follows from its impedance and decap, which the boundary model of the drop analysis holds, and is the next step.

Release 2.1 missed: with the top level's 48 mV alone setup fell to -0.097 ns at slow, in a lane's multiplier, and only
about 40 mV of droop fitted in its slack. The cause was that the layout closed with no margin for it. The flow now
closes its data paths with a further late derate of 1.20, the slowest cell at about 73 mV (the top level's 48 mV and
25 mV of our own) (``KINGPOST_DROOP_DERATE``, in the flow's own mode of the constraints only, and from release 2.3 once the tree stands). On release 2.2 setup
at slow comes to +0.135 ns with the extraction rules' drops and +0.139 ns with the LEF's, and +0.062 ns with no
reconvergence credit; hold at fast stays at +0.063 ns. The worst path is a 256x32 read, whose clock-to-output of 5.5 ns
at slow the derate stretches by 0.77 ns and the flow cannot shorten; the memory's own drop is 0.5 mV, so its derate is
the top level's 48 mV.

Busy-cycle charge
^^^^^^^^^^^^^^^^^

``make charge`` measures the charge that the block draws in each cycle of one slot of the full-load run at 7.142 ns,
on the final netlist and its extraction at the typical corner, with the power report's cell views and constraints, and
splits it by group. It takes the layout from the same variables as ``make power``. The slot is one slot period of the
bench, 77,622 cycles from the rising edge that the bench reports as its power window's start (the end of the first
slot's samples). It holds the whole processing of that slot, the 41,472 cycles of its 24 phases, and the samples of
the next one.

* One gate-level run of the full-load test dumps every value change from a cycle before the slot to a cycle after it,
  and ends there. The simulator's own dump writes every scope at full speed, while ``$dumpvars`` on the block's nets
  alone slowed the run twentyfold, so the dump module bound into the testbench (``tb/kp_charge_dump.sv``) only
  switches that dump on and off. A second run counts the simulator's own activity over the same slot.
* ``scripts/window_charge.py`` reads the block's own nets from the dump, in eight pieces side by side, and cuts the
  slot into windows of 64 cycles. A window starts at a rising edge and takes the changes at that edge, so that a
  register holds one value through a window of one cycle. For each window and net it counts the toggles and the time
  at 1 and at X, and writes them by pin as the power report does.
* The timer (``scripts/window_power.tcl``) reads the design once in each of eight processes and then the windows'
  activity in turn, and gives every instance's power. A window's charge per cycle is its power times its length,
  over its cycles and VDD (1.2 V).
* The window with the most charge per cycle is cut again into single cycles.

The timer weighs a memory's read or write energy at its clock pin (69 pJ for a read of a 512x64, 80 pJ for a write)
by the product of its enables' times at 1, as if they were independent. They are not: in a correlation phase a memory
reads every other cycle with A_MEN and A_REN high in the same cycles, so over 64 cycles the timer gave half of the
read energy and over the whole slot a fifth. The script therefore counts that energy edge by edge, from the values of
A_MEN, A_WEN and A_REN just before each clock edge of each memory and the Liberty's energy for that state, and the
timer reads a copy of the memory Liberty without it. Over the slot the count comes to 60.6 pJ a cycle, as the
schedule's reads and writes do. The power report counts the same way (Memory accesses). The same independence moves the flops'
and clock gates' clock-pin power by up to 2% between a window of 64 cycles and the whole slot, which we leave to the
timer. The gate-level runs have no delays, so glitches are measured apart (Glitches) and added to the groups.

A window is busy when the sequencer is in RUN_CONV or RUN_CORR in every one of its cycles and idle when it is IDLE in
every one, as the dump shows: 633 windows are busy, 559 idle and 21 neither.

The figure that sizes the decap is a cycle's charge, which the decap must supply before the supply network refills
it. The windows find where in the slot the load is heaviest and give the load that lasts around it. The datapath
repeats every 2 cycles (a memory read every other cycle) and every 4 (a replica write every 2P), so a window of a
multiple of 4 cycles holds whole repeats and does not alias them, and a phase of 1,728 cycles holds 27 windows of 64,
so each phase's level shows. The timer takes about 5 s for a window at one thread, so 1,213 windows of 64 cycles take
about 16 minutes on eight, and windows of 32 cycles would take the measurement well past 25 minutes.

Each instance goes to one group, or in equal shares to several:

* Clock tree: every buffer and inverter on the clock network, which are the tree builder's 1,623 ``clkbuf_*`` cells.
* Clock gates: the 529 ``sg13g2_slgcp_1``. Flops: every sequential cell, 5,173 with the 79 spare flops. Memories:
  the eight macros.
* Logic and buffers go to the unit of the first registers that their fanout reaches: the lanes, replica sum, chip
  generator (``u_chipgen`` and ``u_chip_line``), normalizer, sequencer, stream front ends (``u_smp_in`` and
  ``u_dec_in``), tap writer and through bus each form a group of their own. A cell whose fanout reaches several groups
  is split evenly among them (1,006 cells), and logic that reaches only memory inputs or output ports goes to the
  groups of the registers in its fanin (1,887 cells).
* Other: the cells on nets that hold still in the functional mode (the reset and scan-enable trees and the tie cells,
  4,730), 2,004 antenna diodes and 1,185 spare cells. No cell is left unattributed.

The script fails on a window outside the dump, a missing or empty activity file, an unparsed line of the dump, a net
of the netlist without activity, and the timer's error or a missing section of its report. It also fails when the
windows' toggles and times do not add up exactly to the whole slot's, or the cycles' to their window's, when the
slot's toggles differ from the simulator's own count on any net, and when the window energies differ from the timer's
energy for the whole slot by more than 1%, on the slicer's activity or on the simulator's. The windows came to 0.56%
less than the slot, all of it from the flops' and clock gates' clock-pin power above, and every other group agreed
within 0.2%, so 1% leaves room for that effect alone. The slot's toggles agree with the simulator's on all 39,649
nets. ``make charge-bad`` shows a slot that starts before the dump or ends beyond it, and a missing activity file.

Release 2.0's layout at 42533a9 gives these charges a cycle. The worst window lies in a correlation phase (the
sequencer's stage 2, cell 1), and the worst cycle is one of its read cycles, in which the slot buffer and the four
replica memories read together. Cycles there alternate between about 600 and 300 pC.

=================  ============  =========  =========  ===========
Group (pC)         Worst window  Busy mean  Idle mean  Worst cycle
=================  ============  =========  =========  ===========
Memories           170.4         98.4       0.6        337.1
Flops              125.0         112.0      11.3       150.6
Lanes              55.3          55.4       0.1        58.5
Clock tree         47.8          42.9       11.7       53.3
Replica sum        15.8          7.4        0.0        18.9
Clock gates        10.7          9.2        3.5        12.5
Through bus        7.4           7.1        7.1        12.5
Normalizer         7.2           7.8        0.1        12.1
Chip generator     6.4           5.0        0.0        6.7
Sequencer          0.8           0.6        0.0        0.5
Stream front ends  0.6           0.3        0.1        0.6
Tap writer         0.2           0.0        0.0        1.2
Other              0.0           0.0        0.0        0.0
Whole block        447.7         346.0      34.6       664.5
=================  ============  =========  =========  ===========

Busy windows of a correlation phase average 422 pC and those of a convolution phase 268 pC, and the slot averages
201.5 pC. As a lumped bound with no refill, over about 2.40 nF (2,134 pF of decap and the plan's 270 pF of quiet
nodes; the drop analysis counts 236 pF of them from the netlist), the worst cycle would droop by 277 mV, the worst
window by 187 mV and the mean busy window by 144 mV. The grid refills the block within the cycle, and the drop analysis
(Decoupling) gives what a cell sees. Release 2.1's own layout gives nearly the same charge
(``runs/2026-12-25-release-2.1.rst``).

From an empty folder ``make -j2 charge`` took 25 minutes at eight threads on a machine that other work loaded to 17
to 27 cores: 16 s for the RTL run that gives the window, 2.6 minutes for the two gate-level runs side by side, 1.3
for the slicing, 19 for the timer's windows and 1.4 for the single cycles. With less load the timer's windows took 16
minutes. The dump takes 5.6 GB of the build folder.

MIM decoupling over the memories
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Above the memories the block uses only its Metal5 and TopMetal1 straps, so we looked at the kit's MIM capacitor
(``cmim``) as decoupling there. Its bottom plate is Metal5 and its top plate is reached from TopMetal1 through vias
on Vmim, which the layout rules allow in place of TopVia1 inside a MIM. The cmim model gives 1.5 fF/um2 of area and
40 aF/um of edge at the typical corner, and the capacitor corners scale the area term by 0.9 and 1.1 (the process
specification gives 1.35 to 1.65 fF/um2). The rules that bind a decoupling array are these (*SG13G2 Layout Rules*,
MIM and Metal Slits):

* A MIM is at least 1.14 um wide (MIM.a) and 1.3 to 5,625 um2 in area (MIM.f, MIM.g), 0.6 um from the next MIM
  (MIM.b), inside Metal5 by 0.6 um (MIM.c), and every MIM carries vias 0.36 um inside its edge (MIM.d, MIM.h).
* TopMetal1 that is not the top plate stays 0.6 um off a MIM (MIM.e). Separate top plates 0.6 um apart would break
  the TopMetal1 space of 1.64 um (TM1.b), so the plates of an array must be one sheet.
* Metal5 and TopMetal1 over a MIM need no slits (Slt.e1).
* The kit recommends at most 174,800 um2 of MIM on a chip (MIM.gR). The sign-off's DRC runs the recommended rules.
* The main deck checks only MIM.c, MIM.d and MIM.gR. The other MIM rules are in the extra rules, which the
  sign-off leaves out at a release of over 10,000 cells.

The tile, ``kp_mim_tile``, is drawn by ``scripts/mim_tile.py`` from nine of the kit's cmim cells (12.85 x 14.53 um)
on one Metal5 plate (VSS), with one TopMetal1 sheet over the top plates joined to a VDD bar on its west edge and a VSS
bar on its east edge, which reaches the plate through 216 TopVia1. It is 46 um wide, one strap pitch less the 4 um
inside a strap pair, so that tiles stand at the 50 um strap pitch with their bars on the block's own straps. It is
46 um tall, so that three rows stand over a 512x64's array with one pair of Metal5 straps kept, and tiles abut in
y. One 39.8 x 44.8 um device would give 5% more (2.68 pF), but the array lets a tile lose a row or column
where a wire crosses it.

The free Metal5 between the memory grid's straps (2 um wide every 10 um for each net) is in strips 2 and 4 um wide,
so no tile fits under the present grid and a tile takes the place of those straps. We counted sites on release 2.0's
routed layout with each memory keeping its Metal5 straps over the 45.5 um next to its pins, where the periphery's
VDD! stripes run, and one VDD and VSS pair over its array, which gives three rows of 15 tiles on a 512x64 and one row
of 7 on a 256x32. A site is clear when no signal wire or via on Metal5, TopVia1 or TopMetal1 comes within the layer's
spacing. Today 42.9 mm of TopMetal1 and 2.9 mm of Metal5 signal wiring cross the memories, nearly all of it over the
slot buffers and the tap and decision memories, so the clear sites are all on the replica memories.

``make mim-tile`` draws the tile, runs the kit's DRC and LVS and Magic's extraction on it, measures it and counts the
sites, in about 5 minutes with two DRC processes of one thread each. ``make mim-tile-bad`` gives each check a bad
input and takes 2 minutes.

=================================  ===============================================  ================================
Item                               Result                                           Source
=================================  ===============================================  ================================
MIM capacitance                    1.5 fF/um2 and 40 aF/um (typical)                cmim model, ``cornerCAP.lib``
Tile                               46 x 46 um, nine cmim, 1,680 um2 of MIM          ``make mim-tile``
Tile capacitance                   2.540 pF (2.288 to 2.792 pF at the corners),     model terms; ngspice on the LVS
                                   of which 19.7 fF is edge; ngspice agrees         netlist, 1.2 V, 1 MHz
                                   within 0.001%
Capacitance density                1.201 fF/um2 of the tile, 1.104 fF/um2 at the    against 2.80 fF/um2 for a
                                   50 x 46 um pitch                                 ``sg13g2_decap_8``
DRC, main and extra rules          clean: the tile, the tile drawn with TopVia1,    ``run_drc.py --mp=2
                                   a field of 3 x 2 tiles; two MIMs 0.3 um apart    --density_thr=1 --no_density``
                                   fail MIM.b (``make mim-tile-bad``)
LVS                                netlists match (nine devices, combined to        ``run_lvs.py --run_mode=deep``,
                                   m = 9); a netlist without one device fails       Magic's extraction
Area over the memories             999,591 um2: Metal5 straps 390,899, TopMetal1    ``scripts/mim_tile.py room``
                                   straps 160,622, signal wiring 71,108,
                                   free 467,473 (0.516 nF at the tile's density)
Tiles clear of today's wiring      177 of 284 sites, 0.450 nF, 297,430 um2 of MIM   the same
Within MIM.gR                      104 tiles, 0.264 nF                              the same
Integration                        a hard macro over the memories, with the         not tried
                                   memory grid cut back (below)
=================================  ===============================================  ================================

Spread over the die, 0.450 nF is 0.154 fF/um2. The drop analysis (Decoupling) puts the memories' own drop under
1 mV, so MIM over them would not lower the block's worst instance. It would count only as decap beside the top level's
impedance, 0.45 nF of the chip decap that the top level's share asks for (Decoupling), which is a small part of it. The density rules were left out of the tile's DRC because a lone tile
cannot meet the chip's global and 800 um window densities, which only the chip's fill can set.

Putting tiles into the block and keeping sign-off clean would take the following.

* ``kp_mim_tile`` as a hard macro with its own GDS and the generator's netlist, a LEF with its bars as VDD and VSS
  pins on TopMetal1 and obstructions on Metal5, TopVia1 and TopMetal1 elsewhere, placed fixed over the memories on
  the strap grid. The memory grid in ``flow/pdn.tcl`` would keep its Metal5 straps only where no tile stands, and
  the static drop of the memories' supply would have to be measured again with one strap pair over each array.
* Drawing the MIM into the merged GDS is ruled out: the sign-off accepts extra shapes in the top cell only with no
  device layer over a cell, and it holds the GDS to the database.
* The sign-off's LVS extracts with Magic, and the kit's Magic technology gives the tile as nine ``cap_cmim`` between
  VDD and VSS (``make mim-tile`` checks the count against the netlist). A tile is not the kit's cell, so the sign-off
  compares it at device level with its subcircuit in the platform netlist, or takes it from an earlier run in which
  DRC and LVS passed on the same GDS. That run must include the extra rules, which hold MIM.a, b, e, f, g and h.
* The router would have to keep Metal5 and TopMetal1 off the tiles, which today's layout already does over the
  replica memories except at three sites on ``u_rep3``.

The risks, none of them checked here:

* Two fixed macros at one place (a tile over a memory) are untried in placement, the router and the sign-off's
  database check.
* The top level's own MIM counts against the chip's 174,800 um2, and whether MIM.gR sums the whole die when the
  sign-off runs the back-end rules in tiles is not known.
* Metal5 under a tile is a full plate and TopMetal1 covers 89% of it, against at most 60% Metal5 on the chip (Mn.k),
  75% in any 800 um window (MFil.k) and 70% TopMetal1 (TM1.d).
* The plate adds capacitance to the memories' own Metal4 wiring, which their timing views do not hold.
* A flaw in the dielectric shorts VDD to VSS through 297,430 um2 of MIM (breakdown is at least 15 V).

Electromigration
~~~~~~~~~~~~~~~~

The technology LEF gives an average current limit for every layer (``DCCURRENTDENSITY AVERAGE``): 1 mA/um on Metal1,
2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1, and 0.4 mA a cut on Via1 to Via4 and 1.4 mA on TopVia1. The
kit's process specification gives the same figures for 11 years at 105 C with under 0.01% failures, and no RMS or
peak limit, so peaks are reported and not judged. The LEF's own syntax would read a cut layer's figure per um2 of
cut, which would make it 28 times smaller for a 0.19 um cut; we take the process specification's reading, a cut.
The slow corner runs at 125 C, above the figures' temperature, and the kit gives no derating for it, so we keep the
margin wide (below).

``make em`` checks the grid from the dynamic drop's solution. Every resistor of the deck is a rail segment, a strap
segment, a via stack, a memory stripe, a memory pin or a memory via, and ``scripts/grid_deck.py`` writes its layer,
width and cuts beside the deck (the table is checked against the deck's own resistance of each branch). A branch
carries (V1 - V2) / R. We judge the average over the worst 64-cycle window, which is the time average of the deck's
run of that window's mean cycle, and give the busy mean (the window's average scaled by the charge's busy mean over
its worst window, 0.776) and the worst cycle's mean and peak beside it. Each memory supply pin is also checked as if
it carried its memory's whole current of the net. Before the currents are used the feed points must deliver the
deck's own charge of the cycle within 2%.

Signal and clock nets are checked wire by wire and via by via from the final DEF, with the one-way average current
C x V x f x a: C is the whole net's load on the slow extraction with the slow views' pin capacitance, V the fast
corner's 1.32 V, f the clock, and a half the toggles a cycle of the timed runs of the worst and the mean busy windows
(the larger), with clock nets at one charge a cycle. Every segment takes the whole net's current, which overstates
the far branches, and each net is judged on its narrowest wire on each layer and its via with the fewest cuts.

On release 2.2's layout the worst grid item is a VSS rail segment beside the replica sum's gated tree at 16.5% of its
limit (0.072 mA on 0.44 um); straps stay under 1%, the via stacks under 2.2% and the memory pins under 1.7%. The worst
net is the free tree's leaf net ``clknet_leaf_0_clk`` at 10.3% (0.041 mA through one cut), and the worst data net
5.1%. Margins of 6 times on the grid and 10 times on the wires leave room for the slow corner's 125 C. Under the
cut-area reading the grid's via stacks would reach 61% and the tree's single-cut vias up to 284% of their limit.
A rail narrowed to twice its limit and a clock net on one cut that carries 3 mA (the tree left out, so that the
port net takes every clock pin) fail the check.

Crosstalk
---------

The sign-off's extraction keeps most coupling as coupling: 218,492 two-node capacitors on release 2.2, 104.9 pF at
slow against 319.4 pF to ground. It also writes 475,702 pairs as 0 and folds their coupling into ground (its message
RCX-0440 names a threshold of 0.1 fF, yet it keeps 93,958 pairs under 0.1 fF, so a folded pair is not known to lie
below it). The timer has no crosstalk analysis and counts every coupling capacitor as ground at its face value, which
is a Miller factor of 1. We bound the delay by the factor instead (``make crosstalk``). For setup at slow the late
side of a path (launch clock and data) takes every coupling at 2, as if each neighbour switched the other way, and the
early side (capture clock) takes 0; for hold at fast the early side takes 0, as if each neighbour switched the same
way, and the late side 2. The timer reads the two sides from separate early and late parasitics, and a factor other
than 0 only with ``-keep_capacitive_coupling``, so the check proves every reading on the most coupled net
(``scripts/coupling_probe.tcl``), and its run at factor 1 must repeat the sign-off's slacks within 2 ps. Each folded
pair is taken at 0.1 fF. Setup must stay at or above 0 and hold at 0.04 ns, in both grades and in shift mode. The
reading with one factor on both sides, which credits the capture clock, is reported beside.

Factors of 0 and 2 are the bounds for neighbours no faster than the victim. An aggressor with a faster edge can speed
or slow a victim beyond them, and on release 2.2's worst paths the largest aggressor is faster than its victim in 11
of 37 stages for setup and 10 of 31 for hold. The bound therefore stands on the kit's slews rather than on every
case, and its bars keep 0.04 ns for hold. Timing windows could narrow the aggressors, but on the worst hold paths 253 fF
of their 282 fF of coupling overlaps the victim's transition, so we do not use them.

On release 2.2 the bound gives setup +0.141 ns at slow, on the ``smp_tvalid`` input, and hold -0.025 ns at fast, under
the bar: the worst paths are chains of repeaters that carry write data into ``u_decs`` and ``u_slot0``, whose nets
have 17 to 50% of their capacitance in coupling, mostly to the neighbouring bits of the same bus, which do switch
together. The routed repair padded hold on parasitics at factor 1, so it credited the delay that those neighbours take
away. The flow's ECO now pads hold at the bound before the routed repair (ECO stage and hold margin).

The router's own extraction of the same layout keeps every coupling (48.8% of the total capacitance against 24.7% in
the sign-off's file) and reads each net's total about 7% higher; on it the split bound gives setup -0.054 ns and hold
-0.120 ns on release 2.2. The two extractions disagree on how much of a net's capacitance is coupling, and the
sign-off's is the one that the sign-off times, so the check judges it and the router's figure is an open risk.

A quiet net takes a glitch from neighbours that switch, and ``make noise`` bounds it on every signal and clock net.
The bound is the peak of the victim's RC network with a current of Cc x VDD / slew injected at each coupling point
against its driver's holding resistance (from the Liberty's delay slope against load), capped at the charge-sharing
level VDD x Cc / (Cc + Cg); aggressors take the fastest slew at their driver pin, and tie nets never switch. Each
receiving pin's DC noise margin comes from ngspice on the kit's models: the input level at which a node of its first
stage reaches unity gain or moves by 10% of VDD, over every state of the cell's other inputs. The memories' pins are
traced through their netlist to their first stage. The smallest margins are 0.52 V at fast and 0.45 V at slow.
Every net whose bound reaches half a receiver's margin is listed, and every net whose bound reaches the margin is
simulated in ngspice with its extracted RC, its aggressors switching together as ramps and its driver from the
kit's netlist in each state that holds the level. The check passes only if each simulated peak stays under the DC
margin of every receiver, logic pins included, so no credit is taken for a glitch's width.

The back end varies apart from the devices, so there are three runs:

=============  ===========  ======================  ==================================================
Run            Devices      Capacitance             Wire resistance
=============  ===========  ======================  ==================================================
fast           fast, -40 C  x0.88                   25 C
fast_cmax      fast, -40 C  x1.12                   25 C
slow           slow, 125 C  x1.12                   x1.37
=============  ===========  ======================  ==================================================

Each run's driver slews are timed on its own extraction with its own views, and the check fails if any run does. At
-40 C the extraction's 25 C resistance lies above the real one. At 125 C every wire takes TopMetal1's 3,700 ppm/K
over 100 K, the largest of the metals' coefficients, so the factor bounds every layer.

The extraction grounds each coupling under its 0.1 fF threshold and writes it as 0. The check takes each such entry
back as a coupling at the threshold and removes the same amount from that node's ground, never below zero. On
release 2.2 this takes 475,702 entries and 50.1 pF at slow out of ground, beside 104.9 pF of kept coupling (both
summed over every net's section). Note that a coupling
capacitor is written in both nets' sections, and half of the entries name the other net's node first; the check
takes the node that belongs to the victim, wherever it stands.

Before it reads any coupling, the check proves that the extraction belongs to the layout that it signs. Every net
of the netlist with two or more pins must be in the SPEF, the SPEF must hold no other net, and it must be no older
than the final DEF.

On release 2.2 the check fails:

=============  =========  =================  ==================  ==================  ====================
Run            Simulated  Worst logic pin    Worst register pin  Worst memory input  Nets over the margin
=============  =========  =================  ==================  ==================  ====================
fast           1,237      734 mV / 560 mV    494 mV / 580 mV     450 mV / 560 mV     3 (4 sides)
fast_cmax      1,427      733 mV / 560 mV    510 mV / 580 mV     456 mV / 560 mV     3 (4 sides)
slow           1,422      504 mV / 480 mV    396 mV / 470 mV     304 mV / 470 mV     2
=============  =========  =================  ==================  ==================  ====================

The memory control pins' bounds stay under their margins (549 mV against 560 mV at fast_cmax), and the clock
nets' bounds reach 44% of theirs at slow. The three nets over the margin are all logic pins at the end of long
repeated wires:

- ``net4633``, driven by ``rebuffer4641`` (inv_16) through 1.17 kohm of wire to ``rebuffer10466/A``, carries 119 fF
  of coupling against 59 fF to ground at fast, most of it to the parallel repeater nets ``net5088``, ``net4606``,
  ``net4607``, ``net4754`` and ``net4625``. The driver is already the largest inverter, so the wire must be spaced
  from its neighbours or cut by a repeater. The 125 C resistance raises its slow peak from 440 mV to 498 mV.
- ``net9750``, driven by ``rebuffer9758`` (buf_1) to ``_44917_/A2``, has 51 fF of coupling against 12 fF to
  ground at slow, 19 fF of it to ``net9748`` and 17 fF to ``net9753``. It needs a stronger driver or spacing.
- ``net13655``, driven by ``load_slew14033`` (buf_4) to ``load_slew14034/A``, has 76 fF of coupling against 78 fF
  to ground at fast, 28 fF of it to ``net13667`` and 26 fF to ``net13676`` (587 mV at fast, 598 mV at fast_cmax,
  margin 570 mV).

Trial t23f fails in the same way, on six nets at fast_cmax (1,500 net sides simulated), three at fast (1,270) and
three at slow (1,465). The worst are driven by the 1x scan registers of ``u_repsum``, whose outputs run beside their
neighbouring bits:

===============================  ===================  =============  =============================================  ====================================
Net                              Driver               Peak / margin  Receiver                                       Largest aggressors
===============================  ===================  =============  =============================================  ====================================
u_repsum.capture_slot1[15]       register, sdfrbpq_1  678 / 570 mV   _44924_/B1, SCD of capture_slot1[17]           capture_slot1[22], capture_slot1[14]
u_repsum.capture_replica[0][14]  register, sdfrbpq_1  635 / 570 mV   rebuffer8974/A, SCD of capture_replica[0][15]  net8991, net8989
net4513                          rebuffer4521, inv_8  599 / 570 mV   rebuffer4522/A                                 net4650, net4644
net9034                          rebuffer9042, buf_1  584 / 570 mV   _44754_/B1                                     capture_replica[2][28], net9033
net9030                          rebuffer9038, buf_1  583 / 570 mV   _44744_/B1                                     net9040, net9026
net5187                          rebuffer5195, inv_8  573 / 570 mV   _24524_/B1, _24501_/B1                         _01438_, net5192
===============================  ===================  =============  =============================================  ====================================

The register nets carry three to five times their ground capacitance in coupling and need a stronger register
(sdfrbpq_2) or spacing from the neighbouring bits. The buf_1 nets need a stronger driver, and the long inv_8 nets
need spacing or a repeater near their receivers.

These nets are mended in the ECO stage (ECO stage and hold margin). ``make noise-eco-list`` writes every net
whose simulated peak reached 90% of a receiver's margin in any run to ``flow/noise_nets.tsv`` with its driver, and
the ECO's first round routes each of them again at twice the spacing on Metal1 to Metal5 and gives its driver the
next larger drive where the kit has one. From candidate c8 that is 19 nets, 12 of whose drivers grow (buf_2 to
buf_4, inv_2 to inv_4, inv_4 to inv_8, buf_1 to buf_2); the three inv_16 and four register drivers have no larger
cell and take the spacing alone. The table names nets and cells of one layout, so the stage stops on a row that does
not match, and any other change of the layout before the ECO needs a new table from a noise run of that layout
(the droop trials below stopped there until given an empty one). Trial r6, the same flow and thread count as c8,
rebuilt c8's routed database byte for byte, and with the edits passed all three runs:

=============  =========  =====================  =====================  ====================
Run            Simulated  Worst logic pin        Worst register pin     Worst memory input
=============  =========  =====================  =====================  ====================
fast           1,288      475 mV / 550 mV        505 mV / 580 mV        305 mV / 560 mV
fast_cmax      1,555      505 mV / 570 mV        518 mV / 580 mV        336 mV / 560 mV
slow           1,542      405 mV / 470 mV        404 mV / 480 mV        244 mV / 470 mV
=============  =========  =====================  =====================  ====================

None of the 19 nets reaches its margin by the bound any more, so none is simulated. The worst simulated peak is
89% of its margin, on the through bus's ``u_thru.soft_out_data[103]`` data pin. Up to 3,000 net sides are simulated
in a run; c8 had 1,580 over the margin by the bound, which the earlier cap of 1,500 left undecided.

The check leaves out the supply droop under the glitch and the noise that one stage passes on to the next. It takes
every aggressor at once and in the same direction. The wire resistance is the typical extraction's, so a
high-resistance wafer is not covered.

The clock tree carries 4% of its wire capacitance in coupling at slow on release 2.2 (0.90 pF of 22.5 pF), since its
trunks run on TopMetal1 and Metal5 at wide track pitches; its rule (Clock tree) takes that further down above the
leaves.

Lane count
----------

``NUM_LANES`` is set once, after the first synthesis, to the value in 4 to 8 whose cell count lies nearest 31,000 while
the slot budget holds. Synthesis at every count gave these cell counts, memories and buffers included:

=====  ========  ==================================
Lanes  Cells     Slot budget at three stages
=====  ========  ==================================
4      20,393    missed (two stages fit)
5      22,403    missed (two stages fit)
6      24,471    missed, about 82,600 cycles
7      26,430    missed, about 82,600 cycles
8      28,258    held, 62,196 cycles in the bench (release 1.x)
=====  ========  ==================================

``NUM_LANES`` is therefore 8, the count nearest 31,000 and the only one that holds the budget. The runs are recorded in
``runs/2026-12-24-lane-count.rst``.

RTL freeze
----------

The RTL of releases 1.0 and 1.1 was frozen at commit 9436bd0, and release 1.2 changed it only by a metal ECO. Release
2.0 changes the RTL for its clock: the saturation flag is in the sources, the 512x64 read takes two cycles and the
sample writer's blocked state is a register. It is frozen again at the release 2.0 commit. From then on an RTL change
needs a reason from a report, a review or a failing test, named in its commit, and the outline above stays fixed.

ECO stage and hold margin
-------------------------

After detailed routing, an ECO stage extracts the routed block, keeping couplings down to 0.01 fF, and pads hold at
the fast corner as the crosstalk bound reads it: the early side of each path (launch clock and data) with every
coupling capacitance at factor 0, since a neighbour that switches the same way takes away the delay of its coupling,
and the late side (capture clock) at factor 2. The slow corner keeps factor 1. Only the new and resized cells are
placed, their nets are routed again and their antennas repaired. The pass is made twice: on the first candidate
(trial c2) one round left 0.050 ns of miss on the routed result, where its estimate had closed it, since the new wires
and their neighbours coupled anew, and the second round closed it to +0.041 ns by the ECO's own reading. The routed
repair then tries to mend setup at the slow corner on its own
extraction, which grounds the couplings. It pads no hold, since factor 1 would credit the coupling, and on rows
without fillers it undoes its round (``flow/eco.tcl`` gives the reason). The hold margin, ``ECO_BOUND_HOLD_MARGIN`` in the flow's settings, is what the block must keep at sign-off
for what integration can take away from it, plus what the ECO's own timing reads better than the sign-off's.

==============================================================  ======  ==============================================
Allowance                                                       ps      Reason
==============================================================  ======  ==============================================
Flat timing at the top level                                    10      The top's TopMetal2 wires over the block couple
                                                                        to its TopMetal1 wires, and a flat extraction
                                                                        of the die sees more neighbours than ours
Tree variation across the die beyond the 5% derate              25      About 5% more on up to 0.45 ns of clock path
                                                                        that a launch and capture register do not
                                                                        share at the fast corner, rounded up
Clock edge at the ``clk`` port                                  5       The top drives ``clk`` with its own buffer
Kept at sign-off                                                40
ECO timing against sign-off timing                              10      The pass times the new cells' wires by an
                                                                        estimate; once routed they took 7 ps from the
                                                                        worst end on the first trial
==============================================================  ======  ==============================================

``ECO_BOUND_HOLD_MARGIN`` is therefore 0.05 ns, and the block should keep at least 0.04 ns of hold slack at the fast
corner in sign-off at the crosstalk bound (``make crosstalk``), and so at factor 1 too. The ECO's extraction keeps
the couplings that the sign-off's folds into ground, and the sign-off's fast corner takes 0.88 times the extracted
capacitance, so at the bound the ECO reads hold worse than the sign-off. On the ten ends of trial t23f that missed
0.04 ns at factor 0 it read 3 to 54 ps worse, and no allowance is kept for a better reading.

The first round also takes the crosstalk noise victims of ``flow/noise_nets.tsv`` (Crosstalk): each is routed again
at twice the spacing and its driver takes the next larger drive, before the hold pass, so that the pass times the new
drivers.

Setup keeps the sign-off's own margins (0.26 ns of uncertainty and the 5% derate). The sign-off's slow corner scales
the extracted capacitance by 1.12, which the ECO's nominal extraction does not. In the first 140 MHz trial to GDS the
path from ``dec_tdata`` to the sample writer read 0.09 ns better on the ECO's extraction than on the sign-off's, so
``ECO_SETUP_MARGIN`` is 0.1 ns. The layout's constraint mode holds neither ``scan_en`` nor ``test_mode``, so the ECO
pads the hold of the shift paths and of ``rst_n`` as shift mode times them, at the functional clock, and the sign-off
checks hold in both modes.

Spare cells
-----------

A fault found after tape-out must be mended in metal alone, so the block carries spare cells across its logic. We
size them for a change of about 20 gates and 2 flops anywhere in the logic, which covers the header flag bit that a
later metal-only ECO will add (one or two flops and 10 to 20 gates).

The spares come in groups of 11 gates and a flop with reset, with four tie cells that hold every input low:

================================  ==================  =====  ==========
Cells                             Master              Count  Area (um2)
================================  ==================  =====  ==========
``inverter0``, ``inverter1``      ``sg13g2_inv_1``    2      10.9
``nand0``, ``nand1``              ``sg13g2_nand2_1``  2      14.5
``nor0``, ``nor1``                ``sg13g2_nor2_1``   2      14.5
``aoi21``                         ``sg13g2_a21oi_1``  1      9.1
``aoi22``                         ``sg13g2_a22oi_1``  1      10.9
``mux``                           ``sg13g2_mux2_1``   1      18.1
``buffer0``                       ``sg13g2_buf_2``    1      9.1
``buffer1``                       ``sg13g2_buf_4``    1      14.5
``flop``                          ``sg13g2_dfrbp_1``  1      52.6
``tie0`` to ``tie3``              ``sg13g2_tielo``    4      29.0
Group                                                 16     183.3
================================  ==================  =====  ==========

Each tie cell drives at most 8 inputs, since every net is held to a fanout of 8, and an ECO can take its constant
too. The flop has both outputs, and its clock is tied low and its reset asserted, so it is on no clock net and no
scan chain and holds 0 from the start, in four-state simulation too. Outputs are left open. Every spare cell and tie
net is dont_touch, so timing repair, the tree builder, the ECO stage and the router leave them as they are, and
detailed placement, decap and fill work round them like any other cell. A dont_touch flop on a clock net would stop
the tree builder, and a spare flop is on none.

Placement
~~~~~~~~~

The core is cut into square tiles of 150 um, 13 across and 9 down, centred on the core, with the outer tiles
stretched to its edges. Every tile whose rows cover at least a quarter of a whole tile gets one group, placed on two
neighbouring rows as near the centre of the tile's logic as they allow. Rows stop at the memories' halos, so the
groups stand only in logic. Of the 117 tiles, 79 qualify:

* the groups are at least one for each 150 um square of logic, 69 for the 1.564 mm2 that the rows cover;
* every point of logic has at least two groups, 22 gates and 2 flops, within 300 um (Manhattan distance, twice the
  tile pitch).

300 um of wire is about 0.62 kohm and 52 fF by the platform's wire model. At the slow corner a spare
``sg13g2_buf_4`` drives that load in 0.31 ns and an ``sg13g2_inv_1`` in 0.41 ns, which is small against the period.

The 79 groups hold 1,264 cells and 14,477 um2, 2.4% of the 596,992 um2 of standard cells at global placement and
2.2% of the 660,053 um2 of the final layout (fill, decap and taps aside).

Flow and names
~~~~~~~~~~~~~~

The groups are made in the global placement hook, right after the scan chains are stitched, and detailed placement
legalizes them with the rest. A spare is named ``spare_CC_LL_CELL``, with the tile's column ``CC`` from the west and
line ``LL`` from the south, and its tie nets ``spare_CC_LL_low0`` to ``spare_CC_LL_low3``. The floorplan check, the
scan tracer, the gated-flop count and the clock-tree report know the spares by that name and report them apart. All
but the tracer fail if a spare flop has a clock, and the tracer fails if a spare is a scan flop.

An ECO takes the dont_touch off the cells that it uses, moves their inputs from the tie nets to its own nets and
changes only metal. A spare flop then needs its clock from a leaf of the tree that has fewer than 8 loads, and its
reset from the synchronized reset.

Sign-off
--------

The block is flat, so there is one level, and flat timing is the sign-off command's own timing of that level. Sign-off
is configured in ``signoff/kingpost.toml``, which includes the locked limits, with modes ``func`` and ``shift``.

``make signoff`` builds the block from a clean checkout, runs the sign-off command at 140 MHz, then two chains side by
side: the power chain (charge, glitches, power, drop, electromigration, droop timing and the other own checks) and the
115 MHz grade's sign-off followed by crosstalk delay, the reset-clear timing and noise, since the crosstalk check
compares its replay with both grades' reports and the reset-clear timing reads the crosstalk check's copies of the
extraction. The droop with the crosstalk bound, the droop check's bad inputs and the hand-off views come
after both. Each step records PASS or FAIL, and ``scripts/own_gate.py`` gives the verdict: a failed step passes only
where ``signoff/pending`` holds a row with its name, which states the bar left open, its best figure and what was
tried. A step that did not report, reported twice or wrote an unreadable line fails, and the sign-off command's own
exit status is never gated. ``make own-gate-bad`` shows those failures.

The timer leaves the registers' clear and preset arcs off, and the sign-off command does not turn them on, so no path
through a register's clear to a port has a check of the sign-off's. ``make reset-clear`` reads the final netlist with
the sign-off's extraction of each corner, in ``func`` at 140 and 115 MHz and in ``shift``, replays the sign-off's
setup and hold without the arcs (within 2 ps), then turns them on and times every path from the synchronizer's second
stage (in ``shift`` from ``rst_n``, which the bypass passes) through a clear or preset pin to each output port against
the port's budget: setup at least 0 and hold at least 0.04 ns, with the sign-off's extraction and, at slow and fast,
with the crosstalk check's judged bound. Every output that the interface says the reset sets must be reached. The
ready outputs are judged by their gates, by name with the written reason in ``scripts/reset_clear_timing.py``: under
case analysis of the asserted reset the gate's output must be constant, the reset's own path through the gate must
meet the budget, and, timed from the reset's launch, the earliest change through a clear at the gate's other input
must come after the latest reset at the gate. ``make reset-clear-bad`` loads the net to the tap stream valid
register's clear with 2 pF, takes ``tap_tvalid`` as a gated output, and removes the extraction; each must fail
(``doc/verification.rst``, Reset-clear timing).
