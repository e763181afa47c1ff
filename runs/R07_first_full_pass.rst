.. ==========================================================================
.. R07_first_full_pass.rst : frozen RTL from synthesis to GDS and sign-off
.. ==========================================================================

==================================================
R07 First Full Pass
==================================================

The RTL of commit 2fcd14c (ring node fix, then frozen) ran through the
whole flow at 8 threads, with the macro clock buffers and scan-in buffers
of R06 and bounded hold repair.

Synthesis and placement
-----------------------

Synthesis gave 66,461 cells (12,638 um2). Placement stitched 15,613 scan
flops into 8 chains of 1,951 to 1,952 flops with 2 lockup latches.

Clock tree
----------

The register tree of ``core_clk`` has 4,278 direct sinks and 229 clock
gates on its own branch, built with BUFx4 to BUFx12 and clock wires
estimated on M5. Each of the 12 macros is clocked by its own BUFx12. The
project's clock check read the tree with parasitics estimated from
placement:

============  ======  ===================  ==========  ==============
Clock         Sinks   Insertion, slow ps   Skew slow   Port registers
============  ======  ===================  ==========  ==============
core_clk      15,497  367.0 to 462.0       95.0 ps     -33.0 to +34.4 ps
ring_clk      136     131.3 to 133.9       2.6 ps      -1.0 to +1.2 ps
============  ======  ===================  ==========  ==============

At the fast corner the ``core_clk`` skew is 58.0 ps and its port registers
lie within -19.8 to +20.5 ps of the mean, inside the 62.5 ps window.

Setup after the tree, with the SDC read again, was repaired to +0.095 ps
(60 endpoints, 39 buffers). Hold repair found 12,154 endpoints under its
15 ps margin. It stopped at its bound of 7% buffers::

    final |  0 | 5370 |  0 | +2.7% | -32.829 | -2896.435 | u_fetch_unit.g_tag[7].address[1]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.
    Hold leftovers: round 1, 4927 endpoints under 5 ps, 4927 buffers, 0 skipped
    Hold leftovers: round 2, 237 endpoints under 5 ps, 237 buffers, 0 skipped
    Hold leftovers: round 3, 40 endpoints under 5 ps, 40 buffers, 0 skipped
    Hold leftovers: round 4, 5 endpoints under 5 ps, 5 buffers, 0 skipped

The database after the tree holds 80,701 cells, 295 of them SLVT (0.4%).

Why repair stops. The endpoint that repair kept as its worst from iteration
3,000 on is the SI pin of a tag register behind a clock gate, fed from a
register on a free branch 101 ps earlier at the slow corner. One BUFx2
ahead of that SI pin, put in by hand on the unrepaired database, took its
hold slack from -53.0 to -32.4 ps; repair instead went on adding buffers
elsewhere with TNS flat. The skew between gated and free branches (95 ps
at the slow corner) is the root of most of the 12,154 endpoints, most of
them scan shift paths.

Global route
------------

Global routing on M2 to M7 needed extra iterations and ended with no
overflow at 28.8% usage. The congestion reports were read before detailed
routing; the densest rows are at the mouths of the instruction-buffer
macros, where the hold buffers of their inputs sit.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              776267        330254           42.54%             0 /  0 /  0
    M3             1084114        396646           36.59%             0 /  0 /  0
    M4              837240        328658           39.25%             0 /  0 /  0
    M5              834804        118979           14.25%             0 /  0 /  0
    M6              562100        160414           28.54%             0 /  0 /  0
    M7              566600          8613            1.52%             0 /  0 /  0
    Total          4661125       1343564           28.82%             0 /  0 /  0

With global-route parasitics, setup was -139.2 ps before repair, in the
branch unit's line registers, and +0.883 ps after it (211 cells resized, 33
buffers). Hold repair to the stock 15 ps margin was started once and
stopped: it found 9,521 endpoints under the margin, none under zero, and
took about a second an endpoint. Repaired to 5 ps instead, it found 712
endpoints and put in 719 buffers, and no endpoint was left for the
leftover pass. The database after global route holds 81,485 cells, 439 of
them SLVT (0.5%).

============================  ==============  ==============
Figure                        After the tree  Global route
============================  ==============  ==============
Setup WNS, slow               +0.095 ps       +0.883 ps
Hold, worst                   >= +5 ps        >= +5 ps
Cells                         80,701          81,485
Hold buffers (total)          10,579          11,298
============================  ==============  ==============

Checks on the databases of R07
------------------------------

The project's own checks and an early sign-off run were run on the
databases that exist. All passed.

==============================  ========================================  ====================================
Check                           Input                                     Result
==============================  ========================================  ====================================
Floorplan and scan targets      database after global route               8 of 8, placed utilization 45.8%
SLVT share                      database after global route               0.5%, limit 25%
Scan shift simulation           netlist written after global route        8 chains, 256 bits each, no error
Four-state reset                synthesized netlist                       22 control outputs known
Clocks, slow and fast           database after the tree                   pass, see the table above
``signoff --early``             database after global route               lock, placement, sdc, constrained,
                                                                          exceptions pass
``signoff --only faults``       placed and tree databases                 5 of 5 faults caught
==============================  ========================================  ====================================

The hand-off targets wrote the LEF abstract (14 layers cut to the L, notch
free), Liberty models at the slow, typical and fast corners from the built
tree, netlist, SPEF and the SDC of both modes from the database after
global route, with parasitics estimated from placement. GDS waits for the
final database.

Detailed route
--------------

Detailed routing started with 81,485 cells on 8 threads. Its first pass
was slow and its memory grew with it::

    Completing 30% with 11293 violations.
    elapsed time = 00:13:57, memory = 23246.82 (MB).
    Completing 60% with 22274 violations.
    elapsed time = 00:50:40, memory = 26190.22 (MB).
    Completing 70% with 22274 violations.
    elapsed time = 01:12:58, memory = 28394.90 (MB).
    Completing 80% with 29744 violations.
    elapsed time = 01:21:28, memory = 30812.93 (MB).

It had not finished when this record was written, so no final database,
GDS or sign-off run exists from R07. Where the violations lie was not read,
since the router writes its report only at the end of a pass. The picture
after global route shows the cells packed in bands at the placer's target
density of 0.62, with the 11,300 hold buffers added on top, while most of
the south-west of the core stays nearly empty. That packing is the likely
cause, not yet confirmed. The next run should first read the router's
report, and then spread the cells with a lower placement density, which the
45.8% placed utilization allows.
