.. ==========================================================================
.. R28_refill_classes.rst : base outline on the four read classes
.. ==========================================================================

==================================================
R28 Base Outline on the Four Read Classes
==================================================

The refill repair of R27 (commit 1880f5f) still let a wave that issues in
consecutive slots lose its slot while idle waves' lines returned (review
row DR45). Commit 30fc6d6 gives each buffer macro four read classes
(interface 5.1), and commit ce8952c makes the word after a taken branch's
target due from the jump. R28 is ``make final`` and ``make signoff-base``
on main from R27's ``build/``, at R27's flow settings with the changes of
commit 824accb but its global-route split (below): the clock gate sizes
stop at ICGx5, a slow gate at its largest size gets a copy for its far
registers in the tree stage, and the ECO lists shift-mode hold endpoints
under 10 ps.

Bench
-----

``test=ready_slots`` gains two passes (commit 81d9899): memory loops in
the three youngest slots of each SIMD beside straight-line VALU and export
waves, once with the case of review row DR45 and four times from seeds.
On the RTL of commit 1880f5f they find late selects at both sizes::

    ERROR [...] wave 0.6 selected LDS 7 of its loop in cycle 21704, 4 cycles after its earliest slot in cycle 21700 (LDS 6 in cycle 21696), where no LDS was selected
    ERROR [...] wave 2.6 selected VMEM 5 of its loop in cycle 59546, 4 cycles after its earliest slot in cycle 59542 (VMEM 4 in cycle 59538), where the VMEM went to wave 2.7

=================================  ================  ================
Pass of ready_slots                1880f5f, 8 slots  1880f5f, 12 slots
=================================  ================  ================
Memory loops                       12 late           8 late
Seed 5101                          2 late            5 late
Seed 5102                          5 late            12 late
Seed 5103                          1 late            3 late
Seed 5104                          4 late            3 late
=================================  ================  ================

On commit ce8952c every pass of ready_slots passes at 8 slots and at 12
(``make bench-slots12``), and the workload's five rates are 1.000 at both
sizes. The ten-instruction loop on all 32 waves gives 1.000 on all five
types. ``signoff run --only lock,design,bench,coverage,mutants`` on commit
81d9899 passed: 27 of 30 mutants caught, the control draw 20 of 20.

The first version of the classes (commit 30fc6d6) made the word after a
taken branch's target due only from the SIMD's dispatch after the jump.
The flow was stopped in synthesis and restarted on commit ce8952c.

Size
----

=========================================  ==========  ==============
RTL                                        Cells       Area, um2
=========================================  ==========  ==============
Commit 1880f5f (R27)                       69,471      12,893.7
Commit ce8952c (R28)                       70,775      13,037.4
=========================================  ==========  ==============

The flip-flops rise from 15,621 to 15,717, three for each wave slot. The
areas include the 12 macros.

Global route stops
------------------

The first two starts of the global route stopped in setup repair with
``[ERROR EST-0104] inconsistent parasitics state``. Both followed a split
of slow clock nets on global-route estimates that commit 824accb had
added, first with the new cells unrouted and then inside an incremental
global route (commit ae639fb). Its three rounds made 7, 16 and 20 copies
and left 169 pins over 55 ps as before. Commit 37eb272 takes the split out
again, and global route reports clock slew only, as in R27.

Stages
------

The stage logs give these figures.

==============================================  =======================================================
Figure                                          R28
==============================================  =======================================================
Setup after the tree, SS (start / end)          -147.9 / +20.4 ps (20 ps margin)
Hold buffers after the tree                     368 (R27: 1,027)
Clock pins over 50 ps after the tree            65 of 18,204 on placement estimates, worst 137.2 ps
Global route overflow                           0
Setup at global route, SS                       +20.0 ps (20 ps margin)
Hold buffers at global route                    23, hold +5.02 ps
Clock pins over 55 ps at global route           171 of 18,204 on estimates, worst 132.5 ps
Detailed route, violations after passes 0 to 3  29,867, 4,053, 2,964, 60
Detailed route, violations after passes 4 to 7  16, 15, 15, 0
Detailed route, router wall clock               1 h 40 min 20 s at 14 threads
Detailed route, peak memory                     36.2 GB
==============================================  =======================================================

The worst clock pin after the tree, ``u_fetch_unit.buffer_write_data[87]``,
sits directly on the tree net ``clknet_5_13_0_core_clk_regs`` (13 sinks
over 54 x 54 um, a BUFx16f driver), which the slew pass leaves because it
also feeds leaf buffers. R27 ended its tree stage with clock pins up to
113 ps on estimates and passed the clock-pin slew everywhere but behind
one gate.

ECO and sign-off
----------------

The ECO read setup -16.21 ps and shift hold -9.78 ps on the routed
database, and after repair setup +13.51 ps and hold +6.20 ps, with 186
cells new, resized or moved and 155 buffers ahead of shift-mode hold
endpoints. Its route listed 5 pins and ended clean in one session (2,624,
2,194, 2,195, 28 and 0 violations). ``make signoff-base`` then gave::

    SIGNOFF FAIL sequencer (not signed off): 26 passed; failed: drc, goals; open: clocks
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 115.26 ps (at most 60), u_fetch_unit.buffer_write_data[87]$_DFF_P_/CLK; 1 of 15721 pins over
    FAIL  drc          fail pending/*: nothing fails under the pending row sequencer:drc: remove the row
    FAIL  goals        fail pending/*: nothing fails under the pending row sequencer:goals: remove the row

DRC and the goals pass on R28's database, and only their R27 rows in
``signoff/pending`` failed them; the rows are removed. The goals read
12,121.6 um2 of cells, 29.608 mW and 6.1 ps of hold margin (R27: 12,141.3,
30.221 and 2.4). Setup is +14.1 ps at SS. Slack, electrical, IR drop,
LVS, equivalence, gate-level simulation, the bench, coverage and mutants
(27 of 30) pass. The one clock pin over its limit is the register of the
tree stage's worst estimate, on an upper tree net that the slew pass
leaves; it is open in ``signoff/pending``. The own checks were not run on
R28's final database, and the sign-off was not run again with the two
rows removed. The layout picture is ``runs/final_r28.png``.
