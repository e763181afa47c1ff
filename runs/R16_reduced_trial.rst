.. ==========================================================================
.. R16_reduced_trial.rst : the outline change on R14's final database
.. ==========================================================================

===================================================
R16 The Outline Change on R14's Final Database
===================================================

R16 ran ``make -f mk/reduced.mk reduced`` (commit 2e10cd1, 5 threads) on a
copy of R14's final database in which the 12 macros were set FIRM again,
since R14's ECO stage had left them PLACED and the power grid stops on an
unplaced macro (PDN-0235). It is a trial of the scripts on a database that
is not the base closure; it was stopped in detailed routing.

Global route
------------

With the base's derating of M2 (0.65) and M3 (0.5) on top of the kept wires
as blockages, the global route of the 6,522 nets without wires ended with
congestion::

    Total          2251730        246882           10.96%             9 /  3 / 144
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 122 congestion regions in the router's report, 121 lie between
x = 140 and 175 um and y = 10 and 30 um, below SGPR banks 2 and 3. The banks stand at y = 19.44 um,
so the strip narrows the channel between them and the south edge from
19.44 to 6.77 um, and the strip's cells moved up into it: the window
x = 135 to 175 um, y = 12.672 to 30 um holds 2,613 cells (347.8 um2 of
693.1) against 1,488 (203.6 um2) in the base. With the platform's 0.25 on
M2 and M3 (commit c995b0b) the same route had no overflow::

    Total          2657444        205248            7.72%             0 /  0 /  0

Detailed route
--------------

The route of the nets without wires (5 threads) stopped in its third pass
with DRT-1231 on ``u_scalar_alu.a\[52\]$_DFF_P_/SE``. The script's retry in
the same session then routed the whole die again (67,074 markers after its
first pass). That run shared the machine with R15's ECO route, whose
session was killed for want of memory (about 16 GB each); both were
stopped. Since then each detailed route runs alone, and a retry runs in a
new session (commit a0b8523, runs/R15).

Timing on the way
-----------------

On R14's database, placed timing after the strip's cells were placed again
was setup -0.1 ps and hold -73.0 ps (81 endpoints, the head latches of
R14 among them); after repair and global route, setup +9.0 ps and hold
-71.6 ps on estimates.
