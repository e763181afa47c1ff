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
Whole detailed route, violations         0                   0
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

The stages ran at these wall-clock times (UTC, 2026-12-22 and 23).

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
ECO at 31f8b8f, route stopped    03:56 (ECO started 02:53)
ECO at 3687e84, repair           04:43 (ECO started 04:26)
Pin list                         04:51
ECO route, pass 0 (2,083 left)   05:50
ECO route, clean in one session  07:26
Final stage (GDS, 6_final.odb)   07:35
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

That session ended with the session that started it. In the next one
(commit 31f8b8f, the same base hashes), the ECO ran again from its
extraction, repeated its repair line for line, and its first route
session stopped on DRT-1231 at the SE pin of
``u_wave_state.g_simd[2].g_slot[0].u_wave_slot.even_word[13]`` after 50
minutes, at 80% of the router's first pass, as R23's and R24's had.

Pins parted from their access points
------------------------------------

The router's source raises DRT-1231 when a routing window takes a pin
into a net through a kept wire end on the pin (a wire end written with no
extension, or a via centred on the pin shape) and none of the pin's
access points lies inside the window. Read on the ECO database, the three
pins that stopped R23's and R24's sessions have an M2 wire end on the
pin, 3 to 9 nm across a gcell line from the access point that holds the
kept via. The full route split the wire at a window edge on that line.
A window of the ECO route with an edge on the same line holds the wire
end and no access point. The line of ``even_word[13]`` (x = 95.760 um) is
a window edge in the first pass, and those of the other two are first
edges in the third pass, which is where R23's sessions stopped on them.

``flow/scripts/pin_reach.tcl`` recomputes the access points in a session
of its own, decodes every kept wire, and lists each pin whose wire end a
gcell line can part from all of its access points. Commit 3687e84 runs it
after the ECO's repair and before the first route session, which clears
the listed nets. R25 was restarted from the ECO with that commit (04:26);
the repair again gave the same figures, and the check listed 6 of
325,897 wire ends on pins in 8 minutes at 10 threads::

    pin reach check: u_issue_arbiter.lds_data\[7\]$_DFFE_PP_/D wire end (236550 87597), access points past x = 236550, first pass 2
    pin reach check: u_scalar_memory.g_simd\[1\].g_entry\[0\].data\[84\]$_DFF_P_/D wire end (156750 60057), access points past x = 156750, first pass 2
    pin reach check: u_register_ring.u_ring_node.reply_data\[18\]$_DFFE_PP_/SE wire end (5130 98235), access points past x = 5130, first pass 2
    pin reach check: u_scalar_memory.g_order\[15\].address\[9\]$_DFF_P_/D wire end (172710 77103), access points past x = 172710, first pass 2
    pin reach check: u_scalar_memory.g_order\[12\].address\[0\]$_DFF_P_/SE wire end (184680 87975), access points past x = 184680, first pass 2
    pin reach check: u_wave_state.g_simd\[2\].g_slot\[0\].u_wave_slot.even_word\[13\]$_DFF_P_/SE wire end (95760 102105), access points past x = 95760, first pass 0
    ECO route: 6 pins listed without an access point, 6 of their nets lose their wires
    ECO route: 310 nets to route

The three other pins stop the router only where their window holds a
marker in the pass whose edge parts them. The check covers instance pins
only, and takes its own session's access points to be the router's.

The route session passed the point where the first stop had come and
ended clean, the first ECO route of the new tree to do so in one session.
It took 2 h 26 min at 10 threads (22 h 45 min of CPU time, peak
34.5 GB), against about 3 h 40 min for the four sessions that R23's and
R24's stops imply at this machine's speed. The router's passes:

=====  ==============  ============
Pass   Violations      Wall clock
=====  ==============  ============
0      2,083           48 min 38 s
1      1,795           47 min 55 s
2      1,787           23 min 27 s
3      31              21 min 8 s
4-6    1, 1, 0         2 min 25 s
=====  ==============  ============

The first two passes run over the whole die and end on about 1,800
violations spread over it, far more than the 310 routed nets can account
for, and the third clears nearly all of them. Their cause has not been
read. They make each ECO route session cost about as much as the first
two passes of a full route.

Final database
--------------

The final stage wrote ``6_final.odb`` and the GDS at 07:35. Its layout
picture is byte for byte ``runs/final_r24.png``, since R25 placed every
cell as R24 did. The flow's own drop analysis in that stage read 1.99%.
The tree report (``make tree-report TREE_MODE=func``, the flow's
extraction of the final database) and ``make tree-count`` give:

==========================================  ===================  ==================
Figure                                      Release 1.0.1 (R15)  R25
==========================================  ===================  ==================
Skew among core registers, SS               94.1 ps              41.3 ps
Skew among core registers, FF               ---                  39.5 ps
Insertion, core registers, SS (mean)        373 ps               345 ps
Free against gated mean, SS / FF            ---                  -0.2 / +6.7 ps
Hold buffers after the tree                 3,452                1,022
Hold buffers at global route                4,118                1,035
Hold buffers in the final database          4,490                1,233
Worst hold, tree report, FF func            +1.6 ps              +5.07 ps
==========================================  ===================  ==================

The 1,233 hold buffers are 1,035 HB4xp67 from the tree and global route
stages, 27 BUFx2 from the ECO's func hold repair and the ECO's 171 shift
hold buffers.

Power
-----

``make power-split`` on the sign-off run's power table (TT, the workload's
activity) splits the standard-cell power as below, in mW, beside R20's
figures (runs/R21). The macros' line holds their output nets only; the
sign-off figure adds their full load of 10.000 mW.

==================================  ========  ===========  ==========
Class                               R20       R25 cells    R25
==================================  ========  ===========  ==========
Clock tree buffers and inverters    8.626     1,006        6.653
Clock gates, dummy loads, mux       0.544     1,332        0.998
Registers                           5.337     15,625       5.345
Combinational logic                 5.921     52,064       5.873
Hold buffers                        0.088     1,062        0.017
Macros' output nets                 0.285     12           0.275
Standard cells and nets             20.801    ---          19.162
==================================  ========  ===========  ==========

The clock network falls from 9.17 to 7.65 mW, and hold buffers all but
vanish from the table. The split counts the 171 shift hold buffers of the
ECO under logic cells, since their names do not start with the hold
repair's prefix. Leakage is 0.119 mW in all, against 0.145 mW.

Sign-off
--------

The sign-off run of ``make signoff`` (``signoff run
signoff/sequencer.toml -j 4 --record``) started at 07:36, beside the
reduced outline's build. Its timing reports give setup +16.32 ps at SS
(``u_sgpr_file.u_sgpr_bank3.u_macro/ren_in``) and hold +5.07 ps at FF in
``func`` (``u_scalar_memory.g_simd[0].g_entry[3].data[108]`` SI) and
+4.77 ps at FF in ``shift`` (``u_register_ring.u_ring_node.state[2]``
D), all above the release's 3 ps goal. Its clock arrivals at the 15,487
``core_clk`` register and latch pins (``sink`` rows of the ``func``
timing tables) span 328.4 to 369.7 ps at SS and 199.8 to 239.3 ps at FF,
so the skew among core registers is 41.3 ps and 39.5 ps there, as the
tree report read it, against the release's 50 ps target. By 08:48 the run had passed 26 checks
(lock, design, size, structure, placement, grid, crossings, equiv,
macros, lvs, bench, parasitics, electrical, slack, corners, power, ir,
exceptions, constrained, clocks, sdc, gatesim, rtl, drc, mutants and
goals, the last with the cell area, power and hold goals of release 1.1;
antenna, frozen, rebuilt and levels not applicable). Routing, coverage,
faults and record had no result when the session ended.

The reduced outline's build on R25's final database began at 07:36.
Its outline stage moved 21,184 cells (5,529 out of the removed rows) and
took the wires off 23,539 nets, and its global route stage logged::

    Reduced placed: setup 45.0 ps (TNS 0.0 ps, 0 endpoints under 0), hold -1.2 ps (5 under 0)
    Reduced repaired: setup 45.0 ps (TNS 0.0 ps, 0 endpoints under 0), hold 5.0 ps (0 under 0)
    Reduced: 106 cells new, resized or moved in repair, 98 more nets lose their wires

It then stopped at its first route: the pin list's
session was given a path relative to the flow's folder (ORD-0007).
Commit 0fbf79f makes the paths absolute, and the reduced build was
started again from its stamps (outline and global route kept) at 07:56.
The pin list named one of 209,697 wire ends on pins
(``u_issue_arbiter.lds_data[7]`` D, one of the six of the base), and the
first route session had reached 30% of its first pass (8,803
violations) at 08:34.

Status
------

The run was stopped with the session that ran it, with the base's
sign-off run and the reduced outline's route going. Its verdict and the
power split are not in this record. The folder keeps its stamps, so the
same clone can go on from the last finished stage: ``git pull`` and
``make signoff`` run the base's sign-off again on the final database and
take the reduced outline on from its last stamp.
