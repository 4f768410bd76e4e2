Decap cells and the ECO stage
=============================

The freeze layout had plain fill in every free site and no stage after detailed routing, and its fast-corner hold
ended at +0.011 ns on the slot-buffer data inputs. We added decap cells ahead of detailed routing and an ECO stage on
the routed block (plan, Decoupling and ECO stage and hold margin), and judged both with the sign-off command's timing
and layout checks on trial builds before a whole run.

Decap
-----

``flow/pre_detail_route.tcl`` runs the grid analysis on VDD and places 1,200 pF of ``sg13g2_decap_8`` and
``sg13g2_decap_4`` cells in the free row space, where the drop is largest first. The router then routes around them
as around any cell.

::

  [INFO DPL-0056] Placed 35485 decap cells. Total capacitance: 0.001200
  decap cells: 35485, area 432426 um2

Before the ECO stage the routed block holds 32,129 ``sg13g2_decap_8`` and 3,355 ``sg13g2_decap_4`` cells, 1,199 pF at
35.5 fF and 17.9 fF each (``scripts/decap_capacitance.sh``). The ECO's repair makes room for its hold buffers by
taking out 153 of the larger cells and putting in 54 of the smaller, so the final DEF of the rehearsal run holds
31,976 and 3,409 of them, 1,195 pF, with about 27 uW of leakage at the typical corner from the Liberty values. The whole sign-off's DRC found no marker in the GDS with them, so the M1.b faults seen when decap cells
were dropped in as fill after routing do not return when they are placed before it. Detailed routing ended with 0
violations.

ECO stage
---------

The stage is the hook of the stock flow's fill step (``flow/eco.tcl``), so it reads ``5_route.odb`` and writes
``6_1_fill.odb``, from which the final views come. It extracts the block, reports, calls the router's post-route repair
with ``ECO_HOLD_MARGIN`` and ``ECO_SETUP_MARGIN`` (``tools/eco_repair.tcl``), fills any gap left, extracts again and
reports.

The first trial took the plain fill cells out before the repair, as a stock ECO does. The repair then failed its
round and undid it, because only the decap cells were left as fillers and a gap of 6 sites cannot be filled by cells
of 4 and 8:

::

  [ERROR DPL-0002] Could not fill gap of 6 sites (2.88x3.78 um) at (142.08, 468.72) um between DECAP_33924 and hold10854
  [WARNING RCX-0913] Round 1 failed: DPL-0002
  [INFO RCX-0912] Round 1 undone: DPL-0002.

With the fill left in place the repair lays the fill again itself. The second trial, at a margin of 0.04 ns, gave
+0.073 ns of hold in sign-off at the fast corner in ``func``, 22 ps less than the ECO's own +0.095 ns, and +0.036 ns
in ``shift`` on ``rst_n`` into the reset synchronizer's first flop. The layout's constraint mode did not time that
input's hold, since it follows ``func`` for the reset. Two changes followed. The layout's mode now gives ``rst_n`` the
minimum input delay of ``shift`` and times its hold, and the margin became 0.06 ns, which covers the 22 ps by which
the ECO reads hold better than sign-off (the plan derives it).

On the rehearsal build (commit 75784bc) the stage reported:

::

  ECO before: cells 38399, area 1634973 um2
  worst slack max 0.950
  worst slack min 0.034
  [INFO RSZ-0132] Resized 28 instances.
  [INFO RSZ-0032] Inserted 261 hold buffers.
  [INFO GRT-0302] Inserted 5 jumpers for 5 nets.
  [INFO RCX-0911] Round 1 kept: setup slack 0.952, total 0.000, hold slack 0.105, pins at or over limits 2.
  ECO after: cells 38660, area 1636878 um2

The flow is deterministic at a fixed thread count: the ``5_route.odb`` of a build with the hook switched off
(``POST_DENSITY_FILL_TCL=``) was equal byte for byte to the rehearsal's. The sign-off's timing of that build is the
"before" column below, and the rehearsal's whole sign-off the "after" column (ns):

=====  ================  =============  =============  ============  ============
Mode   Corner            Setup before   Setup after    Hold before   Hold after
=====  ================  =============  =============  ============  ============
func   slow_1p08V_125C          +0.696         +0.698        +0.155        +0.260
func   typ_1p20V_25C            +1.891         +1.893        +0.087        +0.157
func   fast_1p32V_m40C          +2.570         +2.571        +0.036        +0.093
shift  slow_1p08V_125C         +17.283        +17.283        +0.155        +0.260
shift  typ_1p20V_25C           +18.241        +18.241        +0.087        +0.157
shift  fast_1p32V_m40C         +18.779        +18.779        +0.036        +0.093
=====  ================  =============  =============  ============  ============

The stage cost no setup and 1,905 um2 of cells (0.3% of the standard-cell area), and the antenna check, the router's
checker and the DRC deck found nothing after it. The worst hold end is now ``u_smp_in.buf_wr_data[9]`` into
``u_slot0.u_mem/A_DIN[9]`` at +0.093 ns, above the 0.03 ns that the plan keeps for integration.

Setup
-----

Setup at the slow corner is +0.696 ns before the ECO, against +1.125 ns at the freeze layout. The change of the
layout's constraint mode changed placement and repair, and the worst path is now ``smp_tlast`` into
``u_smp_in.dropping``: a ``sg13g2_nand2_2`` and ``sg13g2_inv_1`` on that path stand 480 um south of the register,
near their other loads, and the inverter drives 200 fF with a 1.26 ns slew. The path still meets its port budget with
8% of the period to spare, so we left it.

Not checked here
----------------

The power figures after the change are in the release record. The dynamic droop that the decap cells serve is not
simulated; the plan's budget rests on the charge a cycle and the measured capacitances.
