.. ==========================================================================
.. R08_spread_placement.rst : spread placement, gate-grouped chains, routing
.. ==========================================================================

==================================================
R08 Spread Placement and Gate-Grouped Scan Chains
==================================================

The frozen RTL of commit 2fcd14c ran again from synthesis, at 8 threads,
with three changes that R07's record called for (commit 352d96c):

- placement density target 0.48 in place of 0.62;
- scan chains that take a chain's free registers first and then each clock
  gate's registers in one run;
- global-route derating of 0.5 on M2 and 0.4 on M3 (0.25 elsewhere, the
  platform's).

Placement
---------

Synthesis gave the same 66,461 cells. The floorplan leaves 37.0% of the
rows' area to the cells and the placer started from 40.1%. At a target of
0.48 the placer used about 86% of the free space: the cells now fill the
L from the south pins to the instruction-buffer macros, where R07 packed
them into a band with the south-west nearly empty.

A trial tree was built on this placement before the chains changed (a copy
of the database, not part of the flow), with the old chain order, and read
before any repair:

=====================================  =====================
Trial tree, old chain order            Fast corner
=====================================  =====================
Hold endpoints under 0 / 5 / 15 ps     4,559 / 7,658 / 12,450
Of those under 5 ps, scan inputs       6,798
Shift links across clock gates         10,873 of 15,591
Worst shift path                       -46.7 ps, gated register (218 ps) to free register (280 ps)
=====================================  =====================

The tree builder's own option for level balance is obsolete in this build
(CTS-0132), and its latency balancer is always on; it gave the same tree
with and without the option. The gated registers arrive earlier than the
free ones, so each chain now shifts from the free registers into the gated
ones, one gate's registers at a time. The chain order adds about 58,000 um
of half-perimeter wire length (582,558 to 639,896 um after detailed
placement), and the chains stay within 0.05% of each other (1,951 to 1,952
flops, 2 lockup latches).

Clock tree and repair
---------------------

==========================================  ===============  ==============
Figure                                      R07              R08
==========================================  ===============  ==============
Hold endpoints under the 15 ps margin       12,154           3,752
Hold buffers after the tree                 10,579           5,423
Hold buffers at global route                719              155
Cells after the tree                        80,701           76,613
Cells after global route                    81,485           76,966
Setup WNS after repair, tree / global rt.   +0.095 / +0.883  +0.002 / +0.942 ps
SLVT share after global route               0.5%             0.5%
==========================================  ===============  ==============

The project's clock check read the tree with parasitics estimated from
placement (written by ``estimate_parasitics -spef_file``):

============  ======  ===================  ==========  ==============
Clock         Sinks   Insertion, slow ps   Skew slow   Port registers
============  ======  ===================  ==========  ==============
core_clk      15,497  392.4 to 468.2       75.8 ps     -24.9 to +34.9 ps
ring_clk      136     131.1 to 132.6       1.5 ps      -0.8 to +0.7 ps
============  ======  ===================  ==========  ==============

At the fast corner the ``core_clk`` skew is 52.0 ps and its port registers
lie within -13.8 to +17.6 ps of the mean. Both corners pass the check.

Hold repair still reaches its bound of 7% buffers after the tree (5,389),
because it repairs to 15 ps; 34 endpoints were left under 5 ps and got a
buffer each. At global route it repaired 87 endpoints to 5 ps with 155
buffers, with none left.

Global route
------------

No overflow, at 38.3% usage. The spread placement and the longer chains
raise the demand by 18%, while M2's share falls::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              514760        285172           55.40%             0 /  0 /  0
    M3              830843        401254           48.29%             0 /  0 /  0
    M4              837240        416714           49.77%             0 /  0 /  0
    M5              834804        226676           27.15%             0 /  0 /  0
    M6              562100        222073           39.51%             0 /  0 /  0
    M7              566600         35990            6.35%             0 /  0 /  0
    Total          4146347       1587879           38.30%             0 /  0 /  0

Checks on the database after global route: floorplan 8 of 8 (placed
utilization 44.7%), SLVT 0.5%, scan shift simulation 8 chains of 256 bits
on the netlist written from it, and ``signoff run --early`` on it (lock,
placement, sdc, constrained and exceptions pass).

Detailed route
--------------

The first pass took 47.7 minutes (R07: 80% of it in 81 minutes) and ended
with 36,546 violations, most of them end-of-line keep-out on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    610      0    462      0    128      0     44      0
    EOL                  0   1690      0    286      0    328      0     51      0     13      0      3
    Metal Spacing      334    764      0   1851      0   1449      0    378      0     90      0      9
    Recheck             28   5102      0   3191      0   1051      0    318      0    103      0     13
    Short                0   2172     95    687     33   1120     77    363     29    305     13     22
    eolKeepOut           0  10359      0   1027      0   1603      0    267      0     69      0      9

The later passes, at 8 threads, until no violation was left:

=========  ============  ==========  =============
Pass       Minutes       Violations  Peak memory
=========  ============  ==========  =============
0          47.7          36,546      32.1 GB
1          54.2          6,332       38.1 GB
2          43.8          5,432       38.1 GB
3          29.9          286         38.1 GB
4          8.4           45          38.1 GB
5          9.8           12          38.1 GB
6          about 6       10          38.1 GB
7          about 6       10          38.1 GB
8          about 17      8           38.1 GB
9          short         0           38.1 GB
=========  ============  ==========  =============

Detailed routing took about 3 hours 45 minutes in all and ended with no
violation.

The first three passes rip up and reroute whole tiles and took 2.4 hours;
from the fourth on only the tiles with violations are redone. The M1
spacing violations of the first passes (201 after pass 1) point at pin
access in dense rows, where the router has little room beside each pin.

The router's report after pass 5 (12 violations) was read. All 12 lie in
one spot, x 131 to 135 um and y 111 to 136 um, below the macro
``u_ibuf_simd3_odd``: shorts, spacing and cut spacing on M4 to M6 between
the clock nets of the wave slots' gated subtrees (``clknet_0_...``,
``clknet_2_3_0_...``, ``clknet_3_6_...`` of the odd and even gates of
several SIMDs), and one between a signal net and that macro's pin. The
clock gates themselves lie elsewhere (none of the 228 in x 125 to 140, y
105 to 140 um), but 268 of the 3,922 clock buffers do, 4.4 times their
mean density over the core: the builder puts the top buffers of many gated
subtrees into that spot, and their root nets carry the doubled spacing of
the clock rule. Passes 6 and 7 left 10 of
them, and the router went on to its stubborn-tile passes.

A trial of cell padding (one site each side in global and detailed
placement, density target 0.56; its own work folder, not part of the flow)
reached global route with 1.7% more demand (1,615,446 against 1,587,879)
and was stopped there, to leave the cores to this run's routing; whether
padding shortens the router's first passes is not known.

Final stage and sign-off
------------------------

The final stage (fill, final report, GDS) ran on the router's database
directly, with the ORFS targets that ``make final`` calls; the ECO stage,
new in this run's commits, did not run. ``signoff run
signoff/sequencer.toml`` then ran in full on ``6_final.odb`` and
``6_final.gds`` (25 minutes at ``-j 9``). Its pending list still held the
rows of R07, so every check that passed under one of them reads FAIL with
"nothing fails under the pending row"; those rows are now gone. Apart from
that the run gave:

=============  ======  =====================================================
Check          Result  Figure
=============  ======  =====================================================
lock, design   pass
bench          pass    issue rates 1.000 for all five types
coverage       pass
mutants        pass    96.7% of 30, 100% of the control mutants
gatesim        pass    synthesized and final netlist
size           pass    66,449 cells in the synthesized netlist
equiv, rtl     pass    scan_en = 0, test_mode = 0; scan_out not compared
structure      open    35 constant outputs and 3 unread inputs not listed
crossings      open    scan_out[5], scan_out[6] end on ring node registers
placement      pass    76,966 cells, 12,079 um2, utilization 38.9% of the core box
macros, grid   pass
routing        pass    0 violations, 911,389 um of wire, 1,018,158 vias
antenna        n/a     the kit has no antenna rules
power          pass    28.16 mW (macros 10.29, clock 6.55, leakage 0.13)
ir             pass    1.31% on VDD (9.18 mV), 1.22% on VSS (limit 2.5%)
drc            pass    84 of 416 windows; 68,021 markers in 17 rules not judged
lvs            pass    metal traced to pins; ASAP7 has no LVS deck
corners        pass    one set of RC rules for slow and fast
parasitics     pass
slack          open    setup func SS -14.4 ps (26 endpoints); hold shift -481 ps
clocks         open    clock-pin slew 117.4 ps at TT on 17 pins (limit 60)
electrical     open    slew over 0.32 ns on 169 pins at SS; 3 scan_out without buffer
sdc            pass
constrained    pass
exceptions     pass
goals          pass    5 of 5
faults         pass    5 of 5
record         open    runs/signoff.csv had no row; written by a --record run
=============  ======  =====================================================

With the pending rows brought up to date, ``signoff run
signoff/sequencer.toml --record`` ran in full again on the same database
(21 minutes at ``-j 14``) and wrote runs/signoff.csv (18 figures). Its
verdict was ``SIGNOFF OPEN``: 24 checks pass; structure, crossings, slack,
clocks and electrical are open with the figures above; frozen, antenna,
rebuilt, levels and record (first write) have nothing to judge.

Slack by mode and corner (ns):

=====  ======  =========  =========
Mode   Corner  Setup      Hold
=====  ======  =========  =========
func   SS      -0.0144    +0.0129
func   TT      +0.1889    +0.0062
func   FF      +0.2816    +0.0012
shift  SS      +4.7731    -0.4815
shift  TT      +4.8317    -0.3536
shift  FF      +4.8646    -0.2830
=====  ======  =========  =========

Functional hold is met at every corner after routing, by 1.2 ps at FF. The
setup miss at SS is 26 endpoints on paths into the branch unit's line
registers, which global route had repaired to +0.9 ps on estimated
parasitics. The shift-mode hold misses are the 125 paths between the ring
and core domains, whose clocks both come from the test clock in shift mode,
with the core tree about 300 ps later than the ring tree; the worst is the
ring acknowledge into its synchronizer's first stage. The clock-slew and
slew misses lie in the gated subtrees whose buffers crowd below the SIMD 3
macro, where the router's last violations were.

The project's own checks after the final stage:

==============================  ========================  ==========================================
Check                           Input                     Result
==============================  ========================  ==========================================
Four-state reset                synthesized netlist       pass, 22 control outputs known
Scan shift                      final netlist             pass, 8 chains, 256 bits each
SLVT share                      final database            pass, 0.5%
Clocks, slow                    final database and SPEF   pass, core_clk 361.6 to 466.8 ps, skew
                                                          105.2 ps, port registers -35.5 to +46.9 ps
Clocks, fast                    final database and SPEF   pass, skew 70.3 ps, port registers -19.6 to
                                                          +28.0 ps
Floorplan                       final database            had not ended after 45 minutes, in the
                                                          notch step that decodes every routed wire
==============================  ========================  ==========================================
