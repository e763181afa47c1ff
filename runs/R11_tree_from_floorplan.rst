.. ==========================================================================
.. R11_tree_from_floorplan.rst : clock tree, margins and stitch, routed
.. ==========================================================================

==========================================
R11 Clock Tree, Margins and Stitch, Routed
==========================================

The frozen RTL of commit 2fcd14c ran from the floorplan with the clock tree,
margins and stitch of commit e2ec165, on R08's synthesis (whose inputs did
not change), at 8 threads to global route and 10 in detailed routing. Its
changes against R08 answer the classes of R08's sign-off run at their
stages:

- the ring clock mux's ``core_clk`` input is kept off the tree and hung on
  the built core tree where the ring node lands on the core's mean arrival;
- clock gates are ICGx3 and stand at the centroid of their registers before
  the tree; macros hang on the tree net that lands them 20 ps before the
  core's mean; slow clock pins get a larger driver, a leaf copy or a
  repeater after the tree;
- setup is repaired to 20 ps before routing, slew and capacitance to 20%
  under the limits, hold after the tree to 8 ps;
- each chain starts with its ring node registers and ends on core
  registers, with a lockup latch at the head of chains 5 and 6.

The head latches were stitched on the ring node's clock. The fix that puts
them on ``core_clk`` (commit 7a9477c) came after this run had been placed,
so this database still has the earlier latches.

A first try of the same flow stopped at global route with EST-0104
(inconsistent parasitics state) in setup repair, after the global-route
stage had copied slow clock buffers inside its own incremental route. That
step was taken out, and the clock slews at global route are only reported.
A second try that routed clock nets on M4 to M7 (``set_routing_layers
-clock``) gave global route exactly the same demand on every layer as
without it, and was taken out as well.

Figures to global route
-----------------------

The table compares the run with R10, the same flow with the stock tree.

==========================================  ==============  ==============
Figure                                      R10             R11
==========================================  ==============  ==============
Chains, lockup latches                      1,951-1,952, 2  1,951-1,952, 4
Clock gates moved to their registers        ---             228, 47.7 um on average
Ring node in shift, against core mean       about +550 ps   +4.9 ps, no delay buffer
Hold endpoints after the tree               3,870 (15 ps)   1,476 (8 ps)
Hold buffers after the tree                 5,392           3,490
Setup WNS before repair at global route     ---             -185.0 ps
Setup WNS after repair at global route      +0.661 ps       +10.8 ps
Hold buffers at global route                10              57
Global route overflow, usage                0, 39.65%       0, 39.39%
Cells after global route                    77,394          75,788
SLVT share after global route               0.6%            0.8%
==========================================  ==============  ==============

Clock check on the global-routed database, with placement estimates
(``make check-clocks CLOCKS_SPEF=placement``): ``core_clk`` 302.0 to
428.3 ps at the slow corner (skew 126.2 ps) and 188.1 to 273.7 ps at the
fast one (85.6 ps), port registers -42.4 to +56.8 ps of the mean (window
62.5 ps); ``ring_clk`` skew 2.3 ps. Clock pins over 55 ps at the slow corner
on global-route estimates: 200 in the stage itself (worst 259.1 ps) and 127
in a session that routed the same database again (worst 137.3 ps), mostly
on the top nets of gated subtrees that span 50 to 70 um.

In shift mode with placement estimates, the only hold misses left were the
two head latches (-6.6 and -1.6 ps at the slow corner, -6.5 and -4.0 ps at
the fast one) and the D pins that the ring node drives (down to -9.9 ps at
the fast corner), which the shift SDC now takes out of hold with their
proof (``make check-shift-exceptions``).

Detailed routing
----------------

Detailed routing started at 23:01 at 10 threads and was stopped at 00:01,
40% into its second pass, once R13 (the same placement with clock gate
copies and no clock routing rule) had reached global route with far fewer
slow clock pins. The table compares the passes that ran with R08.

========  ===========================  ===========================
Pass      R08, 8 threads               R11, 10 threads
========  ===========================  ===========================
0         47 min 43 s, 36,546 markers  34 min 18 s, 38,452 markers
1         54 min 13 s, 6,332 markers   stopped at 40% (28,885)
========  ===========================  ===========================

The first pass took 5 h 31 min of CPU against R08's 6 h 13 min, with a peak
of 36.7 GB resident (R08 38.1 GB over the whole route). R11 has no routed
database.

What it shows
-------------

The ring node's shift clock, the macro clocks and the hold buffer count
are settled at the tree, and setup meets its margin of 20 ps only in part
at global route (+10.8 ps). The clock pins are not: the gated subtrees that
span the die carry long top nets whose slew global routing puts far above
the placement estimates. The head latches of chains 5 and 6, on the ring
node's clock, keep scan_in timed against that clock, so the early sign-off
check ``constrained`` fails on scan_in[5] and [6] (hold cut by the clock
groups) and shift-mode hold stays a few ps short at them; the stitch of
commit 7a9477c clocks them from ``core_clk``.
