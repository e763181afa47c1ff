.. ==========================================================================
.. R27_refill_repair.rst : base outline on the repaired refill RTL
.. ==========================================================================

==================================================
R27 Base Outline on the Repaired Refill
==================================================

The refill of the instruction-buffer word registers lost ready waves their
slots (review row DR44). Commit 248db2b changes the RTL: a wave asks for
the words it lacks on the state that the cycle's issue or branch
resolution leaves, and each macro's scheduler serves due heads, then next
words, then other heads. Commit 1880f5f moves one declaration ahead of its
first use, with no change of logic. R27 is ``make final`` and ``make
signoff-base`` on main from an empty ``build/`` (the machine was replaced
again, and R26's databases were lost), at the flow settings of R26. The ECO
routed clean in one session, and ``make signoff-base`` ran on the final
database (``runs/final_r27.png``).

Bench
-----

``test=ready_slots`` passes on commit 1880f5f with the bench of commit
e7f3ea2, at 8 slots and at 12 (``make bench-slots12``), and fails on
the RTL before commit 248db2b at both sizes. At 8 slots its third pass
(the VALU loop beside seven straight-line waves) finds 3 loop VALUs late
on the RTL before::

    ERROR at 14538.125 ns, cycle 11616: wave 2.0 selected VALU 1 of its loop in cycle 11610, 4 cycles after its earliest slot in cycle 11606 (VALU 12 in cycle 11590), where no VALU was selected, [...]
    ERROR at 14553.125 ns, cycle 11628: wave 2.0 selected VALU 3 of its loop in cycle 11622, 4 cycles after its earliest slot in cycle 11618 (VALU 2 in cycle 11614), where no VALU was selected
    ERROR at 14559.375 ns, cycle 11633: wave 3.0 selected VALU 5 of its loop in cycle 11627, 4 cycles after its earliest slot in cycle 11623 (VALU 4 in cycle 11619), where no VALU was selected

At 12 slots it stops at its limit of 12 errors, and the first version of
the run (commit 6c0284b, the VALU loop without its leading branch beside
straight-line waves from reset) found 78 of 5,756 loop VALUs late at 8
slots on the RTL before. The first two passes alone pass on the RTL
before at 8 slots, so the third pass carries the case of review row DR44.

The workload's five rates, with its SIMDs 2 and 3 running seven
five-type loops beside a straight-line wave, are 0.975 to 0.976 on the
RTL before and 1.000 on 248db2b, at 8 slots. At 12 slots the RTL before
gives 0.916 to 1.000 and 248db2b gives 1.000. The mutation check draws
30 mutants on the new RTL, and the bench (commit e7f3ea2) catches 27 of them, and the control draw 20 of 20.

First attempt: a hold miss at the buffer macros
-----------------------------------------------

The first version of the repair formed each macro's read address after
its pick, as the RTL before did, now behind a longer pick. After the
tree, setup repair met every endpoint with its 20 ps margin, but hold
repair inserted only 8 buffers and left four read-address pins of one
macro short at FF::

    u_instruction_buffer.u_ibuf_simd0_odd.u_macro/raddr_in[0] (fakeregfile_64x64)  369.27  327.27  -42.00 (VIOLATED)
    u_instruction_buffer.u_ibuf_simd0_odd.u_macro/raddr_in[1] (fakeregfile_64x64)  369.27  329.42  -39.85 (VIOLATED)

The short path ran from a wave's head-row register through four gates to
the pin, the long one from the branch unit's resolve register through the
resolve decode, the pick and the address adder (+66.4 ps at SS). A hold
buffer before the pin delays both, and at SS it costs more than the
setup slack above the margin, so repair left the pins. The run was
stopped in global route. In commit 248db2b each wave hands each
scheduler the row of the word it asks for, the branch unit gives the row
after the target, and the grant only selects a finished address. The
tree stage of R27 then inserted 1,027 hold buffers and ended every
endpoint at +8.0 ps, as R26's did with 1,022.

Size
----

The repair adds logic in each of the 32 wave slots (the request state
after an advance or a jump, and four line compares where there were two)
and in each of the 8 schedulers (a third group and a six-bit address
select). The flow's synthesis gives these counts.

=========================================  ==========  ==============
RTL                                        Cells       Area, um2
=========================================  ==========  ==============
Before the repair (commit f6c8d73)         66,461      12,637.9
First attempt (address after the pick)     68,036      12,773.0
Commit 1880f5f                             69,471      12,893.7
=========================================  ==========  ==============

The areas include the 12 macros (2,930 um2 in the synthesis report).

Stages
------

The stage logs give these figures.

==============================================  =======================================================
Figure                                          R27
==============================================  =======================================================
Setup after the tree, SS (start / end)          -183.7 / +21.7 ps (20 ps margin)
Hold buffers after the tree                     1,027
Global route overflow                           0
Setup at global route, SS                       +20.0 ps (20 ps margin)
Hold buffers at global route                    32, hold +5.37 ps
Detailed route, pass 0 (end of windows)         20,442
Detailed route, pass 0                          30,265
Detailed route, violations after passes 1 to 3  4,361, 3,022, 86
Detailed route, violations after passes 4 to 6  7, 7, 0
Detailed route, router wall clock               1 h 45 min 22 s at 14 threads
Detailed route, peak memory                     37.1 GB
ECO, routed reading                             setup +1.34 ps, hold -3.67 ps (56 endpoints under 6 ps)
ECO shift list, endpoints under 6 ps            36, 70 buffers, 0 left short
ECO, repaired reading                           setup +11.12 ps, hold +6.02 ps
ECO, cells new, resized or moved                133 (130 new), 233 nets to route again
Pins listed by the pin reach check              6
ECO route, violations after passes 0, 1         2,063, 1,750
==============================================  =======================================================

The ECO's slew pass left one net, ``wire21651/A``, with 2 load pins over
its 288 ps threshold (the sign-off limit is 320 ps); sign-off judges it.

The ECO route's passes ended on 2,063, 1,750, 1,751, then 14, 14 and 0
violations, in one session. The flow's own drop analysis in the final
stage read 2.00%.

Sign-off
--------

``make signoff-base`` (``signoff run --record`` at 14 jobs) failed on
three checks and passed every other::

    SIGNOFF FAIL sequencer (not signed off): 26 passed; failed: drc, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, record

The pending rows were written while the run went, after it had read the
list, so the verdict is FAIL rather than OPEN. The run wrote its 18
figures to ``runs/signoff.csv``. The failing items::

    FAIL  drc          3 of 4 items passed, 820 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances [...] : 23nm' at (71.71, 40.13) in sequencer; stock blocks have none
    FAIL  clocks       11 of 13 items passed, 853 s
            fail slew/func/TT: 65.76 ps (at most 60), u_wave_state.g_simd[3].g_slot[0].u_wave_slot.even_word[44]$_DFF_P_/CLK; 24 of 15625 pins over
            fail slew/shift/TT: 65.76 ps (at most 60), [...]; 24 of 15625 pins over
    FAIL  goals        7 of 9 items passed, 0 s
            fail power_mw: 30.221 (at most 30)
            fail hold_slack_ns: 0.002448 (at least 0.003)

Setup and hold in both modes at every corner (``slack``, 42 items),
electrical, IR drop, LVS, routing, equivalence, gate-level simulation,
the bench with coverage and mutants (27 of 30 caught) passed. The worst
slacks in the sign-off reports are +5.5 ps of setup at SS (+189.1 ps TT,
+280.7 ps FF), and hold in ``func`` +19.7 (SS), +12.5 (TT) and +5.7 ps
(FF), in ``shift`` +21.8, +10.0 and +2.4 ps. R26 on the RTL before had
+16.3 ps of setup at SS, 50.6 ps of clock-pin slew, 29.16 mW and 4.78 ps of hold
margin. The power figure rests on the new workload, whose SIMDs 2 and 3
loop over all five types, and on the added refill logic; the two were not
separated. The slew miss lies on the 24 clock pins behind one slot's
even-word clock gate; the gate's size, load and placement have not been
read. The misses stand in ``signoff/pending``.

The own checks then ran on the final database and all passed (``own
checks: 0 failed``): the floorplan and scan targets (8 chains of 1,951 to
1,952 flops), the four-state reset on the synthesized and final netlists
(14 control outputs known), the scan shift (8 chains, 256 bits each),
SLVT 0.3%, clocks at both corners, and 40 shift-mode exception pins.
``make signoff-base`` ended with exit status 2 on the sign-off's FAIL.
