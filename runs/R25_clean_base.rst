.. ==========================================================================
.. R25_clean_base.rst : clean rebuild of main's base on a new machine
.. ==========================================================================

==================================================
R25 Clean Rebuild of the Base
==================================================

The machine that held R23's and R24's databases was replaced, and with it
every build folder. R25 is one ``make signoff`` on a fresh clone of commit
e78bf91 (R24's flow, no pending row), laid in a folder of its own with an
empty ``build/``, at the Makefile's thread counts (8 flow threads, 10 for
detailed routing). It is the first time the flow of R23 and R24 runs from
synthesis to the ECO in one piece, without the hand-listed pin of R24's
ECO route.

Later commits change only the reduced outline's scripts, the sign-off
target and the documents. Every base stage hash (synthesis to final) of
commit ef57bf1 and after equals the clone's, computed by the Makefile's
own hash rule in both checkouts, so the base that R25 builds is the base
of main.

Reproduction
------------

The run repeats R23 exactly as far as it has gone. The tree stage logs the
same figures, and the detailed route ends its first pass on the same
count.

=======================================  ==================  ==================
Figure                                   R23 (and T28e)      R25
=======================================  ==================  ==================
Ring node after the tree (SS, estimate)  12.5 ps late        400.4 against 387.9 ps
Hold buffers after the tree              1,022               1,022
Hold buffers at global route             13                  13
Pass 0 of detailed route, violations     20,401              20,401
Pass 0 of detailed route, wall clock     17 min 14 s         44 min 52 s
Pass 1 of detailed route, violations     4,407               4,407
Whole detailed route, violations        0                   0
Whole detailed route, router wall clock  1 h 26 min 23 s     3 h 37 min 23 s
Peak memory of the route stage           33.7 GB             35.0 GB
=======================================  ==================  ==================

The new machine is slower. The same pass of the router took 2.6 times as
long (7 h 2 min of CPU time at 10 threads), the whole route 2.5 times
(33 h 14 min of CPU time), the tree stage 29 minutes and the global route
stage 42 minutes. At that rate one ``make signoff`` of both levels takes
longer than a working session. ``make signoff`` now runs the base's sign-off run
beside the reduced outline's build, which saves about half an hour.

Stage times
-----------

The stages ran at these wall-clock times (UTC, 2026-12-22).

===============================  ===============
Stage                            Ended
===============================  ===============
Start (clone, ``make signoff``)  20:59
Synthesis                        21:03
Floorplan                        21:05
Placement                        21:17
Clock tree                       21:46
Global route                     22:28
Detailed route and fill          02:16
ECO repair                       02:24
ECO route                        running at landing
===============================  ===============

ECO
---

The ECO's repair, which reads the routed database and the shift list,
repeats R24's to the cell. Its log::

    ECO routed: setup worst -8.35 ps, 1 endpoints under 10 ps; hold worst -2.19 ps, 26 endpoints under 6 ps
    ECO: net18452 split, 22 of its loads behind eco_slew_1 at (58.7, 101.8) um
    ECO shift: 171 buffers ahead of the shift mode's hold endpoints, 0 endpoints left short
    ECO repaired: setup worst 14.42 ps, 0 endpoints under 10 ps; hold worst 6.00 ps, 0 endpoints under 6 ps
    ECO: 207 cells new, resized or moved (206 new), 304 nets to route again

The shift list holds the same 66 endpoints under 6 ps, the worst
``u_register_ring.u_ring_node.request_data[28]`` at -20.72 ps. The ECO's
repair took about 8 minutes of the stage, and its first route session
started at 02:24.

Status
------

R25's detailed route ended clean and was stamped. The ECO's first route
session was running when this record was committed, so no final stage or
sign-off figure exists for R25 yet. R24's route stopped on DRT-1231 in
its first two sessions, each taking over 20 minutes on the old machine. The run ends with the
session that started it. Where its folder survives, the stamps let the same
clone go on from the last finished stage at commit e78bf91 or any later
commit with the same base hashes. The clone is then brought to the later
commit with ``git pull`` and ``make signoff`` is run again in it, and each
base stage whose hash is unchanged keeps its database.
