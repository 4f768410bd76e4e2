ECO patches
===========

A metal-only change puts its RTL, model, testbench and vector changes here as patches, which make applies with
``patch -p1`` to a copy of the repository from its root (``mk/eco.mk``). The routed database and the scripts of the
release stay as they are, so that make rebuilds it, and the change is wired onto its spare cells.

Release 1.2 added the SAT bit to the tap packet header this way, on the routed database of release 1.1. Release 2.0
takes that change into the sources, so there is no patch here now. Release 1.2's patches are in its commit (see the
README). The saturation run below is part of the testbench since then.

Saturation run
--------------

The run plays nine parts in turn, each from its own power-up, and each part also runs alone as ``+test=PART``.

=============  ===========================================================================================
Part           What it covers
=============  ===========================================================================================
``satlast``    Clipping in the last stage only, of two and of three stages (SAT = 1), then no clipping
``satearly``   Clipping in stage 1 of two, and in stages 1 and 2 of three, with the last stage in range (SAT = 0)
``satparts``   I alone and Q alone, each clipped high and low, on taps 0, 5, 10 and 15, and one clipping cell
               of two, first and last
``satbounds``  A largest part of exactly 2047 and -2048 (SAT = 0), and of 2048 and -2049 (SAT = 1)
``satstall``   Three-stage slots clipping in every stage and in none, in turn, each header waiting
``satempty``   A slot with no active cell after each of two clipping slots, each header waiting
``satreset``   Reset in the middle of a clipping slot's packet, and while its header waits, each followed by a
               slot with no active cell
``satstages``  Stage counts 0 and 1, each with a last-stage clip (SAT = 1) and without one (SAT = 0), and at
               each count a slot whose only clip is Q at -2049
``satabort``   Reset after a slot's last stage has clipped and before its header is offered, halfway through
               its last phase and 6 cycles before the header is due, each followed by a slot with no active
               cell and a lone cell without clipping (SAT = 0)
=============  ===========================================================================================

Under back pressure a header waits while the next slot runs the phases before its last stage, and its SAT must not
change meanwhile. In ``satstall`` and ``satempty`` the testbench therefore holds ``tap_tready`` low at every header
but the last until the next slot has started and run those phases (five of them in ``satstall``). The part fails
unless the next header then follows within two phases, which shows that those phases ran during the wait.

A reset between the clip and the header cannot be timed from the ports alone, so ``satabort`` first plays its case
through and measures the cycles from the end of each slot's decision packet to its header. It then plays the case
twice more from reset and cuts each play with a second reset, timed from those figures by the margins in the table.
The part fails unless the header of the cut slot was not yet offered when the internal reset asserted. The slot after
each cut has no active cell, so it runs no last stage, and its header shows SAT = 0 only if the reset cleared what
the cut slot had collected.
