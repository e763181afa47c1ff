.. ==========================================================================
.. R29_read_ranks.rst : base outline on the read ranks
.. ==========================================================================

==========================================
R29 Base Outline on the Read Ranks
==========================================

The four read classes of R28 (commit ce8952c) still let a wave that issues
in consecutive slots lose its slot when a wave that skipped a slot was
selected with the word after its head unread (review row DR46). Commit
f5b4927 holds such a wave until it has that word, loads a word that a
wave waits for from the line's write into the buffer, and ranks the reads
by the cycle that needs them (interface 5.1, specification 4.2). R29 is
``make final`` and ``make signoff-base`` on main from R28's ``build/``,
with two changes to the tree stage (below).

Bench
-----

``test=ready_slots`` gains the even-loops pass (commit b66356d), and its
idle-heads check now holds a launched wave to its first slot 3 cycles
after its line returned (commit a0f88d9). On commit ce8952c both fail::

    ERROR [...] wave 2.7 selected LDS 3 of its loop in cycle 215318, 4 cycles after its earliest slot in cycle 215314 (LDS 2 in cycle 215310), where no LDS was selected
    ERROR [...] wave 3.7 selected its first VALU in cycle 11327, 4 cycles after its earliest slot, with every other wave of its SIMD parked

On commit f5b4927 all 12 bench runs pass at 8 slots, and ``make
bench-slots12`` passes. The even-loops shape was also run outside the
bench from other seeds, with the loop watcher of ready_slots:

==================================  ===================  ===================
Seeds of the even-loops shape       ce8952c              f5b4927
==================================  ===================  ===================
8 slots                             12 of 100 late       0 of 300 late
12 slots                            12 of 100 late       0 of 200 late
==================================  ===================  ===================

The random-loops shape of the fifth pass gave no late select in 150 seeds
at 8 slots and 120 at 12 on commit f5b4927 (and none in 30 seeds on
ce8952c). At 12 slots about half of these seeds also miss the bench's
2,000-cycle wait for every wave to start, on both commits, because the
straight-line waves keep the loops from their first VALU.

The workload's five rates are 1.000 at 8 and 12 slots, the ten-instruction
loop on all 32 waves gives 1.000, and the shared mix with its loops held
back gives 1.000 (0.995 on commit ce8952c). A first version that ranked a
taken branch's target words below the words after the winners' heads lost
7 of 2,000 slots in the workload, because the target read waited past the
SIMD's next dispatch. ``signoff run --only
lock,design,bench,coverage,mutants`` on commit a0f88d9 passed: 28 of 30
mutants caught (2 equivalent), the control draw 18 of 20.

Size
----

=========================================  ==========  ==============
RTL                                        Cells       Area, um2
=========================================  ==========  ==============
Commit ce8952c (R28)                       70,775      13,037.4
Commit f5b4927 (R29)                       80,513      13,897.6
=========================================  ==========  ==============

The 2:1 selects that load each wave's two word registers from the line
write (58 bits each, 32 waves) take most of the rise. The areas include
the 12 macros.

Tree stage
----------

The first start of the tree stage hung the clock buffers of two
instruction-buffer macros on tree nets 130 um away, when it moved late
macros to earlier nets, and left them 67 and 100 ps late with a 275.2 ps
slew at one buffer's input::

    Clock tree: u_instruction_buffer.u_ibuf_simd0_odd.u_macro now on clknet_5_18_0_core_clk, clock pin at 466.4 ps against 365.9 ps
    Clock slew: 68 of 18042 clock pins over 50 ps, worst 275.2 ps at clkbuf_macro_1/A

The flow was stopped in global route. Commit 238a373 limits that move to
nets within ``MACRO_CLOCK_REACH`` (50 um) and takes it back when it does
not bring the macro nearer its target. In the second start the four late
macros found no earlier net within reach and stayed on their first nets
(15.5 to 59.1 ps late). Commit 16c0544 gives registers on a clock net that
also feeds buffers a leaf buffer of their own; no such net was slow in
R29's tree stage, so it made no change.

Stages
------

The stage logs give these figures.

==============================================  =======================================================
Figure                                          R29
==============================================  =======================================================
Setup after the tree, SS (start / end)          -235.0 / +20.3 ps (20 ps margin)
Hold buffers after the tree                     942 (R28: 368)
Clock pins over 50 ps after the tree            110 of 18,381 on placement estimates, worst 112.3 ps
Global route overflow                           0, after 18 extra iterations
Setup at global route, SS (start / end)         -142.7 / +7.3 ps (20 ps margin, 2 endpoints under it)
Hold buffers at global route                    81, hold +5.08 ps
Clock pins over 55 ps at global route           337 of 18,381 on estimates, worst 139.2 ps
Detailed route, violations after passes 0 to 3  38,323, 5,388, 4,072, 88
Detailed route, violations after passes 4 to 7  17, 16, 16, 0
Detailed route, router wall clock               1 h 40 min 48 s at 14 threads
Detailed route, peak memory                     36.5 GB
==============================================  =======================================================

The worst setup paths at global route end on the read addresses of the
instruction-buffer macros, from the wave's read requests through the rank
select. During its repair one move took ``u_ibuf_simd3_even`` to -274.7 ps
for about 650 iterations before the repair recovered it.

ECO and sign-off
----------------

The ECO read setup -75.10 ps on the routed database (49 endpoints under
its 10 ps margin) and hold +0.05 ps, and after repair setup +10.92 ps and
hold +6.03 ps, with 292 cells new, resized or moved (205 new) and 83
buffers ahead of shift-mode hold endpoints.
Its route listed 7 pins without an access point, cleared their nets and
ended clean in its first session (6,408, 2,420, 2,350, 17 and 7
violations after passes 0 to 4, then 0). ``make signoff-base`` gave::

    SIGNOFF FAIL sequencer (not signed off): 25 passed; failed: slack, clocks, goals, faults
    FAIL  slack        fail setup/func/SS: -0.004833 ns (at least 0), u_issue_arbiter.g_view[2].dispatch_onehot[3]$_SDFF_PN1_/QN to u_branch_unit.line[37]$_DFF_P_/D; 3 of 33821 endpoints miss
    FAIL  clocks       fail slew/func/TT: 64.803 ps (at most 60), u_wave_state.g_simd[0].g_slot[3].u_wave_slot.even_word[50]$_DFF_P_/CLK; 4 of 15785 pins over
    FAIL  goals        fail cell_area_um2: 13137 (at most 12250); fail power_mw: 31.413 (at most 30)
    ERROR faults       floorplan_turned_buffer_macro: the command fails without the fault

The faults check erred because the floorplan check fails on the clean
database: utilization is 45.0% at the floorplan against 42% +- 2, since
the cells grew by the line-write selects on the same die. LVS, DRC,
equivalence, gate-level simulation, IR drop, electrical, the bench,
coverage and mutants pass. Each miss stands in ``signoff/pending``. The
own checks other than the floorplan check were not run. The layout
picture is ``runs/final_r29.png``. The cell area, power and utilization
misses follow from the RTL's size, so the next step is a cheaper load
path into the word registers or a recovery of area elsewhere, not flow
settings alone.
