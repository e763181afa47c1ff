.. ==========================================================================
.. R13_gate_copies.rst : clock gate copies, no clock rule, routed
.. ==========================================================================

=============================================
R13 Clock Gate Copies and No Clock Rule
=============================================

R13 took R11's placed database (commit e2ec165's stitch, head latches on the
ring node's clock) through the tree and global route of commit 2524257: a
copy of each clock gate for every group of its registers over 40 um, no
non-default rule on the clock nets, and M2 and M3 derated by 0.65 and 0.5
at global route. The tree and global route ran at 3 threads in a folder of
their own, outside the Makefile's stamps, and detailed routing at 10.

Figures to global route
-----------------------

The table compares R13 with R11, from the same placement.

==========================================  ===================  ===================
Figure                                      R11                  R13
==========================================  ===================  ===================
Clock gates (copies)                        228 (0)              687 (459)
Core mean arrival after the tree (SS)       388.4 ps             423.6 ps
Ring node in shift, against core mean       +4.9 ps              -1.0 ps
Hold endpoints after the tree (8 ps)        1,476                2,308
Hold buffers after the tree                 3,490                5,110
Setup WNS before repair at global route     -185.0 ps            -161.4 ps
Endpoints under the 20 ps margin            1,319                226
Setup WNS after repair at global route      +10.8 ps             +20.6 ps
Hold buffers at global route                57                   245
Clock pins over 55 ps, global-route stage   200 (worst 259.1)    38 (worst 67.2)
Global route overflow, usage                0, 39.39%            0, 40.32%
Cells after global route                    75,788               76,298
SLVT share after global route               0.8%                 0.7%
==========================================  ===================  ===================

The clock check on the global-routed database with placement estimates
fails: ``core_clk`` runs from 313.2 to 490.1 ps at the slow corner (skew
176.9 ps, against 126.2 ps in R11), and the port registers lie -46.4 to
+84.1 ps from the mean, outside the window of 62.5 ps
(``u_issue_arbiter.vmem_data[108]`` latest). The likely causes, not yet
traced path by path, are the copies and repeaters that the tree stage adds
after the tree for slow pins, which lengthen the branches they serve, and
the 687 gates that now hang on the free tree. Slew and balance are to be
settled together at the tree: gate copies before it, sizing alone after it.

In shift mode with placement estimates the only hold misses are the two
head latches, as in R11: ``scan_lockup_5_0`` -6.3 ps and ``scan_lockup_6_2``
-0.7 ps at the slow corner, -6.2 and -3.3 ps at the fast one.

Detailed routing
----------------

Detailed routing ran at 10 threads from 00:02 and ended clean in 23 min
34 s, with 3 h 28 min of CPU and a peak of 16.6 GB. The table compares its
passes with R08 (8 threads) and R11 (10 threads, the same placement with
the clock rule).

======  ==========================  ==========================  ==========================
Pass    R08                         R11                         R13
======  ==========================  ==========================  ==========================
0       47 min 43 s, 36,546         34 min 18 s, 38,452         7 min 46 s, 26,792
1       54 min 13 s, 6,332          stopped at 40%              7 min 45 s, 3,723
2       43 min 46 s, 5,432          ---                         5 min 4 s, 2,958
3       29 min 51 s, 286            ---                         2 min 1 s, 80
4       8 min 26 s, 45              ---                         48 s, 0
All     3 h 45 min, 26 h 15 min     ---                         23 min 34 s, 3 h 28 min
        CPU, 38.1 GB                                            CPU, 16.6 GB
======  ==========================  ==========================  ==========================

The router's own last lines::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:27:40, elapsed time = 00:23:34, memory = 14529.41 (MB), peak = 16602.71 (MB)

Without the double-spacing rule the first pass is 4.4 times faster than
R11's with it, on the same placement and thread count, and the memory falls
by half. The study's window figures (runs/R12) predicted 50 to 70% less
time for the first pass; the die gained more, since the rule's nets were
spread over many more tiles than the windows held.

Sign-off run
------------

The full ``signoff run --record`` on R13's routed database (fill, GDS and
the final report of the flow's finish stage, no ECO) ended::

    SIGNOFF FAIL sequencer (not signed off): 23 passed; failed: crossings, electrical, constrained, faults; open: slack, clocks

The table compares it with R08's run by class.

==============  ====================================  ====================================
Check           R08                                   R13
==============  ====================================  ====================================
slack           setup -14.4 ps (SS); shift hold       setup +6.6 ps (SS); hold -6.6 ps (FF)
                -481.5 ps on 125 endpoints            on 22 endpoints in func, the same
                                                      path in shift; shift elsewhere met
clocks          slew 117.4 ps (TT) on 17 pins         slew 62.1 ps (TT) on 1 pin; port
                                                      registers 74.8 ps from the mean (SS)
electrical      169 pins over 320 ps; 3 unbuffered    no pin over (worst 317.1 ps); every
                scan_out                              port buffered
crossings       chains 5 and 6 ending on the ring     pass
                node
constrained     pass                                  scan_in[5], [6] hold cut (head
                                                      latches on the ring node's clock)
faults          pass                                  a clean check fails in two entries
ir, power       1.31%, 28.16 mW                       1.33%, 31.05 mW
==============  ====================================  ====================================

Crossings and electrical failed only because their pending rows from R08
were still listed; nothing under them failed. The own checks on the final
database pass but for the clock check at the slow corner, which finds the
same port registers out of the window (-54.6 to +74.8 ps).

Timing ECO
----------

The ECO stage on R13's routed database read its extraction and found setup
+6.65 ps (3 endpoints under its 10 ps margin) and hold -6.63 ps (56 under
2 ps). Repair put in 40 hold buffers and 11 slew buffers and resized 2
cells, to +13.9 ps and +2.08 ps on those parasitics, and 107 nets were to be
routed again. Its detailed route stopped on DRT-1231::

    [ERROR DRT-1231] Pin u_wave_state.g_simd\[3\].g_slot\[7\].u_wave_slot.even_word\[29\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_wave_state.g_simd\[3\].g_slot\[0\].u_wave_slot.exec_mask\[41\]$_DFF_P_/D does not have access point

Neither cell was changed, and no new cell stood within 0.6 um of either;
both sit in rows of abutting scan flops. The stage took the nets of the
first away and routed the whole die again. Since then it takes away the
nets of every cell that such an error names in one attempt.

The second attempt routed the whole die again (27,147 markers after its
first pass, then 4,277, 3,266 and 453) and stayed at 398 markers, mostly
shorts spread over M2 to M6, from its fifth pass to its fortieth, where it
was stopped at 01:56 so that R14's sign-off run could use the machine. R13
has no database after its ECO; its sign-off figures above are those of the
router's database.
