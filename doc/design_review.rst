Kingpost-PIC design review
==========================

The plan was reviewed before design work by reading the requirements and the plan alone and working concrete cases
through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each fault below was shown with a failing case, and the plan was changed for each.
A later reading of the plan added the faults RV-1 to RV-3. The last column names the test or run that covers the fix,
and says where that test has not yet run. Every bench run named below, and the whole sign-off, passed again in the release run
(``runs/2026-12-24-release-1.0.rst``), on the layout with decap cells and the ECO stage. The early check of DR-2 runs
in CI, which passed on the release commit.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - Holding ``scan_en`` by case analysis in both modes leaves its tree to every scan-enable and clock-gate test pin
       untimed, and an inserted enable that keeps one value in every mode fails the ``constrained`` rule.
     - In ``shift`` only ``test_mode`` is held, at 1. ``scan_en`` gets the 10 ns shift budget and is timed at 40 ns.
     - Whole sign-off (``runs/2026-12-24-first-signoff.rst``): ``constrained`` and ``sdc`` pass in ``func`` and
       ``shift``; in the flow's own mode ``scan_en`` is free and got a buffer tree of 999 buffers.
   * - DR-2
     - high
     - The plan called the scan ports static in ``func``, but the limits give ``scan_*`` 25% of the period there, so an
       SDC written from the plan fails the port budget check.
     - ``scan_in`` and ``scan_out`` get 2.17 ns in and out in ``func``; ``scan_en`` and ``test_mode`` are held at 0.
     - ``signoff run --early`` on the placed DEF with the ``func`` SDC, in CI (``make early``): passes.
   * - DR-3
     - medium
     - In a two-cell slot after a four-cell slot, the unread replica memories of cells 2 and 3 hold their last word,
       which enters all 864 residuals of cells 0 and 1. After reset those words are unknown.
     - An inactive cell's replica term is zeroed at the transport register and its memory keeps A_MEN low. A cell with
       no seed starts from zero taps.
     - Bench run ``cells``: slots of 4, 2, 1 and 4 cells, and first slots after reset at 1 and 2 cells, against the
       model; passes on the RTL, and in the whole sign-off's gate simulation on the synthesized and routed netlists.
   * - DR-4
     - medium
     - A 14-bit residual of -8192 against a chip of -32 gives terms of 524,288, and a 28-bit accumulator wraps at chip
       256 of 864. The conjugate of a chip of -32 does not fit 6 bits.
     - The residual saturates to 12 bits and chips saturate to +-31, which bounds a correlation sum by 109,707,264,
       below 2^27.
     - Bench run ``fullscale``: full-scale samples and saturated chips for a whole slot, and a strong misestimated
       neighbour at stage weight 511, against the model.
   * - DR-5
     - medium
     - Slot A (four cells, three stages), slot B (cells 0 and 1, two stages), slot C (four cells) with no tap load.
       Seeding C from B's final set gives cells 2 and 3 their stage-2 taps from A.
     - Set 0 holds each cell's latest final taps and only the last stage writes it. Set 3 holds loaded taps under a
       load flag for each cell.
     - Bench run ``seeding``, against the model.
   * - DR-6
     - medium
     - The next slot overwrites the final tap set within about 72,000 cycles, so a tap-stream stall of one slot sends
       a packet that mixes two slots.
     - The last stage of a slot waits until the previous packet has left. A longer stall backs up to ``smp_tready``
       once both slot buffers are busy.
     - Bench run ``tapstall``: ``tap_tready`` low for 80,000 cycles after a slot, checking both packets and
       ``smp_tready``.
   * - DR-7
     - medium
     - A reset at chip 400 with both streams running leaves the writer storing chip 400 as chip 0, and decisions of the
       lost slot pair with the next one. The minimum reset length was not given.
     - After release the writer drops samples through the first ``smp_tlast``, and a decision packet pairs only with a
       complete slot. The minimum length is 4 cycles.
     - Bench run ``reset``: 4 cycles of reset at chip 400, a transfer in the first cycle after release, later packets
       aligned; passes on the RTL and in the whole sign-off's gate simulation of both netlists.
   * - DR-8
     - medium
     - The slot budget left out the decision latency. With decisions 20,000 cycles after the last sample, 6 or 7 lanes
       need about 83,000 cycles against 77,600.
     - The decision wait is counted in the budget, and the lane rule keeps it.
     - Bench run ``workload`` with decisions sent 20,000 cycles late: ``FIGURE slot_cycles`` 62,196.
   * - DR-9
     - medium
     - The odd chip of a word trails the even one by a cycle, so seven stages reach the lane at 8 cycles for it and
       leave no reserve.
     - Stage weighting and the residual share one cycle, and the depth is counted for the odd chip (7).
     - An assertion in the RTL on both chips of every word, in every bench run; the routed slow-corner setup of every
       path, the merged stage included, has at least 1.125 ns of slack in the whole sign-off at the freeze, and
       0.698 ns in the release run, whose worst path is a port path.
   * - DR-10
     - medium
     - With 90% of about 4,000 flops gated and the through bus counted among the gated, up to 400 flops run free, which
       puts idle at about 17% of full load.
     - At most 200 free-running flops outside ``kp_thru``, stream front ends loaded on ``tvalid``, a small idle
       sequencer, and the gated share reported with and without the through bus.
     - ``scripts/count_gated_flops.py`` on the synthesized netlist, in CI and in the release run (99.1% gated, 42
       free-running outside ``kp_thru``); ``make own-checks`` on the routed netlist of the release run: idle 11.6%
       and partial 39.4% of full load.
   * - RV-1
     - medium
     - Configuration or initial taps for slot N+1, sent while slot N runs, would change slot N between phases (a cell
       seeded from N+1's taps, a new active mask applied to N's pending packet). Tests that configure only between slots
       pass.
     - From the end of a slot's decision packet until its last phase ends, ``dec_tready`` is low for every packet
       type, and the tap writer keeps its own copy of the slot's mask, stage count and number.
     - Bench run ``errors``: configuration and initial taps sent during a slot, against the model.
   * - RV-2
     - medium
     - A correlation sum is the tap times the cell's chip energy, which follows its gains and shifts. With one fixed
       shift, chips of +-8 and +-16 give taps that differ by a factor of four for the same channel, and replicas that
       add interference.
     - A normalizer gain and shift for each cell, applied with a stated rounding, and stated binary points for taps,
       chips and replicas (taps in units of 1/64 sample LSB a chip unit, replicas in sample LSBs).
     - The model's convergence figures on case ``full``; bench run ``workload`` against the model.
   * - RV-3
     - medium
     - With only the release synchronized, the asynchronous assertion of ``rst_n`` drops ``dec_tready`` or
       ``tap_tvalid`` at any time, inside the neighbours' setup window, and timing sign-off does not see it.
     - Both assertion and release go through the two-flop synchronizer. The paths from its output through the clear
       pins to the ports are timed.
     - Bench run ``reset`` checks the two-cycle assertion, and since release 1.0 also a reset in mid-phase; the whole
       sign-off's slack check (setup, hold, recovery, removal) covers the paths from the synchronizer through the
       clears to the ports.
