Release 1.2 with the flag on a scan chain
=========================================

The first release 1.2 run (run record *Release 1.2*) left the saturation flag off the scan chains (review EC-5), and
its bench had no test of stage counts 0 and 1 (EC-4) or of a reset between a last-stage clip and the header (EC-3).
This build closes all three. The ECO script now wires a spare multiplexer in front of the flag as its scan stage, and
the patched bench plays two more parts. We ran it from a clean clone of commit 0e8d189, beside the locked limits,
with an empty ``build/`` folder:

::

  make signoff THREADS=8 SIGNOFF_ARGS=--record                                   # 0e8d189: 160 min 29 s, exit 2
  signoff run signoff/kingpost_eco.toml --release --out build/signoff/eco-release # 0e8d189: 25 min 33 s

``make signoff`` exited 2 on the hand-off Liberty check alone, at the slow corner of both releases' views
(*Hand-off Liberty check at the slow corner*). Every other step passed.

Release 1.1 rebuilt
-------------------

The base layout is release 1.1's: the final DEF has the same checksum as in the first release 1.2 run, and the GDS
the same digest without time stamps (``fc3259946d4bf5f1``). Its whole sign-off passed (SIGNOFF PASS, 29 checks) with
release 1.1's figures: setup +1.097 ns and hold +0.093 ns, power 18.20 mW, 0 DRC. Its own checks and the bad inputs
of every check passed as before, and its hand-off Liberty check missed by the same 7.04 ps.

Scan stage
----------

The ECO script picks the chain link nearest the flag whose second flop hangs on a free-running clock leaf, and the
spare multiplexer nearest the flag (*Saturation flag ECO*, Scan stage):

::

  eco: register u_tap_out.saturated scanned by spare_07_07_mux at 1143360 1173690 between
       u_seq.slot_number\[0\]$_DFFE_PN0P_ and u_tap_out.fifo_write\[1\]$_DFFE_PN0P_, scan enable net6220
  eco: 52 nets routed again

A trial with the nearest link of all, ``u_dec_in.tmem_wr_addr[1]`` to ``[2]`` (22 um from the flag), was not built.
Its second flop sits on a gated leaf that arrives 0.10 to 0.11 ns after the flag's leaf at the fast corner in shift
mode (0.435 to 0.481 ns against 0.331 to 0.366 ns, estimated extraction), which would have left the new link about
30 ps of hold. The chosen link's second flop is on a free-running leaf (0.407 to 0.450 ns).

The tracer (``scripts/scan_chains.py``) counts a plain register behind a multiplexer whose select comes from
``scan_en`` as a stage. ``make eco-scan-bad`` ties that select low, and both the tracer and the shift then fail:

::

  5066 stages on 8 chains (5065 scan flops, 1 behind a scan multiplexer), 0 registers without scan, 78 spare flops
  scan: chain 0 length 635, 257 bits compared, 0 wrong
  error: chain 0 breaks after \u_seq.slot_number[0]$_DFFE_PN0P_ (position 559)     # select tied low
  scan: chain 0 length 635, 257 bits compared, 120 wrong                           # select tied low

ECO sign-off
------------

The ECO's whole sign-off passed (SIGNOFF PASS, 30 checks, record written). The change takes 21 spares: the flop, 10
gates, 9 tap buffers and the multiplexer. ``frozen`` kept the ports, pins, pin order, outline, placement and base
layers with the renamed spare flop as its one exception; 1 cell added and 1 removed (the rename), 0 moved, 0 resized,
55 nets rerouted (52 before the scan stage). The GDS differs from release 1.1's only on layers 10, 30, 50 and 67
(Metal2 to Metal5).

=====  ================  ===========  ===========  ==========  ==========
Mode   Corner            Setup 1.1    Setup 1.2    Hold 1.1    Hold 1.2
=====  ================  ===========  ===========  ==========  ==========
func   slow_1p08V_125C   +1.097       +1.096       +0.279      +0.279
func   typ_1p20V_25C     +2.120       +2.119       +0.179      +0.179
func   fast_1p32V_m40C   +2.614       +2.614       +0.093      +0.093
shift  slow_1p08V_125C   +17.456      +17.456      +0.279      +0.279
=====  ================  ===========  ===========  ==========  ==========

``equiv`` proved 5,066 registers and 165 outputs against the patched RTL's netlist with ``scan_en`` at 0, where the
multiplexer passes the new logic. The bench passed its 12 runs, with the saturation run now at nine parts. Coverage
is 99.8% of lines and 99.4% of branches, and the mutant check caught 27 of 30 (90.0%) and 16 of 20 in control logic
(80.0%), as before. Power on the workload is 18.21 mW and the static drop 0.022% (0.263 mV). Port skew in shift mode
is 0.362 ns at slow (limit 1.2 ns) at the flag's clock pin, as in the first run.

New paths
---------

``make eco-paths`` now reads the sign-off's cell views, the flow's copies of the kit's Liberty (revision 0.1.3). The
first release 1.2 record's path figures came from the kit's own views (revision 0.1.4), which are slower: on the flag's
worst path they read 0.873 ns against the sign-off's 1.155 ns at slow. With the sign-off's views, in ``func`` and, for
the scan link, in ``shift``:

::

  slow func max: u_norm.norm_shift[4]$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 1.155 ns
  slow func max: u_seq.state[1]$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 3.914 ns
  slow func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 0.803 ns
  slow func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 0.514 ns
  slow shift max: scan_en -> u_tap_out.saturated$_DFFE_PN0P_/D slack 25.135 ns
  slow shift max: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.fifo_write[1]$_DFFE_PN0P_/SCD slack 39.012 ns
  slow shift min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 0.803 ns
  slow shift min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.fifo_write[1]$_DFFE_PN0P_/SCD slack 0.369 ns
  typ func max: u_norm.norm_shift[4]$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 3.985 ns
  typ func max: u_seq.state[1]$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 5.743 ns
  typ func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 0.467 ns
  typ func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 0.282 ns
  typ shift max: scan_en -> u_tap_out.saturated$_DFFE_PN0P_/D slack 26.826 ns
  typ shift max: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.fifo_write[1]$_DFFE_PN0P_/SCD slack 39.312 ns
  typ shift min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 0.467 ns
  typ shift min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.fifo_write[1]$_DFFE_PN0P_/SCD slack 0.194 ns
  fast func max: u_norm.norm_shift[4]$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 5.600 ns
  fast func max: u_seq.state[1]$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 6.750 ns
  fast func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 0.279 ns
  fast func min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.tap_tdata[22]$_DFFE_PN0P_/D slack 0.149 ns
  fast shift max: scan_en -> u_tap_out.saturated$_DFFE_PN0P_/D slack 27.907 ns
  fast shift max: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.fifo_write[1]$_DFFE_PN0P_/SCD slack 39.475 ns
  fast shift min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D slack 0.279 ns
  fast shift min: u_tap_out.saturated$_DFFE_PN0P_/Q -> u_tap_out.fifo_write[1]$_DFFE_PN0P_/SCD slack 0.095 ns

The multiplexer adds about 0.2 ns to the flag's data path at slow. The new scan link from the flag to
``u_tap_out.fifo_write[1]`` has +0.095 ns of hold at the fast corner, above the ECO stage's 60 ps margin.

Own checks on the ECO layout
----------------------------

::

  GATED FLOPS PASS     outside kp_thru 4808 flops, 99.11% gated, 43 free-running (the flag is one)
  SCAN CHAINS PASS     5066 stages on 8 chains (5065 scan flops, 1 behind a scan multiplexer)
  SCAN PASS            8 chains, 0 wrong bits (chain 0: 635 stages)
  XPROP PASS           401 edges checked from edge 4, 0 with an unknown control output
  idle cells / full cells: 9.7% (limit 15%) met
  partial total / full total: 38.0% (limit 45%) met
  partial cells / full cells: 39.9% (limit 45%) met
  CLOCK SLEW PASS      slow 0.148 ns at clkbuf_leaf_0__00628_/A, typ 0.097 ns, fast 0.084 ns, both modes
  .. 79 groups, 1264 cells, 14477 um2, 21 taken by the ECO

The clock-slew check reads the kit's views (0.1.4). With the flow's views it gives 0.140, 0.090 and 0.075 ns on the
same layout (a run by hand, not part of ``make signoff``).

Hand-off views and release bars
-------------------------------

``make eco-handoff`` wrote the views of the ECO layout into ``build/flow/eco/handoff``. The LEF, pin-access, SDC and
netlist checks passed, and every check failed on its bad input. The Liberty check missed at the slow corner on the
same three arcs as before:

::

  error: smp_tready late rise: model 3.9771 ns, session 3.9701 ns, +7.0 ps
  error: smp_tready late fall: model 3.9373 ns, session 3.9320 ns, +5.3 ps
  error: dec_tready late fall: model 4.0085 ns, session 4.0035 ns, +5.0 ps
  LIBERTY CHECK FAIL

The typical and fast models were within 2.48 and 1.44 ps.

``signoff run signoff/kingpost_eco.toml --release`` ran in the same clone after the ECO's whole sign-off had
recorded its figures, with the hand-off Liberty row in ``signoff/pending`` (a row of the project's own):

::

  PASS  equiv        6 of 6 items passed, 229 s
  PASS  frozen       7 of 7 items passed, 380 s
  PASS  bench        15 of 15 items passed, 382 s
  PASS  gatesim      24 of 24 items passed, 987 s
  PASS  power        3 of 3 items passed, 1044 s
  PASS  mutants      2 of 2 items passed, 1140 s
  PASS  ir           2 of 2 items passed, 1258 s
  PASS  drc          3 of 3 items passed, 1523 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kingpost_eco: 31 passed; not applicable: rebuilt, levels, faults

Of the recorded figures in ``runs/signoff.csv`` only the ECO's wire length moved (2,605,050 to 2,605,181 um).

What failed or went unchecked
-----------------------------

- ``make signoff`` exits 2 on the hand-off Liberty check at the slow corner, in both releases' views.
- A first attempt at this run, at d119757, was stopped after 8 minutes: a CI trial on the same commit failed the
  frozen model test, which takes every folder in ``tests/cases`` for a vector case and found the timing-model
  netlist's folder. The netlist became loose files (0e8d189), and both runs started again.
- The own checks read the kit's cell views, the sign-off the flow's (README, What is open).
