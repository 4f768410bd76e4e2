Hand-off Liberty check at the slow corner
=========================================

In releases 1.1 and 1.2 the hand-off Liberty check missed its 5 ps bar at the slow corner on three late output arcs
(``smp_tready`` rise +7.0 ps and fall +5.3 ps, ``dec_tready`` fall +5.0 ps, the model the later). The release 1.1
record put it down to the ports' long nets, which the model takes as a lumped load. We tried three fixes and looked
for the cause. None of the fixes closed the miss, and the cause sits in the timing-model writer itself, not in the
layout.

Port buffers at their pins
--------------------------

The flow buffers every port before global placement, after the floorplan has made the front-end regions, so the
buffers belong to no group and placement keeps them out of the regions. In release 1.1 the ready outputs' buffers
stood behind the front-end regions, and most input buffers beside their loads. ``flow/port_buffers.tcl`` puts each
port buffer at the core edge in front of its pin after global placement and adds it to the group of the region that
holds the spot (357 buffers, 137 of them into a region). Clock, scan ports and ``test_mode`` have no port buffer.

The trial ran at commit 46c3cbf with ``KP_PORT_BUFFERS=1 make gds THREADS=8`` in a build folder of its own (2 min 6 s
to GDS), and ``signoff run --only parasitics,corners,slack,electrical,clocks`` on it (all five pass). Distance is from
the pin to the farthest cell on the port net, by ``make port-buffers-check``:

=================================  ======================  ======================
Figure                             Release 1.1             Trial
=================================  ======================  ======================
Inputs, median / 90% / worst (um)  371 / 401 / 415         14 / 31 / 67
Outputs, median / 90% / worst      91 / 118 / 186          11 / 15 / 29
``smp_tready`` / ``dec_tready``    114 / 186               28 / 10
Port-buffer check (75 um)          fails, 295 ports        passes
Setup, slow (ns)                   +1.097                  +1.058
Hold, fast (ns)                    +0.093                  +0.047
Liberty, slow: worst late arc      +7.04 ps, 3 over 5 ps   +7.26 ps, 1 over 5 ps
Liberty, slow: median late arc     +1.87 ps                +0.89 ps
Liberty, typical / fast: worst     2.48 / 1.44 ps          1.97 / 1.45 ps
=================================  ======================  ======================

``dec_tready`` fall went from +5.0 to +3.6 ps and the median late difference halved, but ``smp_tready`` rise stayed
at +7.3 ps on a 4 fF port net. The fast hold figure fell to +0.047 ns on ``u_smp_in.buf_wr_addr[4]`` to
``u_slot1.u_mem/A_ADDR[4]``. That is still above the 30 ps that the plan keeps for integration, but the slot-memory
write inputs from ``u_smp_in`` were also the closest hold ends of the first sign-off and of release 1.0's ECO stage,
so a release with the port buffers at their pins would need that path looked at.

::

  error: smp_tready late rise: model 3.8200 ns, session 3.8127 ns, +7.3 ps
  LIBERTY CHECK FAIL

Driver strength and model settings
----------------------------------

In the trial's slow session we swapped the ``smp_tready`` port buffer for each buffer size and wrote the model again.
The late rise arc differed from the session by 7.13, 7.26, 4.73 and 5.43 ps for ``sg13g2_buf_1``, ``_2``, ``_4`` and
``_8``, so the driver does not set the difference. A model written from the constraints without their derates and
output load gives tables equal to the fifth digit, so the model does not pick up a setting that the session drops.
Taking the case analysis, the input delays or a clock-port slew into the session moves its arrivals by much less than
the differences, or moves every output alike.

What the model writer does
--------------------------

Over the 346 late and 346 early output arcs of the slow trial model, every late arc is later than the session, by
0.41 to 7.26 ps, while every early and hold arc is within 0.01 ps of it and every setup arc within 0.5 ps. ``soft_out_data[79]`` has one
path, so the session's early and late arrivals are equal (2.98881 ns). The model's early arc has that value, and its
late arc is 3.04 ps later at every point of its load axis, so the difference lies in the late arrival that the
writer starts from, not in the driver's table that it adds.

The same happens without the block. ``make handoff-liberty-toy`` runs the view script on three registers behind zero,
one and two buffers, without parasitics, and compares at 0.1 ps: the late arcs come out 0.3 to 0.5 ps later and the
early arcs are equal. We found no setting of the session that removes it.

Outcome
-------

The miss stays in ``signoff/pending`` with this cause, and the 5 ps bar is unchanged. The late arcs are pessimistic
for setup at the top level, by at most 7.3 ps at the slow corner, and the early arcs that the top level's hold checks
use agree with the block's timing. The port-buffer placement stays off in the release flow (``make gds`` at 2db59ec
gives release 1.1's layout again) and is kept for a later release, together with the slot-memory hold path above.

Not done: a whole sign-off, own checks or hand-off views other than the Liberty models on the trial layout.
