Release 1.0
===========

Release 1.0 is commit aeffa8e. It adds decap cells and the ECO stage to the frozen RTL's layout
(``runs/2026-12-24-eco-decap.rst``), writes the routed netlist with its antenna diodes, and builds the hand-off views
with a check of each. The release was run from a clean clone of that commit, beside the locked limits, with an empty
``build/`` folder:

::

  make signoff THREADS=8 SIGNOFF_ARGS=--record      # 57 min 31 s, exit 0
  signoff run signoff/kingpost.toml --release --out build/signoff/release

``make signoff`` rebuilt the layout from synthesis to GDS, ran the whole sign-off, the own checks four at a time and
the hand-off views with their checks and bad inputs. ``--record`` wrote the moved figures into ``runs/signoff.csv``,
which is the one file that the run changed in the clone and which is committed after the release commit.

Whole sign-off
--------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        14 of 14 items passed, 156 s
  PASS  slack        42 of 42 items passed, 217 s
  PASS  gatesim      22 of 22 items passed, 577 s
  PASS  power        3 of 3 items passed, 635 s
  PASS  mutants      2 of 2 items passed, 724 s
  PASS  ir           2 of 2 items passed, 959 s
  PASS  routing      6 of 6 items passed, 1055 s
  PASS  lvs          11 of 11 items passed, 1060 s
  PASS  drc          3 of 3 items passed, 2571 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kingpost: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====  ================  ==========  =========
Mode   Corner            Setup (ns)  Hold (ns)
=====  ================  ==========  =========
func   slow_1p08V_125C   +0.698      +0.260
func   typ_1p20V_25C     +1.893      +0.157
func   fast_1p32V_m40C   +2.571      +0.093
shift  slow_1p08V_125C   +17.283     +0.260
shift  typ_1p20V_25C     +18.241     +0.157
shift  fast_1p32V_m40C   +18.779     +0.093
=====  ================  ==========  =========

The slacks equal those of the rehearsal run at 75784bc to the last digit, although the decap_4 value in the flow's
settings changed between the two (31,957 ``sg13g2_decap_8`` and 3,409 ``sg13g2_decap_4`` cells now, 1,194 pF, against
31,976 and 3,409). The other main figures: static drop 0.36 mV (0.030%) on VDD and 0.42 mV (0.035%) on VSS, power
18.84 mW on the workload, port skew 0.163 ns, clock slew 56 ps, 0 DRC markers, 0 router markers, 0 antenna faults,
0 um on TopMetal2, 28,250 synthesized cells (27,099 without buffers and ties), 99.6% lines and 99.2% branches covered,
mutants 86.7% and 80.0%, die area 2,929,068 um2 inside the locked goal.

Own checks
----------

::

  GATED FLOPS PASS     all 5065 flops, 99.13% gated; outside kp_thru 4807, 42 free-running
  xprop: rst_n low for 4 cycles, 401 edges checked from edge 4, 0 with an unknown control output   (RTL, synthesized, routed)
  scan: chain 0 length 634, 257 bits compared, 0 wrong   (and 0 wrong on chains 1 to 7, 633 flops each)
  idle cells / full cells: 11.6% (limit 15%) met
  partial total / full total: 39.4% (limit 45%) met
  partial cells / full cells: 41.4% (limit 45%) met
  slow: all sinks, latency 1.587 to 1.898 ns, skew 0.311 ns (bound 0.500)
  utilization: 54.05% at the floorplan (generator 54.05%, target 54%), 56.91% final (+2.85 points from the floorplan)
  gating: idle window, 1500 cycles, 0 unit clock edges   (also 0 in the samples, decisions and between-slot windows)

Power at the typical corner, through bus apart:

=======  ========  ========  =========  =======
Run      Total mW  Cells mW  Macros mW  Thru mW
=======  ========  ========  =========  =======
full     19.765    18.335    1.430      2.515
partial  7.780     7.583     0.197      2.502
idle     2.137     2.135     0.003      2.496
=======  ========  ========  =========  =======

The routed netlist now holds the 2,009 antenna diodes, whose pins the power runs read. The decap cells have no signal
pins and are not in that netlist, so their leakage is not in these figures. At their Liberty values (791 pW a
``sg13g2_decap_8``, 396 pW a ``sg13g2_decap_4``) it is 26.6 uW, which takes the idle ratio to 11.8% and leaves both
partial ratios at 39.4% and 41.4%. Every own check's bad input failed as expected, the two new gating faults included.

Hand-off views
--------------

``make handoff`` wrote the twelve views and the manifest into ``build/handoff``. The checks gave:

::

  lef: macro kingpost 2023.200 x 1447.740 um; DEF kingpost die 2023.200 x 1447.740 um
  lef: 377 pins, 375 of them signal pins with shapes on Metal2 (330), Metal3 (45)
  LEF CHECK PASS
  func   slow_1p08V_125C  setup      0.697825     0.696856   -0.97
  func   typ_1p20V_25C    setup      1.892575     1.893819   +1.24
  func   fast_1p32V_m40C  hold       0.093209     0.093209   +0.00
  SDC CHECK PASS   (func and shift, every corner within 1.24 ps)
  slow_1p08V_125C: ... worst difference from the session 4.26 ps
  LIBERTY CHECK PASS   (typical 4.03 ps, fast 2.52 ps)
  netlist: 38660 instances, 2009 of them sg13g2_antennanp
  NETLIST CHECK PASS
  handoff-check-bad: every check fails on its bad input, as expected

The manifest names commit aeffa8e with ``runs/signoff.csv`` modified in the work tree, since ``--record`` had
rewritten it. It was written again after the run with the manifest script of commit aea08ad, which lists the modified
files instead of a bare mark; the views themselves are those of aeffa8e.

Release bars
------------

``signoff run signoff/kingpost.toml --release`` ran in the same clone after the whole run, in 22 min (the DRC deck
without its extra rules, as at every release of over 10,000 cells), and compared the main figures with the
``runs/signoff.csv`` that the whole run had just recorded:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 884 s
  PASS  routing      6 of 6 items passed, 1192 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kingpost: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` does not exist, and the report's release flag is set.

Not checked
-----------

The feed study of the static drop was run again on the release layout after the release run (its record has the
figures: at most 0.211%, with one strap a net). The six surviving
mutants that change nothing at the ports are argued in ``doc/verification.rst``, not proved. Dynamic droop, pin access
from the top level and a flat extraction with the top level were not run.
