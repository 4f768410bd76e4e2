Release 1.2
===========

Release 1.2 is the saturation flag in bit 22 of the tap header, made as a metal-only ECO on release
1.1's routed database (*Saturation flag ECO*). It was run from a clean clone of commit b0e6149, beside the locked limits, with an
empty ``build/`` folder, and the release bars ran in the same clone after a fix of the ECO's configuration (553d18b):

::

  make signoff THREADS=8 SIGNOFF_ARGS=--record      # at b0e6149: 110 min 56 s, exit 2
  signoff run signoff/kingpost_eco.toml --only power,ir --record --out build/signoff/eco-power   # at 553d18b
  signoff run signoff/kingpost_eco.toml --release --out build/signoff/eco-release                # at 553d18b

``make signoff`` rebuilt release 1.1 to GDS and ran its whole sign-off, own checks and hand-off views, then built the
ECO (patched copy, its synthesis, the cone search, the mapping onto spare kinds and the ECO layout) and ran the ECO's
whole sign-off, its own checks and its hand-off views.

Release 1.1 rebuilt
-------------------

The rebuilt release 1.1 is the release 1.1 run's layout: its final DEF has the same checksum, and its GDS the same
digest without time stamps (``scripts/gds_digest.py``). Its whole sign-off passed again with the same slacks, and its
hand-off Liberty check missed at the slow corner by the same arcs (``signoff/pending``).

::

  fc3259946d4bf5f1  release 1.1 run: build/flow/results/ihp-sg13g2/kingpost/base/6_final.gds
  fc3259946d4bf5f1  release 1.2 run: build/flow/results/ihp-sg13g2/kingpost/base/6_final.gds
  GDS DIGESTS EQUAL

Cone and new logic
------------------

The patched RTL synthesized to 28,302 cells with 5,066 registers, one more than release 1.1's netlist. The cone
search found the two changed registers and no other, and needed one counterexample:

::

  registers: 5066 new, 5144 frozen, 2 changed or added, 79 removed (4096 states)
  u_tap_out.saturated: cut at ['_01178_', '_01179_', '_01189_', '_16848_', '_16892_',
      'new:u_tap_out.saturated', 'u_norm.sum_valid'], 88 of 128 rows seen, 2 products, not proved
  u_tap_out.tap_tdata[22]: cut at ['old:_16491_', 'new:u_tap_out.saturated', 'net5676'], 6 of 8 rows seen, 2 products, proved
  round 1: 1 of 2 cones proved
  u_tap_out.saturated: cut at ['_01178_', '_01179_', '_01189_', '_16540_', '_16848_', '_16893_',
      'new:u_tap_out.saturated', 'u_norm.sum_valid'], 119 of 256 rows seen, 3 products, proved
  round 2: 2 of 2 cones proved

The 79 removed registers are the spare flops, which the patched netlist does not have. The first cut of the flag took
two range nets (``_16848_``, ``_16892_``) that decide the clip on every sampled state but not on all; its proof
failed, and the second round added the sum's sign (``_16540_``) and the other range net (``_16893_``). ``_01178_`` and
``_01179_`` compare the stage with the slot's stage count, ``_01189_`` is the sequencer's ``start`` condition
inverted and ``net5676`` its buffered complement, and ``_16491_`` is header bit 22's old data input.

Synthesis mapped the covers onto the spare kinds as 10 gates: 3 ``a21oi_1``, 4 ``inv_1`` and 3 ``nor2_1``.
``make eco-cone-bad`` showed that the search fails when its proofs do not close (one round only).

Spares and wiring
-----------------

Two trial layouts came first, on the same base. With every new load wired straight to the existing nets, sign-off's
``electrical`` failed on 6 pins of ``_16848_``, a ``nand4_1`` output, at up to 0.908 ns against 0.87 ns; the taps by
a spare buffer next to each far driver followed. With the first, sampled cut, ``equiv`` failed on
``u_tap_out.saturated``; the SAT proof of every cut followed.

The change took 20 of the 1,264 spare cells: the flop of group ``spare_07_07`` (renamed
``u_tap_out.saturated$_DFFE_PN0P_``), the 10 gates in groups ``spare_06_06`` to ``spare_08_08``, and 9 ``buf_2`` that
tap the existing nets whose driver lay more than 40 um from the new load. The flag's clock pin joined
``clknet_leaf_46_clk`` and its reset pin ``reset_5_553``. The router routed 49 nets again with every cell locked, and
the detailed route ended with 0 violations. Sign-off counted 52 nets rerouted. The map of the spares taken is in
``doc/integration.rst`` (Spare cells).

The ECO's GDS differs from release 1.1's only in the shapes of Metal2 to Metal5 (GDS layers 10, 30, 50 and 67); the
shapes of every other layer are equal (``scripts/gds_digest.py --layers``), and sign-off's ``frozen`` check holds the
cells, their places and the fill.

ECO sign-off
------------

The ECO's whole sign-off in ``make signoff`` passed every check but two, which could not run:

::

  PASS  structure    6 of 6 items passed, 57 s
  ERROR power        0 of 1 items passed, 98 s
  ERROR ir           0 of 1 items passed, 102 s
  PASS  slack        42 of 42 items passed, 139 s
  PASS  clocks       10 of 10 items passed, 245 s
  PASS  frozen       7 of 7 items passed, 268 s
  PASS  bench        15 of 15 items passed, 633 s
  PASS  equiv        6 of 6 items passed, 636 s
  PASS  coverage     3 of 3 items passed, 743 s
  PASS  routing      6 of 6 items passed, 798 s
  PASS  mutants      2 of 2 items passed, 1041 s
  PASS  rtl          7 of 7 items passed, 1075 s
  PASS  lvs          11 of 11 items passed, 1092 s
  PASS  gatesim      24 of 24 items passed, 1247 s
  PASS  drc          3 of 3 items passed, 2505 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF FAIL kingpost_eco (not signed off): 28 passed; failed: power, ir

Power and drop stopped on the name of the workload run: ``power.workload is plusargs, or one of the bench's runs:
test=workload,cases=cases, ...``. The patched bench's runs carry the copy's vectors (``+cases``), so the run that the
shared configuration named, ``test=workload``, did not exist in the ECO's bench. Each configuration now names its own
workload run (553d18b), and the two checks ran again in the same clone with ``--record``, then in the release run.

=====  ================  ===========  ===========  ==========  ==========
Mode   Corner            Setup 1.1    Setup 1.2    Hold 1.1    Hold 1.2
=====  ================  ===========  ===========  ==========  ==========
func   slow_1p08V_125C   +1.097       +1.096       +0.279      +0.279
func   typ_1p20V_25C     +2.120       +2.119       +0.179      +0.179
func   fast_1p32V_m40C   +2.614       +2.614       +0.093      +0.093
shift  slow_1p08V_125C   +17.456      +17.456      +0.279      +0.279
=====  ================  ===========  ===========  ==========  ==========

``frozen`` kept the ports, pin shapes and order, outline, placement and base layers, with the renamed spare flop as
its one listed exception. Its figures: 1 cell added and 1 removed (the rename), 0 moved, 0 resized, 52 nets
rerouted; the goals passed. ``equiv`` proved the final netlist against the patched RTL's netlist, 5,066 registers.
The bench passed its 12 runs with the saturation run, coverage reached 99.8% of lines and 99.4% of branches, and the
mutant check caught 27 of 30 (90.0%) and 16 of 20 in control logic (80.0%).

Two figures moved, within their limits. In ``shift``, where every register counts as a port register, the flag's
clock pin arrives 0.362 ns before the mean at slow (limit 1.2 ns); the flag hangs on a leaf of the free-running tree,
whose arrival is earlier than the gated leaves'. Sign-off's clock slew at the typical corner is now 86.9 ps, at the
flag's clock pin (limit 150 ps). In ``func`` the port skew is 0.073 ns at slow.

New paths
---------

``make eco-paths``, in the stand-alone timer on the ECO sign-off's extraction, with 5% OCV, in ``func``:

::

  slow func max: u_norm.norm_shift[4]$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 1.136 ns
  slow func max: u_seq.state[1]$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 3.734 ns
  slow func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 0.554 ns
  slow func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 0.432 ns
  typ func max: u_norm.norm_shift[4]$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 3.939 ns
  typ func max: u_seq.state[1]$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 5.607 ns
  typ func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 0.317 ns
  typ func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 0.229 ns
  fast func max: u_norm.norm_shift[4]$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 5.536 ns
  fast func max: u_seq.state[1]$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 6.642 ns
  fast func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 0.183 ns
  fast func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 0.112 ns


The flag's worst setup path starts at the normalizer's shift register and runs through the range logic and two tapped
nets. Hold on the new paths is at least 0.112 ns (fast corner, flag to header bit 22).

Own checks on the ECO layout
----------------------------

::

  GATED FLOPS PASS     all 5066 flops, 99.11% gated; outside kp_thru 4808, 43 free-running (the flag is the new one)
  SCAN CHAINS PASS     5065 of 5065 scan flops on 8 chains, 1 registers without scan, 78 spare flops
  SCAN PASS            8 chains, 0 wrong bits
  XPROP PASS           401 edges checked from edge 4, 0 with an unknown control output
  idle cells / full cells: 9.7% (limit 15%) met
  partial total / full total: 38.0% (limit 45%) met
  partial cells / full cells: 39.9% (limit 45%) met
  CLOCK SLEW PASS      slow 0.148 ns at clkbuf_leaf_0__00628_/A, typ 0.097 ns, fast 0.084 ns, both modes
  .. 79 groups, 1264 cells, 14477 um2, 20 taken by the ECO

The power runs used the patched RTL and bench: 19.37 mW at full load at the typical corner (release 1.1: 19.36 mW
in the same runs). The worst clock-tree pin at slow rose from 0.145 to 0.148 ns on a branch that the ECO did not
touch; the new wires next to it are the likely cause, and 2 ps remain to the limit.

Hand-off views of the ECO layout
--------------------------------

``make eco-handoff`` wrote the views of the ECO layout into ``build/flow/eco/handoff``. The LEF, pin-access, SDC and
netlist checks passed; the LEF is release 1.1's, since no cell or pin moved. The Liberty check missed at the slow
corner on the same three arcs as release 1.1 (7.0, 5.2 and 5.0 ps against 5 ps), and ``make signoff`` exited with an
error. The bad inputs of both hand-off sets did not run in ``make signoff``, which stopped at the failed check; they ran
afterwards in the same clone and each check failed on its bad input, as expected. ``make signoff`` now goes on past a
failed hand-off check (80f72c8).

Release bars
------------

``signoff run signoff/kingpost_eco.toml --release`` ran in the same clone at 553d18b, in 23 min 1 s, with the
hand-off Liberty row in ``signoff/pending`` (a row of the project's own), and compared the main figures with the
``runs/signoff.csv`` that the two runs before had recorded:

::

  PASS  frozen       7 of 7 items passed, 289 s
  PASS  equiv        6 of 6 items passed, 482 s
  PASS  bench        15 of 15 items passed, 588 s
  PASS  drc          3 of 3 items passed, 1024 s
  PASS  gatesim      24 of 24 items passed, 1106 s
  PASS  mutants      2 of 2 items passed, 1167 s
  PASS  power        3 of 3 items passed, 1195 s
  PASS  ir           2 of 2 items passed, 1373 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kingpost_eco: 31 passed; not applicable: rebuilt, levels, faults

Power on the workload is 18.21 mW (release 1.1: 18.20 mW) and the static drop 0.022% (0.263 mV) on the worst rail,
as before.

Not checked
-----------

The flag is on no scan chain (review EC-5), and no bench test resets the block between a last-stage clip and the
packet's start (EC-3). Stage counts 0 and 1 are not tested for SAT. The hand-off Liberty miss of release 1.1 is
inherited, since the cells did not change.
