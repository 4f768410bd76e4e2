Release 1.2's layout at 140 MHz
===============================

Release 2.0 keeps release 1.2's function, outline and pins at 140 MHz (7.142 ns). Before any new layout we timed
release 1.2's routed layout at that period, to see which classes of path break and by how much. The inputs were the
ECO's final netlist and the sign-off extraction of the release 1.2 run at 0e8d189 (``eco-release``), read with
sign-off's cell views and the 140 MHz constraints, at every corner in ``func`` and ``shift``. ``make path-classes``
runs ``scripts/path_classes.tcl`` six times, four at a time, and writes one report per corner and mode and a summary
table into ``build/flow/paths/``. ``RELEASE`` stands for that run's build folder:

::

  make path-classes PATHS_NETLIST=$RELEASE/flow/results/ihp-sg13g2/kingpost/eco/6_final.v \
      PATHS_PARASITICS=$RELEASE/signoff/eco-release/parasitics                             # 60 s
  make path-classes ... PATHS_PERIOD=8.695 PATHS_CORNERS=slow_1p08V_125C PATHS_MODES=func \
      PATHS_DIR=build/flow/paths-8695                                                       # 35 s

Each endpoint is classed by its worst path, by the first of these that takes its start or end: a 512x64 macro
start, a 256x32 macro start, a macro pin end, the internal reset into an output port, the through bus, the sample
front end, the decision front end, the tap ports, the replica-sum pipeline, a lane, and the rest (``other``).

Cross-check at 115 MHz
----------------------

At 8.695 ns the report gives the slow setup WNS as +1.096 ns and hold as +0.279 ns, as the release 1.2 sign-off
does. A session that reads the inputs in the same order gave +1.096452 ns, equal to sign-off's figure at its six
decimals, and every one of the 16,394 setup and 16,392 hold endpoints within 0.14 ps of sign-off's own slack for it.
That comparison was a one-off and is not a make target. At 7.142 ns the typical and fast setup WNS lie exactly
1.553 ns (the change of period) below sign-off's 115 MHz figures, and shift mode and hold are unchanged.

Results at 7.142 ns
-------------------

Only the slow corner in ``func`` fails, by -0.457 ns with 418 failing endpoints (TNS -100.614 ns). Hold passes
everywhere with release 1.2's figures. A separate search for every failing setup endpoint at slow also found 418. Figures are in ns, and a hold WNS of "none" means that no worst hold path fell in the class.

Slow, 1.08 V, 125 C, ``func``:

==================  =========  ========  =======  ========  =======
Class               Setup WNS  TNS       Failing  Hold WNS  Failing
==================  =========  ========  =======  ========  =======
sram_512x64_read    -0.457     -93.059   352      +5.887    0
sram_256x32_read    +0.239     0         0        +5.108    0
macro_inputs        +2.521     0         0        +0.279    0
reset_to_ports      -0.301     -0.301    1        none      0
through_bus         +1.317     0         0        +0.375    0
sample_front_end    -0.360     -1.074    4        +0.376    0
decision_front_end  +0.589     0         0        +0.367    0
tap_outputs         +1.369     0         0        +0.414    0
replica_sum         -0.104     -0.803    11       +0.379    0
lane_accumulate     -0.313     -2.866    28       +0.342    0
other               -0.398     -2.512    22       +0.348    0
all                 -0.457     -100.614  418      +0.279    0
==================  =========  ========  =======  ========  =======

Typical, 1.20 V, 25 C, ``func``:

==================  =========  ===  =======  ========  =======
Class               Setup WNS  TNS  Failing  Hold WNS  Failing
==================  =========  ===  =======  ========  =======
sram_512x64_read    +2.527     0    0        +3.493    0
sram_256x32_read    +2.972     0    0        +2.995    0
macro_inputs        +4.211     0    0        +0.179    0
reset_to_ports      +0.566     0    0        none      0
through_bus         +1.991     0    0        +0.219    0
sample_front_end    +0.600     0    0        +0.217    0
decision_front_end  +1.694     0    0        +0.211    0
tap_outputs         +2.167     0    0        +0.231    0
replica_sum         +2.517     0    0        +0.223    0
lane_accumulate     +2.416     0    0        +0.205    0
other               +2.386     0    0        +0.194    0
all                 +0.566     0    0        +0.179    0
==================  =========  ===  =======  ========  =======

Fast, 1.32 V, -40 C, ``func``:

==================  =========  ===  =======  ========  =======
Class               Setup WNS  TNS  Failing  Hold WNS  Failing
==================  =========  ===  =======  ========  =======
sram_512x64_read    +4.202     0    0        +2.112    0
sram_256x32_read    +4.491     0    0        +1.807    0
macro_inputs        +5.160     0    0        +0.093    0
reset_to_ports      +1.061     0    0        none      0
through_bus         +2.366     0    0        +0.119    0
sample_front_end    +1.140     0    0        +0.125    0
decision_front_end  +2.302     0    0        +0.112    0
tap_outputs         +2.586     0    0        +0.138    0
replica_sum         +4.018     0    0        +0.121    0
lane_accumulate     +3.943     0    0        +0.108    0
other               +3.957     0    0        +0.095    0
all                 +1.061     0    0        +0.093    0
==================  =========  ===  =======  ========  =======

In ``shift`` (40 ns) nothing fails. The setup WNS is +17.456, +18.299 and +18.776 ns at slow, typical and fast (the
reset into ``smp_tready``), and hold is as in ``func``.

Failing classes
---------------

The worst path of each failing class at slow, in the report's short form (clock arrivals, the start's
clock-to-output, the cells and wires after it, and the capture clock and check):

::

  -0.457  u_rep2.u_mem/A_DOUT[27] -> u_repsum.capture_replica[2][27]$_DFFE_PN0P_/D
          clock 1.799, clock-to-output 6.843 (RM_IHPSG13_1P_512x64_c2_bm_bist), 1 cell 0.137, wires 0.007,
          capture clock 1.712, setup 0.316
  -0.398  u_norm.norm_shift[4]$_DFFE_PN0P_/Q -> u_tap_out.saturated$_DFFE_PN0P_/D
          clock 1.958, clock-to-output 0.404, 23 cells 6.201 (largest 0.730 _39495_ sg13g2_nand4_1), wires 0.031,
          capture clock 1.405, setup 0.165
  -0.360  smp_tvalid -> u_smp_in.buf_state[1][0]$_DFFE_PN0P_/D
          input at 6.773, 7 cells 1.701 (largest 0.520 remap9381 sg13g2_or3_2), wires 0.076, capture clock 1.724,
          setup 0.416
  -0.313  g_lane[2].u_lane.prod_valid$_DFF_PN0_/Q -> g_lane[2].u_lane.sum_i[25]$_DFF_PN0_/D
          clock 1.901, clock-to-output 0.424, 41 cells 6.393 (largest 0.262 _27283_ sg13g2_o21ai_1), wires 0.035,
          capture clock 1.762, setup 0.332
  -0.301  u_reset_sync.sync_second$_DFF_P_/Q -> smp_tready
          clock 1.921, clock-to-output 0.416, 10 cells 1.764 (largest 0.247 reset_buffer_3_4 sg13g2_buf_16),
          wires 0.214, capture clock 1.932, output delay 4.800
  -0.104  u_repsum.stage_weight[1]$_DFFE_PN0P_/Q -> u_repsum.stage_residual[3]$_DFFE_PN0P_/D
          clock 1.904, clock-to-output 0.409, 37 cells 6.205 (largest 0.296 _41493_ sg13g2_inv_1), wires 0.024,
          capture clock 1.767, setup 0.343

- **512x64 read** (352 of 352 endpoints). The macro's clock-to-output is up to 6.84 ns at slow with the 5% late
  derate, and with the capture register's setup (0.32 ns) and the uncertainty (0.26 ns) it takes 7.42 ns before any
  wire, which is more than the period. The layout adds only 0.14 ns (one buffer and 7 ps of wire) and a launch clock
  0.09 ns later than the capture clock. No placement closes this class, so the read needs an earlier macro clock
  or a second cycle.
- **Other** (22). Every failing endpoint is in the tap normalizer (9 ``rounded_sum``, 8 ``half_high`` and
  ``half_low``, 4 ``tree_i`` and ``tree_q``, with up to 35 levels of rounding and adder logic) or is release 1.2's
  saturation flag. The flag's path runs through four ``sg13g2_buf_1`` in a row (1.2 ns), a ``sg13g2_nand4_1`` at
  0.73 ns that carries the ECO's tap, and six spare cells, the scan multiplexer among them (1.58 ns). It is also captured
  0.55 ns before its launch clock.
- **Sample front end** (4, all ``u_smp_in.buf_state`` from ``smp_tvalid`` and ``smp_tlast``). The 4.8 ns input budget
  leaves 2.34 ns of the period, and seven levels of handshake logic take 1.70 ns before the 0.42 ns setup, the
  uncertainty and a capture clock 0.21 ns earlier than the reference pin.
- **Lane accumulate** (28). In 26 of them the accumulator's control registers (``prod_valid``, ``prod_first``)
  reach the 28-bit sums through about 40 levels, most of them an alternating ``nand2``/``o21ai`` carry chain at
  0.12 to 0.15 ns a stage. The other two are multiplier paths into ``prod_i``.
- **Reset to ports** (``smp_tready``). The synchronizer's output crosses the bypass multiplexer and the five levels
  of the reset tree (1.17 ns from the multiplexer to the leaf) before the ready logic and the output buffer, against
  the 4.8 ns output budget.
- **Replica sum** (11, all ``stage_residual`` from ``stage_weight``). Stage weighting and the residual share one
  cycle, which is 37 levels (6.2 ns) of multiply, subtract, round and saturate.

Hold is unaffected by the period, and its worst paths (macro inputs at +0.279 ns slow and +0.093 ns fast, and the
flag's scan link at +0.095 ns fast) are release 1.2's.

Bad inputs
----------

The report fails, and so does the make target, on a missing SPEF (``PATHS_PARASITICS`` naming an empty folder), a
missing Liberty file (``PDK_ROOT`` naming a missing folder) and an extraction of another layout (release 1.1's in
``$RELEASE/signoff/full``, which lacks the ECO's nets):

::

  error: slow_1p08V_125C func: cannot read build/flow/paths-bad/missing/slow_1p08V_125C.spef
  error: fast_1p32V_m40C shift: cannot read /opt/pdk-missing/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  error: slow_1p08V_125C func: 47 driven nets without parasitics in .../signoff/full/parasitics/slow_1p08V_125C.spef, such as spare_05_06_buffer0/X

Not run
-------

- No sign-off run at 140 MHz (``signoff/kingpost_140.toml``). Slew, capacitance and fanout against the 0.71 ns
  transition limit were not checked, nor the clock-path slew.
- No new layout. The figures are release 1.2's layout with its own extraction, timed at the new period.
- The report's default inputs (the project's own final layout and ``build/signoff/full``) were not exercised,
  since this branch has not built a layout.
