.. ==========================================================================
.. R12_routing_study.rst : why detailed routing is slow and needs 30 GB
.. ==========================================================================

=====================================
R12 Detailed Routing Time and Memory
=====================================

R08's detailed route took 3 h 45 min at 8 threads with a peak of 38.1 GB.
Its first pass alone took 48 minutes and left 36,546 violations, 10,359 of
them line-end keep-outs on M2. This study cut windows of about 43 x 43 um
out of copies of R10's global-routed database (instances wholly inside kept,
rows, die and grid rebuilt on the same absolute places), routed them again
globally with the flow's settings, and timed the detailed router on them, at
2 or 3 threads, with one change at a time. No full-die route ran with any
of the changes, and the machine was shared, so CPU differences under about
10% are noise.

Windows
-------

The three windows are listed below.

======  ===============================  ==============================================
Window  Box (um)                          Content
======  ===============================  ==============================================
W0      1.08-44.28 x 1.08-44.28          sparse south-west strip, one cluster of 36
                                          clock buffers of gated subtrees
W1      44.28-87.48 x 55.08-98.28         dense logic, 6,345 cells, few clock nets
W2      119.88-163.08 x 109.08-157.68     ``u_ibuf_simd3_odd``, hold-buffer cluster, the
                                          spot of R08's last violations
======  ===============================  ==============================================

W1's first pass gave 531 M2 line-end markers on 1,866 um2, about 9,800 when
scaled to the L, against R08's 10,359, so the windows reproduce the die.

First pass, one change at a time
--------------------------------

The table gives the CPU time and markers of the router's first pass.

===============================================  ==========  ==========
Window and change                                CPU (m:s)   Markers
===============================================  ==========  ==========
W1 as built (M2 0.5, M3 0.4)                     10:31       1,313
W1 grid without M5 to M9 straps and stacks       9:28        1,183
W1 M5 straps at 10.8 um (half the stacks)        9:19        1,195
W1 M1-M2 rail cuts at a 0.288 um pitch           10:40       1,313
W1 the platform's 0.25 on every layer            12:23       1,750
W1 M2 0.65, M3 0.5                               8:46        1,241
W0 as built                                      10:29       1,672
W0 clock nets without the builder's rule         4:41        1,548
W2 as built                                      17:26       2,219
W2 without its 1,492 hold buffers                16:40       2,243
W2 clock nets without the builder's rule         5:45        1,885
W2 without the rule, M2 0.65, M3 0.5             4:45        1,749
===============================================  ==========  ==========

Routed to the end at 3 threads, W2 took more than 84 CPU minutes and still
had 8 markers when it was stopped, and 23:44 CPU minutes (8:46 wall, peak
2.7 GB) to no marker without the rule on the clock nets.

Cause
-----

The tree builder puts a double-spacing rule on 468 clock nets, most of them
the top nets of the gated subtrees, whose buffers stand in a few clusters.
A router tile (3.99 um square) there took 30 to 126 s against 2 to 5 s
elsewhere, and the slowest 10% of W2's tiles took 61% of its time. The worst
tile lies under ``u_ibuf_simd3_odd``, where R08's last violations stood.
Without the rule every tile of W0 and W2 took 1 to 9 s. Spread over the
die's histogram of such nets, the first pass would lose 50 to 70% of its
time. The M2 markers are ordinary pin-access line ends, 0.5 to 0.6 per um2
everywhere, and they follow the global router's load on M2. The grid, the
hold buffers, the macro pins and pin access (379 unique instances, 2% of the
run) were each ruled out.

Memory is held per router tile, not per thread. The router works the 2,560
tiles of a pass in four batches and keeps each tile's checker until its
batch ends, about 37 MB a tile in W1, so about 640 x 37 MB plus 3.2 GB of
base, close to R08's 30 GB. An extra thread adds about 0.24 GB. About 40% of
a tile's share comes from the 3.03 million V1 cuts that join the M1 and M2
rails, and at an 8 times wider cut pitch the share fell to 21.5 MB with the
same routing, which would save about 10 GB on the die.

What followed
-------------

The tree is built with ``-apply_ndr none`` and global routing derates M2 by
0.65 and M3 by 0.5 from the commit of this record on. Neither was in R11,
which was already routing. The sparser rail cuts need a DRC and drop check
first and are not taken. Clock slew and timing without the rule are judged
at global route in R13.
