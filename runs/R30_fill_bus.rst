.. ==========================================================================
.. R30_fill_bus.rst : base outline on the fill-bus line load
.. ==========================================================================

==========================================
R30 Base Outline on the Fill-Bus Line Load
==========================================

R29 (commit f5b4927) failed the floorplan utilization (45.0% against
42% +- 2) and the cell area and power goals, because a 2:1 select of 58
bits loaded both word registers of every wave from the line write. CI
failed on the same utilization. Commit 3e27421 drives each SIMD's fill bus
with the line being written in a cycle in which no read lands, so one
select on each of the eight buses replaces the 64 in the waves, and a word
that is not loaded is read. Three commits keep the read count of the
ranks (interface 5.1, specification 4.2, review row DR47):

* 3e27421: a wave that skipped a slot also waits while the word after its
  head is being written and does not load; a head still missing after a
  branch resolved not taken takes rank 3.
* 4d79ec8: a taken branch's target words keep rank 1 after the jump cycle
  and take rank 0 in the SIMD's next dispatch, except on the macro that
  the branch's dispatch read.
* f5775e2 and ee0ae56: the same wait while a line of the wave is at the
  cache port and a read of the word's macro is asked, since that read takes
  the fill bus from the line's write in the select cycle; ee0ae56 forms
  the wait from the compares that the read request and the line load
  already make.

R30 is ``make final`` on main from R29's ``build/`` on commit ee0ae56.

Bench
-----

All 12 bench runs pass at 8 slots on commit ee0ae56, and ``make
bench-slots12`` passes. The workload gives 1.000 for all five types at 8
and 12 slots, and the ten-instruction loop on all 32 waves 1.000. The
shared mix with its loops held back gives 0.992 (VALU, VMEM, LDS) and
0.991 (SALU, export), against 0.995 on commit ce8952c and 1.000 on commit
f5b4927. On an RTL copy without the wait for the word after the head the
held-back mix gives 1.000, so every slot it loses comes from that wait.
An RTL copy of commit 3e27421 without the line load gave 0.982 on the
workload itself, which is why the load stays.

The even-loops and random-loops shapes of ready_slots were also run
outside the bench from further seeds, with the loop watcher:

======================================  ==============  ==============
Shape at 8 slots                        Seeds           Late selects
======================================  ==============  ==============
even loops, commit ee0ae56              7000 to 7119    none
random loops, commit ee0ae56            8000 to 8065    none
even loops, without the write wait      7000 to 7029    1 (seed 7012)
======================================  ==============  ==============

Seed 7012 became a second seed of the bench's even-loops pass at 8 slots
(commits 729fbcc and 69d7c82). Copies without the port wait, with the
not-taken head at rank 0, or without the target words' rank 1 gave no
late select in the same 30 and 22 seeds, so no bench pass shows those
three rules. At 12 slots the random-loops shape gave no late select in
42 seeds; the even-loops shape there misses the bench's launch wait in
most seeds, on commit f5b4927 as well, and was not counted.

``signoff run --only lock,design,bench,coverage,mutants`` on commit
ee0ae56 passed: of the draw, 30 mutants caught and 1 equivalent; of the
control draw, 19 caught, 1 equivalent and 1 surviving, the condition that
sets SIMD 3 slot 2's flag for a branch's dispatch read of the odd macro,
stuck at 0. A harness outside the bench ran about 1,500 mixes of loops,
straight-line waves and fetch latencies on SIMD 3 with that mutant; in
none did slot 2's branch read its fall-through word at its dispatch, the
condition under which the flag matters, and the mutant with the flag
stuck in all 32 waves also passes ready_slots. The case needs about 11
waves for slot 2 at 8 slots, so no pass kills it yet.

Size
----

=========================================  ==========  ==============  ===========
RTL                                        Cells       Area, um2       Floorplan
=========================================  ==========  ==============  ===========
Commit ce8952c (R28)                       70,775      13,037.4        ---
Commit f5b4927 (R29)                       80,513      13,897.6        45.0%
Commit f5775e2                             74,041      13,416.3        43.6%
Commit ee0ae56 (R30)                       73,094      13,296.5        43.3%
=========================================  ==========  ==============  ===========

The areas include the 12 macros. The floorplan column is the cells and
macros over the L core. The floorplan check passes on R30's global
placement (43.2% by its own count) with all 8 targets.

Stages
------

The flow was started on commits 4d79ec8 and f5775e2 and stopped in
synthesis and in the tree stage when the RTL changed; the figures below
are those of the start on commit ee0ae56, from its stage logs.

==============================================  =======================================================
Figure                                          R30 (R29)
==============================================  =======================================================
Standard cells at global placement              12,280 um2 (12,945 um2)
Setup after the tree, SS (start / end)          -224.3 / +20.1 ps (-235.0 / +20.3 ps)
Hold buffers after the tree                     930 (942)
Clock pins over 50 ps after the tree            69 of 18,425 on placement estimates, worst 111.8 ps (110, 112.3 ps)
Global route overflow                           0, after 19 extra iterations (0, after 18)
Setup at global route, SS (start / end)         -128.9 / +20.1 ps (-142.7 / +7.3 ps)
Hold buffers at global route                    73, hold +5.03 ps (81, +5.08 ps)
Clock pins over 55 ps at global route           310 of 18,425 on estimates, worst 162.6 ps (337, 139.2 ps)
Detailed route, violations after passes 0 to 4  33,852, 5,015, 3,634, 108, 7
Detailed route, violations after passes 5 to 8  2, 1, 1, 0
Detailed route, router wall clock               1 h 53 min 39 s at 14 threads (1 h 40 min 48 s)
Detailed route, peak memory                     38.1 GB (36.5 GB)
==============================================  =======================================================

The ECO read setup -34.58 ps on the routed database (88 endpoints under
its 10 ps margin) and hold +0.71 ps (R29: -75.10 and +0.05 ps), with 185
shift-mode hold endpoints under 10 ps (worst -13.52 ps). After repair it
read setup +10.64 ps and hold +6.05 ps, with 354 cells new, resized or
moved (321 new) and 246 buffers ahead of shift-mode hold endpoints. Its
route listed 5 pins without an access point and cleared 4 of their nets.

The tree stage moved the late macros to nets within ``MACRO_CLOCK_REACH``,
and all 12 macro clock pins end within 11 ps of their target (366.9 ps),
from 353.8 to 377.9 ps on placement estimates. Setup
at global route reaches its 20 ps margin, where R29 stopped at +7.3 ps
with two endpoints under it. The layout picture of the routed database is
``runs/route_r30.png``.

Not done
--------

The ECO route had 4,581 and 2,467 violations after its passes 0 and 1
and was in pass 2 when this record was written (R29's ECO route went from
6,408 after pass 0 to none after pass 5), so R30 has no final database
yet. The final stage, ``make signoff-base``, the
own checks, the reduced outline and its pin comparison were not run on
this RTL.
