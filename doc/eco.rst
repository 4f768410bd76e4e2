Saturation flag ECO
===================

Release 1.2 adds one bit to the tap packet header. Bit 22 (SAT) is 1 when the normalizer clipped the I or the Q part
of at least one final tap of the slot, that is, when ``rnd(C_c[k] G_c, N_c)`` lay outside -2048 to 2047 in the slot's
last stage (*Kingpost-PIC interface*, Tap stream). Firmware reads it to see that a cell's gain is too large. Taps of
earlier stages do not count, a slot with no active cell sends 0, and reset clears the bit. The taps, the ports, the
packet lengths and the stream timing do not change. Release 1.1 sends 0 in this bit.

The change is made as a metal-only ECO on release 1.1's routed database. Release 1.1's RTL, bench, model and scripts
stay as they are, and make still rebuilds its database. The RTL, model and bench changes are patches in ``eco/`` that
make applies to a copy of the repository (``eco/README.rst``). Release 2.0 takes the change into the sources, so
the patches are in release 1.2's commit only, and this note describes release 1.2. The ECO scripts stay as the
block's metal-ECO flow for release 2.0's spare cells.

RTL change
----------

Three units change, and no register other than the new flag and header bit 22 changes its next state.

================  ==============================================================================================
Unit              Change
================  ==============================================================================================
``kp_norm``       New output ``clip``: in a cycle of ``sum_valid``, the shifted sum lies above 2047 or below -2048.
                  These are the strict conditions that already select ``12'h7FF`` and ``12'h800``, so 2047 and
                  -2048 themselves do not count
``kp_seq``        New output ``tap_clip``: ``clip`` while ``last_stage`` holds
``kp_tap_out``    New register ``saturated``: cleared by reset and by ``start``, set by ``tap_clip``; the header
                  takes it into bit 22 at ``start``
================  ==============================================================================================

The normalizer has one multiplier and one shift and saturate stage, which take the I part and then the Q part of each
tap in turn. The one ``clip`` output therefore covers both parts, and a tap whose I part alone or Q part alone leaves
the range sets the flag.

The flag is collected during the last stage and read by the header at ``start``, in the same edge that clears it. We
rely on three orderings that the sequencer already enforces:

- Every clip of the last stage comes before ``start``. The sequencer reaches ``FINISH`` only after ``DRAIN`` has seen the
  normalizer idle, and ``start`` is the cycle that leaves ``FINISH`` or ``HOLD``. A clip and ``start`` therefore never
  fall in one cycle.
- The header is a register, loaded once at ``start``. A header that waits under back pressure holds its bit whatever
  the flag does afterwards.
- Slot N+1's last stage cannot start before slot N's last tap word has left: ``drained`` holds the last stage's
  correlation back while the tap writer is busy. Earlier stages of slot N+1 may run while slot N's packet waits, but
  ``last_stage`` is low then and their clips do not count.

A slot with no active cell goes through ``EMPTY`` and ``HOLD`` and runs no normalizer pass, so its header takes the
flag that the previous header cleared, which is 0. An inactive cell runs no phase, so the flag needs no mask term.

Netlist change
--------------

The patched RTL is synthesized with release 1.1's synthesis script. ``scripts/eco_cone.py`` simulates release 1.1's
final netlist and the patched one on the same 4,096 random register states, with ``scan_en`` and ``test_mode`` at 0.
Each bus takes a random length and sign, so that range conditions are true about as often as false. The registers
whose next state differs are the changed ones. The cone of each is then cut at nets that the frozen netlist already
has, equal or inverted, and the new logic is the truth table over those nets, minimized as a sum of products. An
existing register keeps its old data input as one of the cut nets, so that only the difference is built, and its
clock gate must stay as it was.

Sampling alone cannot free a combination of the cut nets, since a rare register state may reach it. Each cut and
cover is therefore proved by SAT on a miter of both netlists' cones over all register states (where the register's
clock gate lets it load). A counterexample joins the states of the next round, and the search repeats until every
cone is proved. On release 1.1's netlist the first cut of the flag took two of the normalizer's range nets that decide
it on every sampled state, and its proof failed; the second round added the sign and the other range net and was
proved.

=========================  ========================================================================================
Register                   Cut nets
=========================  ========================================================================================
``u_tap_out.saturated``    The two parts of ``last_stage`` (stage against the slot's stage count), the ``start``
                           condition, the sum's sign, the normalizer's two range nets, ``u_norm.sum_valid`` and
                           the flag
``tap_tdata[22]``          Its old data input, the ``start`` condition and the flag
=========================  ========================================================================================

The covers are mapped by synthesis onto the spare cells' kinds alone (``inv_1``, ``nand2_1``, ``nor2_1``,
``a21oi_1``, ``a22oi_1``, ``mux2_1``, ``buf_2`` and ``buf_4``), which gives ten gates. The ECO's sign-off proves
the final netlist against the patched RTL's netlist.

Layout change
-------------

The change uses only release 1.1's spare cells (*Kingpost-PIC implementation plan*, Spare cells): 79 groups, each
with two inverters, two NAND2, two NOR2, an AOI21, an AOI22, a multiplexer, two buffers and a flop. Every cell keeps
its master and place, the fill stays, and only metal and vias change. ``flow/eco_spares.tcl`` makes the change as the
fill step's hook of a flow variant of its own, on a copy of release 1.1's final database.

- Each new gate's anchor is the mean place of the existing nets and registers that it joins, and of its neighbours'
  anchors. The gate takes the nearest free spare of its kind, the flag first.
- A new load further than 40 um from an existing net's driver would slow that net for its old loads, so the net is
  tapped by the spare ``buf_2`` nearest the driver, which drives the new loads.
- The flag's spare flop leaves its ties. Its clock pin joins the nearest leaf net of the free-running tree, and its
  reset pin the nearest leaf of the reset tree, each with fewer than eight sinks. It takes the synthesized register's
  name, so that equivalence pairs the two.
- Header bit 22's register keeps its place. Its data pin moves from the old net to the new gate's output.
- The spare flop has no scan input, so the spare multiplexer nearest it becomes its scan stage (next section).
- Every cell is locked, and only the nets whose pins changed are routed again (incremental global route, then
  detailed route).

On release 1.1 the change takes 21 spares: the flop, 10 gates, 9 tap buffers and the scan multiplexer, which leaves
1,243 (the spare map in the ECO's run record). Setup and hold on the new paths are judged by sign-off at every corner
and mode. Where a path missed, the fix would be a spare buffer or a spare of the same kind nearer its loads.

The flag runs on the free-running clock, so the block has one more register outside a clock gate.

Scan stage
----------

The block has full scan, so the flag joins a chain. A spare ``mux2_1`` in front of the flop's D, selected by
``scan_en``, loads the flag from a chain flop A in shift mode and from the new logic otherwise, and the flag's Q
drives the scan input of A's successor B. The chain grows by one stage and keeps its scan ports.

- A and B are the nearest chain link whose second flop hangs on a free-running leaf. The flag's free-running leaf
  arrives about 0.1 ns before the gated leaves at the fast corner in shift mode, so a B behind a clock gate would
  capture late and cut the hold margin of the new link. A may be on any leaf, since it launches after the flag's clock.
- The select joins the nearest net of the scan-enable tree that has fewer than eight sinks.
- Equivalence holds ``scan_en`` at 0, where the multiplexer passes the new logic, so it proves the flag as before.
- The chain tracer (``scripts/scan_chains.py``) counts a plain register behind a multiplexer whose select comes from
  ``scan_en`` as a stage, and the scan shift runs through it. With the select tied low the tracer finds the chain
  broken and the shift gives wrong bits (``make eco-scan-bad``).

Timing budget
-------------

The new paths run from registers and from the sequencer's state decode to the flag, and from the flag and ``start``
to header bit 22. The range nets end the normalizer's shift and saturate stage, which is not among the block's
worst paths (release 1.1's worst setup path is the replica read into ``u_repsum``), and the taps keep their loads off
those nets. The flag's inputs lie in the normalizer and the sequencer, about 0.3 mm from the flag, and header bit 22
lies in the tap writer's front end by the north pins, about 0.2 mm further. The run record gives the slack of the new
paths at every corner.

Sign-off
--------

``signoff/kingpost_eco.toml`` includes the specification's limits unchanged and names the patched RTL, the patched
bench and the patched RTL's netlist (``files.synth``), so that ``equiv`` proves the change. Its ``[frozen]`` table
starts from release 1.1's final database and keeps the ports, pin shapes and order, outline, placement and base
layers. The renamed spare flop is its one exception, by name, with its reason: the ECO script lists the spares that it
took in ``eco_spares.txt``, and ``make eco-signoff`` passes the flop among them as ``-D eco_flop=NAME``. An ECO that
took no flop or more than one stops there, since sign-off fails an exception that matches no change, and the
configuration must then be changed to suit it. The goals are no cell moved or resized, and no cell added or removed
but the renamed flop, which counts once as each.

On release 1.2's layout the frozen check (``--only frozen``) passes with ``spare_07_07_flop``, the flop that the ECO
took. With another spare flop's name, ``spare_07_06_flop``, it fails on both counts:

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 84 s
           fail placement: 1 changes: spare_07_07_flop (removed)
           fail listed: 1 frozen.except names that match no change: spare_07_06_flop

The project's own checks run on the ECO layout too: power ratios with the patched bench, the gated-flop count, the scan
shift and the four-state run, clock slew on the ECO's extraction, and the spare map (``make eco-own``). The hand-off
views are written again from the ECO layout and checked (``make eco-handoff``).

Tests
-----

The patched bench adds one run, ``saturation``, which plays nine parts in turn (``eco/README.rst``): saturation in the
last stage only, in earlier stages only, I only and Q only with positive and negative clipping, the range edges 2047,
-2048, 2048 and -2049, a saturated slot's header held under back pressure while the next slot runs and the reverse, a
slot with no active cell after a saturated one, reset in the middle of a saturated packet and while its header
waits, stage counts 0 and 1, and reset between a last-stage clip and its header. Every part that expects SAT = 1 fails
on release 1.1's RTL.
