.. ==========================================================================
.. R26_release_run.rst : both levels from a clean clone in one session
.. ==========================================================================

==================================================
R26 Both Levels From a Clean Clone
==================================================

The machine was replaced again before this run, and R25's clone and
databases were lost with it. R26 is one ``make signoff ROUTE_CORES=14``
on a fresh clone of commit d1b3eba, laid in a folder of its own with an
empty ``build/``. Commit d1b3eba holds the flow of R25 with the pin list
of commit 3687e84 and the absolute reduced paths of commit 0fbf79f, and
no row in ``signoff/pending``. The replacement machine routes at about
the speed of R23's, so both levels fit one working session again.

Thread count of the router
--------------------------

The run gave the router 14 threads (``ROUTE_CORES``, not part of any
stage hash) against the Makefile's 10, since nothing else runs beside the
base's routes. The router's result did not change with it. Every pass
count of the detailed route and of the ECO route that R25 recorded at 10
threads came out the same (R25's record lacks some counts, marked with a
dash below), as did every later figure of the base.

================================================  ========================  ========================
Figure                                            R25 (10 threads)          R26 (14 threads)
================================================  ========================  ========================
Ring node after the tree (SS, estimate)           400.4 against 387.9 ps    400.4 against 387.9 ps
Hold buffers after the tree                       1,022                     1,022
Hold buffers at global route                      13                        13
Detailed route, pass 0 (end of its windows)       20,401                    20,401
Detailed route, violations after passes 1 to 3    4,407, ---, ---           4,407, 3,262, 92
Detailed route, violations after passes 4 to 6    ---, ---, 0               9, 9, 0
Detailed route, router wall clock                 3 h 37 min 23 s           1 h 15 min 6 s
Detailed route, router CPU time                   33 h 14 min               15 h 36 min
Peak memory of the route stage                    35.0 GB                   35.5 GB
ECO shift list, endpoints under 6 ps              66                        66
Pins listed by the pin reach check                6                         the same 6
ECO route, violations after passes 0 to 3         2,083, 1,795, 1,787, 31   2,083, 1,795, 1,787, 31
ECO route, violations after passes 4 to 6         1, 1, 0                   1, 1, 0
ECO route, wall clock                             2 h 26 min                50 min 18 s
ECO route, peak memory                            34.5 GB                   35.1 GB
================================================  ========================  ========================

Stage times
-----------

The stages ended at these wall-clock times (UTC, 2026-12-23).

===============================  ===============
Stage                            Ended
===============================  ===============
Start (clone, ``make signoff``)  09:12
Synthesis                        09:14
Floorplan                        09:15
Placement                        09:20
Clock tree                       09:29
Global route                     09:44
Detailed route and fill          11:04
ECO repair                       11:08
Pin list                         11:12
ECO route, clean in one session  12:05
Final stage (GDS, 6_final.odb)   12:10
===============================  ===============

The base took 2 h 58 min from the clone to its final database. From the
clone to the end of the detailed route it took 1 h 52 min, against 5 h
17 min in R25 on the slower machine.

ECO
---

The ECO's log repeats R25's line for line::

    ECO routed: setup worst -8.35 ps, 1 endpoints under 10 ps; hold worst -2.19 ps, 26 endpoints under 6 ps
    ECO: net18452 split, 22 of its loads behind eco_slew_1 at (58.7, 101.8) um
    ECO shift: 171 buffers ahead of the shift mode's hold endpoints, 0 endpoints left short
    ECO repaired: setup worst 14.42 ps, 0 endpoints under 10 ps; hold worst 6.00 ps, 0 endpoints under 6 ps
    ECO: 207 cells new, resized or moved (206 new), 304 nets to route again
    pin reach check: 6 pins listed in .../5_4_eco_unreached.txt
    ECO route: 6 pins listed without an access point, 6 of their nets lose their wires
    ECO route: 310 nets to route

The flow's own drop analysis in the final stage read 1.99%, as in R25.

The ECO route's first three passes
----------------------------------

R25 left open why the ECO route's first passes end on about 1,800
violations over the whole die. The router's source (OpenROAD's
``drt``, ``FlexDR::main`` and ``FlexDRWorker::initMarkers``) gives the
cause. A database that holds routed nets makes the router turn the first
three passes from full rip-up into incremental ones, which route only the
nets without wires and may not rip up a kept net. No window is skipped
in passes 0 and 1, whatever its markers, so each of them sets up every
window of the die, checks its shapes and costs as much as a pass of a
full route less the maze search. A violation that only a kept net could
mend stays until pass 3, the first pass that may rip up kept nets, which
is where the count falls from 1,787 to 31.

A study on the platform's small example design, routed and then stripped
of the wires of ten nets, showed both effects on a smaller scale. Four M1
spacing markers on a kept clock net appeared in a fresh session even on
the untouched routed database, stayed through passes 0 to 2 and went in
pass 3. The router's single-step mode (``detailed_route
-single_step_dr`` with ``drt::step_dr``) can spend pass 1 on one edge
row of windows, which would save about passes 1 and 2 (25 minutes here).
The source calls that mode a development aid, and nets without wires are
routed only in pass 0, so a wrong step order leaves them open with no
error. The flow keeps the plain route. The violations that a fresh session
finds on R26's untouched routed database were not counted.

Final database
--------------

The final stage wrote ``6_final.odb`` and the GDS at 12:10. ``make
tree-count`` on the nine stage databases and the sign-off run's timing
tables give the same figures as R25's, beside release 1.0.1's (R15).

==========================================  ===================  ==================
Figure                                      Release 1.0.1 (R15)  R26
==========================================  ===================  ==================
Skew among core registers, SS               94.1 ps              41.3 ps
Skew among core registers, TT / FF          ---                  40.0 / 39.5 ps
Insertion, core registers, SS (mean)        373 ps               345.0 ps
Tree buffers and inverters                  2,732                1,006
Clock gates (originals and copies)          686                  1,220
Hold buffers after the tree                 3,452                1,022
Hold buffers at global route                4,118                1,035
Hold buffers in the final database          4,490                1,233
Cells placed (fill, taps and decap aside)   76,171               71,089
Standard-cell area                          12,497 um2           11,878.2 um2
Power at TT on the workload                 30.80 mW             29.16 mW
Setup, SS, ``func``                         +7.8 ps              +16.32 ps
Hold, FF, ``func`` / ``shift``              +1.6 / +1.5 ps       +5.07 / +4.78 ps
Hold, SS, both modes                        +24.3 / +14.5 ps     +18.66 ps
Hold, TT, both modes                        +12.4 / +9.2 ps      +12.26 ps
Clock-pin slew (sign-off)                   53.1 ps              50.6 ps
Static IR drop, worst rail                  1.32%                1.31% (9.20 mV)
Detailed route, router wall clock           33 min (R15)         1 h 15 min at 14 threads
Peak memory of the route stage              17.1 GB              35.5 GB
==========================================  ===================  ==================

The skew rows count the 15,487 ``core_clk`` register and latch pins of
the ``sink`` rows in the sign-off run's ``func`` timing tables. The hold
buffers are 1,035 HB4xp67 from the tree and global route stages, 27
BUFx2 from the ECO's ``func`` repair and the ECO's 171 ``shift`` hold
buffers, which the count lists as ``eco_hold_shift``. The clock gate row
counts every ICG cell, 1,220 in R26, since each gate now drives its
registers directly.

``make power-split`` on the sign-off run's power table splits the
standard-cell power as in R25, in mW.

==================================  ========  ===========  ==========
Class                               R20       R26 cells    R26
==================================  ========  ===========  ==========
Clock tree buffers and inverters    8.626     1,006        6.653
Clock gates, dummy loads, mux       0.544     1,332        0.998
Registers                           5.337     15,625       5.345
Combinational logic                 5.921     52,064       5.873
Hold buffers                        0.088     1,062        0.017
Macros' output nets                 0.285     12           0.275
Standard cells and nets             20.801    ---          19.162
Macros' full load                   10.000    ---          10.000
Total (``power_mw``)                30.801    ---          29.162
==================================  ========  ===========  ==========

Leakage is 0.119 mW in all. The split counts the 171 ``shift`` hold
buffers under logic cells, since their names do not start with the hold
repair's prefix.

Sign-off of the base
--------------------

The base's sign-off run of ``make signoff`` (``signoff run
signoff/sequencer.toml -j 4 --record``) ran from 12:10 beside the reduced
outline's build and ended::

    SIGNOFF PASS sequencer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The own checks that follow it in ``make signoff`` ended ``own checks: 0
failed``. The lock check found no locked files beside the clone, as in
R19, and the record check records the run's figures instead of judging
them. ``signoff lock`` in the clone, with the locked files made
reachable beside it, then passed on all 11 files.

A second base run without ``--record`` (``signoff run
signoff/sequencer.toml -j 4``, in an output folder of its own), with the
locked files reachable, judged the same database from 13:16 and ended::

    SIGNOFF PASS sequencer: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its lock check compared all 11 locked files, and its record check found
the figures within 2% of those that the first run had recorded. The final
database's layout picture (``make picture``) is byte for byte
``runs/final_r24.png``.

Reduced outline
---------------

The reduced outline's build on R26's final database began at 12:10. Its
outline and global route stages logged R25's figures::

    Reduced placed: setup 45.0 ps (TNS 0.0 ps, 0 endpoints under 0), hold -1.2 ps (5 under 0)
    Reduced repaired: setup 45.0 ps (TNS 0.0 ps, 0 endpoints under 0), hold 5.0 ps (0 under 0)
    Reduced: 106 cells new, resized or moved in repair, 98 more nets lose their wires

The pin list named ``u_issue_arbiter.lds_data[7]`` D, as in R25, and the
first route session ended its passes 0 and 1 on 31,668 and 5,386
violations (36 min each at 10 threads, beside the base's sign-off run).

At 13:39, in its third pass, the kernel killed that route for want of
memory. The router held 34.4 GB, and beside it ran the second base
sign-off run above (one Python process of 7.5 GB and four timing sessions
of 1.6 to 2.2 GB) and a tree count of the nine stage databases. The
first base sign-off run had ended beside the same route without harm,
so the margin had been about 1 GB. ``make signoff`` ran its base sign-off
beside the reduced build by design, so the run failed on the reduced
level without a verdict there. The Makefile now runs the base's sign-off
before the reduced build, at the flow's 8 threads, and routes at 14
threads by default.

The reduced build was started again at 14:38 from its stamps (outline
and global route kept), alone on the machine, with the commit of the
run (d1b3eba). Its pin list named the same pin, and its route session
repeated the killed one's counts, 31,668 after pass 0 (27 min 43 s at 10
threads) and 5,386 after pass 1, then 4,138 after pass 2. It was in pass
3 at 16:36, when this record was last written, and ends with the session
unless it has written its stamp by then.

Status
------

The base of R26 is signed off: one ``make signoff`` from a clean clone
built it and passed every check of the base, and a second run with the
locked files reachable passed all 30. The reduced outline's build was
killed in its route and taken on again from its stamps. Release 1.1 needs
both levels, so release 1.0.1 stays the signed-off release until the
reduced level passes.
