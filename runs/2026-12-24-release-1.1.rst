Release 1.1
===========

Release 1.1 is commit 14dacf8, on the frozen RTL of 9436bd0. It gathers the six changes of the integration record
(*Release 1.1 integration*): transition limits in the constraints, the stream front ends beside their pins, a
designed reset tree, 79 groups of spare cells, a hand-off LEF with pin openings and its top-level trial, and the
corrected gated-flop figure. It adds the fix of the clock-slew miss that held the release back, and a fix of the
reset-tree report. The release was run from a clean clone of 14dacf8, beside the locked limits, with an empty
``build/`` folder:

::

  make signoff THREADS=8 SIGNOFF_ARGS=--record      # 59 min 22 s, exit 2 (the hand-off Liberty check, below)
  signoff run signoff/kingpost.toml --release --out build/signoff/release

Clock slew
----------

The integration layout missed the clock-path limit on 8 pins at the slow corner, worst ``clockgate$_459/CLK`` at
0.159 ns, because the post-tree resize reads the placement estimate, and three attempts at the tree failed
(*Release 1.1 integration*). The fourth attempt works on the extracted routed block instead. The ECO stage now runs
the same resize round before its timing repair (``tools/eco_clock_slew.tcl``), on its own extraction: a tree cell that
leaves a clock pin above the aim is made one size larger, and the router places it, routes its nets and extracts
again.

The aim comes from the extraction's corners. Sign-off's slow corner scales the nominal extraction's capacitance by
1.12, and these wire-loaded nets' slew grows at most in proportion, so the aim is 0.150 / 1.12 = 0.133 ns. A first
aim of 0.142 ns, which took the gap for via resistance, left 2 pins at 0.153 ns: the via resistances are the same in
both extractions, and the difference is the corner's capacitance.

At 0.133 ns the round made four cells larger (``clkbuf_leaf_13__00463_`` to ``buf_4``, ``clkbuf_0__00688_`` and
``clkbuf_0__00773_`` to ``inv_4``, ``clkbuf_0__00777_`` to ``inv_2``) in one round, and the second round found every
pin under the aim:

::

  clock slew eco round 1: worst tree pin clockgate$_459/CLK at 0.146 ns (aim 0.133 ns), 4 tree cells made larger
  clock slew eco round 2: worst tree pin clkbuf_leaf_18__00459_/A at 0.132 ns (aim 0.133 ns), 0 tree cells made larger

======  ===============================  =========  ======
Corner  Worst pin                        Slew (ns)  Result
======  ===============================  =========  ======
slow    ``clkbuf_leaf_0__00879_/A``      0.145      pass
typ     ``clkbuf_4_2_0__00463_/A``       0.097      pass
fast    ``clkbuf_4_0__f__00463_/A``      0.084      pass
======  ===============================  =========  ======

Both modes give the same figures. Setup and hold stayed within a picosecond of the integration layout's.

Reset-tree report
-----------------

The first release attempt, at c814f14, passed the whole sign-off but failed ``make signoff`` in the reset-tree report
at slow in ``shift``: ``error: no arrival at _46279_/X``. The report reads the root's arrival after it takes the
derates off, and a pin's arrival property does not bring the timing up to date, so it read ``-INF``. A path search now
comes first (9b88a04). That attempt's own checks stopped there, and its hand-off then failed for want of the power
figures; the run was made again from a new clone.

Whole sign-off
--------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        14 of 14 items passed, 117 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  electrical   19 of 19 items passed, 174 s
  PASS  slack        42 of 42 items passed, 181 s
  PASS  gatesim      22 of 22 items passed, 574 s
  PASS  power        3 of 3 items passed, 630 s
  PASS  mutants      2 of 2 items passed, 690 s
  PASS  routing      6 of 6 items passed, 698 s
  PASS  ir           2 of 2 items passed, 857 s
  PASS  lvs          11 of 11 items passed, 1075 s
  PASS  drc          3 of 3 items passed, 2662 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kingpost: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====  ================  ===========  ===========  ==========  ==========
Mode   Corner            Setup 1.0    Setup 1.1    Hold 1.0    Hold 1.1
=====  ================  ===========  ===========  ==========  ==========
func   slow_1p08V_125C   +0.698       +1.097       +0.260      +0.279
func   typ_1p20V_25C     +1.893       +2.120       +0.157      +0.179
func   fast_1p32V_m40C   +2.571       +2.614       +0.093      +0.093
shift  slow_1p08V_125C   +17.283      +17.456      +0.260      +0.279
shift  typ_1p20V_25C     +18.241      +18.299      +0.157      +0.179
shift  fast_1p32V_m40C   +18.779      +18.776      +0.093      +0.093
=====  ================  ===========  ===========  ==========  ==========

The worst setup path at slow is the replica read ``u_rep2.u_mem`` into ``u_repsum.capture_replica[2][27]``; at the
typical and fast corners it is ``smp_tready`` from the reset synchronizer through the reset tree, as in the integration
record. The other main figures against release 1.0: static drop 0.022% (0.263 mV) against 0.035%, power 18.20 mW on
the workload against 18.84, port skew 0.106 ns against 0.163, clock skew 0.204 ns, 0 DRC markers, 0 router markers,
0 antenna faults, 0 um on TopMetal2, 41,879 placed cells and 58.0% utilization at the end. Synthesis, coverage
(99.6% lines, 99.2% branches) and mutants (86.7% and 80.0%) are unchanged, since the RTL is.

Own checks
----------

::

  GATED FLOPS PASS     all 5065 flops, 99.13% gated; outside kp_thru 4807, 42 free-running
  idle cells / full cells: 9.6% (limit 15%) met
  partial total / full total: 38.0% (limit 45%) met
  partial cells / full cells: 39.9% (limit 45%) met
  slow: all sinks, latency 1.652 to 1.971 ns, skew 0.319 ns (bound 0.500)
  utilization: 54.05% at the floorplan (generator 54.05%, target 54%), 58.00% final (+3.94 points from the floorplan)
  CLOCK SLEW PASS      (three corners, two modes; table above)
  RESET TREE PASS      (three corners, two modes; table below)

======  ==============  ===========  =============================  ============================
Corner  Insertion (ns)  Spread (ns)  Recovery func / shift (ns)     Removal func / shift (ns)
======  ==============  ===========  =============================  ============================
slow    1.032 to 1.230  0.198        +5.891 / +27.285               +1.486 / +1.141
typ     0.674 to 0.809  0.135        +6.845 / +28.232               +0.918 / +0.732
fast    0.463 to 0.563  0.100        +7.380 / +28.738               +0.591 / +0.450
======  ==============  ===========  =============================  ============================

The scan shift (8 chains, 0 wrong bits), the four-state runs on the RTL, the synthesized netlist and the final view,
and the clock-gating check passed, and every own check's bad input failed as expected.

Hand-off views
--------------

``make handoff`` wrote the views into ``build/handoff``. ``make handoff-check`` gave:

::

  lef: macro kingpost 2023.200 x 1447.740 um; DEF kingpost die 2023.200 x 1447.740 um
  lef: obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, with 330 pin openings on Metal2,
       45 pin openings on Metal3, 80 pin openings on TopMetal1
  LEF CHECK PASS
  pin access: 375 of 375 signal nets routed and joined to both pins
  pin access: 0 router violations; 0 signal nets and 0 supply shapes within the spacing of a block obstruction
  PIN ACCESS PASS
  SDC CHECK PASS   (func and shift, every corner within 1.6 ps of sign-off)
  slow_1p08V_125C: ... worst difference from the session 7.04 ps
  error: smp_tready late rise: model 3.9763 ns, session 3.9693 ns, +7.0 ps
  error: smp_tready late fall: model 3.9365 ns, session 3.9312 ns, +5.3 ps
  error: dec_tready late fall: model 4.0077 ns, session 4.0027 ns, +5.0 ps
  LIBERTY CHECK FAIL
  typ_1p20V_25C: ... worst difference from the session 2.48 ps     LIBERTY CHECK PASS
  fast_1p32V_m40C: ... worst difference from the session 1.44 ps   LIBERTY CHECK PASS
  netlist: 41887 instances, 2005 of them sg13g2_antennanp
  NETLIST CHECK PASS

The Liberty check failed at the slow corner, and ``make signoff`` with it. Three output arcs of the model lie 5.0 to
7.0 ps later than the timing of the session that wrote it, against the check's 5 ps. Both ports are driven by an
``sg13g2_buf_1`` through a port net of about 14 fF (the model's first load point is 0.0143 pF), and both run from the
reset synchronizer through the reset tree, which is new in this release. The model's arc is a table of the output
load, whose first point lumps that net; the session times the same net with its extracted resistance. A model written
after taking every derate off gives the same 3.9763 ns, so the derates are not the cause. We did not prove that the
lumped load is, and made no attempt at a fix in this release. The miss stands in ``signoff/pending``.
The model errs late, which is pessimistic for setup at the top level and harmless for hold, whose early arcs pass.

Since ``make`` stopped at the failed check, the bad inputs did not run in the release run. ``make
handoff-check-bad`` ran afterwards in the same clone, in 21 s: every check failed on its bad input, as expected.

Release bars
------------

``signoff run signoff/kingpost.toml --release`` ran in the same clone after the whole run, in 18 min 42 s, and compared
the main figures with the ``runs/signoff.csv`` that the whole run had just recorded:

::

  PASS  routing      6 of 6 items passed, 736 s
  PASS  mutants      2 of 2 items passed, 760 s
  PASS  drc          3 of 3 items passed, 1113 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kingpost: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clone had no ``signoff/pending``; the Liberty miss was listed after the run.

Not checked
-----------

The hand-off Liberty check's miss above. The pin-access trial routes the block's LEF at R0 only, and runs no top-level DRC or antenna check. Dynamic droop is
not simulated. The six surviving mutants that change nothing at the ports rest on the arguments of
``doc/verification.rst``.
