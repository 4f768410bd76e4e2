Release 2.2: power and supply noise at 140 MHz
==============================================

Release 2.2 keeps release 2.0's RTL, testbench, limits, outline and pins and release 2.1's decap, and changes the
layout in two ways: the flow closes its data paths with a further late derate of 1.20 for the busy-cycle droop, and
strong clock drivers are kept within 12.5 um of their rails' last via stacks. Its power, glitches, dynamic drop and
droop timing are measured for the first time (``doc/plan.rst``, Power and Decoupling). The layout equals trial t22c
(DEF checksum 84a0232b569bf88c).

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of commit ebd8dbe with an empty build folder,
in 165 min 47 s. Both grades' whole sign-off passed, ``signoff/kingpost_140.toml`` and, new, ``signoff/kingpost.toml``
at 115 MHz, and so did every own check and every hand-off check with their bad inputs, but one: the drop check at
ebd8dbe took the technology LEF's via resistance and no glitches, and read 41.20 mV against the block's 36 mV, so
make exited 2.

The plan's review (R4-1 to R4-11, ``doc/design_review.rst``) came while that run went. Its fixes to the drop analysis
(glitch charge, the cycle before the worst, the chip decap table, the extraction rules' layer figures) and to the
droop timing (the capture clock's drop in the next cycle, the Liberty's steeper derate) change no input of the
layout. They ran again on the same build folder from a clone at the later commits: ``make drop drop-bad
drop-profile`` (new folder ``build/drop-final``) and ``make derate derate-bad`` at 735a9ee, all passing; ``make
droop-timing`` there read the setup figure and then crashed the timer (an assertion in its table code, on a path
object that the next report had freed), so the script was fixed and ``make droop-timing droop-timing-bad`` passed at
d6d5afd. ``make handoff HANDOFF_DROP=build/drop-final`` then rewrote the current profile and the manifest, and
``signoff run signoff/kingpost_140.toml --release`` ran at d6d5afd on the same build, from a clone beside the locked
limits, in 41 min 1 s (record 19 of 19). The lock check is not applicable in the first clone, which lies outside that folder.

Sign-off
--------

::

  make signoff, 140 MHz (ebd8dbe):  SIGNOFF PASS kingpost_140: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  make signoff, 115 MHz (ebd8dbe):  SIGNOFF PASS kingpost: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  signoff run --release (d6d5afd):  SIGNOFF PASS kingpost_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================================  ============================  ============================================
Figure                                     Release 2.1                   Release 2.2
=========================================  ============================  ============================================
Setup, ``func``, slow / typ / fast (ns)    +0.477 / +1.083 / +1.411      +0.413 / +1.055 / +1.398, TNS 0
Setup at slow with the kit's views (ns)    +0.363                        +0.310
Setup at slow with the droop (ns)          -0.097 (48 mV alone)          +0.135 (+0.062 with no reconvergence credit)
115 MHz, setup slow / typ / fast (ns)      +2.031 at slow (own timing)   +1.966 / +2.608 / +2.951, SIGNOFF PASS
Hold, slow / typ / fast (ns)               +0.202 / +0.113 / +0.046      +0.243 / +0.131 / +0.063
Hold at fast with the tree's own drop      not run                       +0.063
Setup, ``shift``, slow (ns)                +17.568                       +17.344
Clock arrival at the port registers (ns)   1.808 / 1.131 / 0.753         1.996 / 1.236 / 0.811 (slow / typ / fast)
Port skew at slow (ns)                     0.157                         0.222
Flop clock spread, slow / typ / fast (ns)  0.296 / 0.191 / 0.125         0.320 / 0.203 / 0.135
Tree cells                                 1,077                         1,260
Worst clock-path slew, slow (ns)           0.136                         0.142 (limit 0.150)
Global route overflow                      11 tracks                     100 tracks (0 router faults, 0 DRC)
Utilization, end                           58.27%                        58.61%
Decap in the final DEF                     2,134 pF                      2,134 pF (56,922 decap_8, 6,325 decap_4)
Static IR drop, worst rail                 0.107%                        0.077%
Own dynamic drop, worst instance           53.2 mV (LEF, no glitches)    27.7 mV (extraction rules, glitches);
                                                                         41.2 mV with the LEF's figures
Full load at the air rate (mW)             19.75 by the timer            26.20 counted, 29.81 with glitches
Ratios idle / partial total / cells        12.5 / 39.7 / 41.7%           13.8 / 37.5 / 42.6% (12.7 / 38.1 / 42.5%
                                                                         with glitches)
=========================================  ============================  ============================================

Power
-----

``make power`` counted every memory access exactly as the schedule gives it at all three load points. The timer
alone gave the memories 1.741 mW over the bench's full-load window, where the counted accesses and the timer's rest
of each memory give 8.802 mW (7.229 and 1.430 mW at the air rate)::

  run       total mW  cells mW  memories mW  timer mem mW  thru mW  annotated
  full        31.330    22.528        8.802         1.741    3.328      99.3%
  partial     11.398     9.279        2.120         0.239    3.309      99.3%
  idle         2.622     2.619        0.003         0.003    3.299      99.3%
  glitch full: standard cells 18.970 mW at zero delay, 22.582 mW with glitches; total 29.811 mW

``make glitch`` ran the timed and zero-delay runs of windows 685 (worst) and 677 (busy) from reset, 99.9% of the SDF's
arcs annotated; timed at 81 cycles a second against 1,202. Worst window +17.25% (lanes +62.0%, replica sum +52.8%,
chip generator +84.6%, normalizer +44.8%, flops +19.8%), busy window +11.53%. The clock tree, its gates and the
memories do not change.

Charge and drop
---------------

``make charge``: worst window 456.4 pC a cycle, mean busy 354.1, worst cycle 674.3 (memories 337.1), at zero delay;
with glitches 535.1 and 764.5 pC. The clock tree group grew from 48.1 to 52.1 pC in the worst window with the larger
tree.

``make drop`` at 735a9ee (extraction rules; charge raised by the glitch shares)::

  worst cycle: worst instance clkbuf_0__00463_ at (864.7, 761.7) um, 27.69 mV (2.31% of 1.20 V) at 7.841 ns
      VDD drop 12.90 mV worst (clkbuf_leaf_0_clk), VSS rise 17.42 mV worst (u_repsum.u_gate.u_cell)
  DROP PASS: worst instance 27.69 mV with ideal sources over the worst cycle, against the block's share of 36 mV

The same layout read 41.20 mV in the run at ebd8dbe (LEF figures, no glitches) and 41.33 mV on trial t22c with the
LEF's figures and glitches. The rail-end rule moved seven clock drivers; release 2.1's worst instance, a ``buf_16`` at
a rail's end (53.2 mV), has no counterpart, and the worst is now a ``buf_16`` in the middle of a row whose drop is
mostly its via stack's. The chip decap table and the lumped bound (325 mV with no refill on 2.35 nF) are in the plan
and the integration notes. The hand-off profile peaks at 779.4 mA into VDD and carries 764.5 pC.

Droop timing
------------

``make derate`` repeated the committed table. ``make droop-timing`` at d6d5afd on the release's own drops::

  setup WNS at slow: underated +0.414 ns (sign-off +0.413 ns), derated +0.135 ns (floor +0.000 ns)
  worst derated setup path: starts at a memory's clock-to-output (u_taps.u_mem, own drop 0.4 mV, derated for 48.4 mV)
  hold WNS at fast: underated +0.063 ns (sign-off +0.063 ns), derated +0.063 ns (floor +0.040 ns)

On trial t22c, the same layout, the same timing with the LEF-based drops gave +0.139 ns, and +0.062 ns with the
reconvergence credit switched off as well. Release 2.1's layout, with its LEF-based drops and the worst cycle's drop
standing in for the cycle before, gave -0.313 ns with the final scripts. Trial t22a, the flow derate at 1.18 without
the rail-end rule, gave +0.232 ns with 48 mV on every instance and -0.106 ns with 20 mV more.

What failed
-----------

- The drop check at ebd8dbe (41.20 mV), as above; the judged figure comes from the rerun.
- ``make droop-timing`` at 735a9ee crashed the timer after the figures: fixed at d6d5afd.
- A helper's make target rebuilt ``build/flow`` in the main checkout with a trial SDC while release 2.1's drop analysis
  ran on it; the layout was put back from release 2.1's build before the figures were taken.
- The first t22 trial at a 1.24 flow derate could not close the 256x32 reads in placement (-0.504 ns) and was stopped.

Path classes
------------

``make path-classes`` on the release build at d6d5afd, slow corner, functional mode: the 512x64 reads over two cycles
+7.205 ns of setup slack, the 256x32 reads in one +0.923 ns, and hold at least +0.063 ns at fast in every class.

Formal
------

``make formal SPACING_JOBS=3`` ran as a whole in the same build at d6d5afd, beside the release run, and exited 0 in
8 min 56 s: every proof passed and every failing run failed on its own property (``formal/README.rst``, Whole run).

Not checked
-----------

``make drop-confirm`` (the whole deck behind the top level's impedance, 32 minutes) was run on release 2.1 only. The
hand-off views other than the current profile were not checked again after the manifest was rewritten; they are the
files that ``make handoff-check`` passed in the run at ebd8dbe.
