.. ==========================================================================
.. R09_routed_eco.rst : ECO on R08's routed database
.. ==========================================================================

=============================================
R09 ECO on the Routed Database of R08
=============================================

R08 left five sign-off checks open on its final database (runs/R08). R09
keeps R08's routed database (frozen RTL 2fcd14c, flow settings 352d96c) and
runs the ECO stage on it: extraction, the shift-mode study
``eco_shift.tcl`` and the edits and repairs of ``eco.tcl``, to be followed
by the final stage and a full ``signoff run --record``. The stage starts
from the router's database ``5_3_fillcell.odb`` each time, so R09 is
``make eco final`` on top of R08. Its first run used the stage of commit
de5ea88; its third run used commit 3be00ed's stage less that commit's
port counting in the study and its second cell in ``ECO_REROUTE_CELLS``,
which came from the third run itself.

What R08 left, and why
----------------------

Shift-mode hold (-481.5 ps, 125 endpoints)
    In shift mode ``test_mode`` selects ``core_clk`` for the ring node
    through the clock mux ``u_ring_clock_mux.u_clock_select``. The tree
    builder's latency balancer had put 20 delay buffers ahead of the mux's
    ``core_clk`` input (``delaybuf_25`` to ``delaybuf_44``), which put the
    ring node's registers at 0.90 ns at the slow corner against 0.35 ns for
    the core registers of the register ring that they exchange data with.
    Every path from those core registers into the ring node then missed
    hold. The worst was the acknowledge into its synchronizer's first stage.

Setup (-14.4 ps, 26 endpoints)
    Paths from the wave slots' head parity through the branch unit's
    window compare into ``u_branch_unit.line``, about 760 ps of logic. The
    flow's timer with the extracted SPEF read the same -14.38 ps as
    sign-off.

Slew (169 pins over 320 ps at SS)
    Long nets with light drivers, found by the flow's timer at the same
    pins as sign-off (worst ``_077477_/A1``, 367 ps).

Clock-pin slew (117.4 ps at TT on 17 pins, limit 60)
    Each wave slot's ``exec_clk`` leaf net carries one register,
    ``exec_nonzero``, placed far from the others; ``even_word[30]`` of
    SIMD 3 slot 7 likewise. At the slow corner 190 clock pins were over
    50 ps and 37 nets had a pin over 55 ps.

Port buffers and crossings
    scan_out[3], [5] and [6] were driven straight from a chain's last
    register, and chains 5 and 6 ended on ring node registers, so
    scan_out[5] and [6] changed with ``ring_clk`` in functional mode.

The edits
---------

``eco_shift.tcl`` reads the routed database with its SPEF in shift mode,
finds the 20 places up the delay chain where the mux input may go (nets
with at most two other loads), and predicts the hold slack of each of the
74 endpoints between the ring node and the core for each place at both
corners. The best place is the output of ``delaybuf_44`` (18 buffers
out), with a predicted worst of -30.2 ps: the core registers that the ring
node talks to span more than the clock-to-output time, so no single arrival
meets both directions. The 72 endpoints still under its 8 ps margin get
delay buffers, counted at 18 ps (slow) and 10 ps (fast) each: 112 buffers.

``eco.tcl`` then makes, in one session:

=========================================  ============================================
Edit                                       Count
=========================================  ============================================
Mux input moved, delay buffers removed     18
Shift-mode delay buffers                   112 on 72 endpoints
Chains turned round                        2 (5 and 6: 65 and 67 ring node registers first, then the lockup latch, clocked now from the ring node's tree, then the core registers)
Output port buffers (BUFx4)                2 (scan_out[3]; scan_out[4], whose buffer also drove other loads); scan_out[5] and [6] now end on a hold buffer that drives the port alone
Clock buffer copies                        37, one for each net with a sink over 55 ps (each exec_clk net's far register now has its own copy)
Slew repair                                69 nets: 62 buffers, 9 resized
Setup repair                               149 Vt swaps, 2 upsized
Hold repair                                16 buffers
=========================================  ============================================

Before repair the flow's timer read setup -13.60 ps and hold -8.33 ps at
the fast corner; after it, +13.68 ps and +2.01 ps, on the extracted
parasitics of the old nets and estimates for the new ones.

Routing
-------

The stage's detailed route reads the kept wires and routes the 907 changed
nets again from new guides; its first pass still visits the whole die.
Its first two runs stopped 20 minutes into the first pass with

::

    [ERROR DRT-1231] Pin u_scalar_memory.g_simd\[1\].g_entry\[0\].data\[93\]$_DFF_P_/SE does not have access point

on a register with no changed cell beside it (read on the legalized
database ``5_4_eco_placed.odb``). Rerouting the nets of every cell beside a
changed one (4,741 more nets) did not help and raised the first pass's
violation count from 3,998 to 13,376 at 60%. The stage now keeps new cells
a site clear of their neighbours, routes that register's nets again from
the start (``ECO_REROUTE_CELLS``), and on any further DRT-1231 reads the pin
from the router's log, routes its cell's nets again and retries.

Result: the Routing Did Not End
-------------------------------

Run 1 (commit de5ea88)
    The first pass stopped after 20 minutes (60%, 3,998 violations) with
    DRT-1231 on ``u_scalar_memory.g_simd[1].g_entry[0].data[93]``/SE.

Run 2 (the nets of every cell beside a changed one rerouted too)
    Stopped on the same pin, with 13,376 violations at 60%.

Run 3 (new cells padded, that register's nets rerouted from the start)
    First pass 47.9 minutes (6,691 violations, peak 39.9 GB), second 38.4
    minutes (1,698), third stopped at 90% with DRT-1231 on
    ``u_wave_state.g_simd[0].g_slot[5].u_wave_slot.exec_mask[35]``/SI. The
    stage's retry restarts the router from its first pass, so it could not
    end before this record landed, and was stopped.

The router's own lines at the third run's stop::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 90% with 1613 violations.
        elapsed time = 00:18:47, memory = 40658.91 (MB).
    [ERROR DRT-1231] Pin u_wave_state.g_simd\[0\].g_slot\[5\].u_wave_slot.exec_mask\[35\]$_DFF_P_/SI does not have access point

Its pin access step, run again for the retry, found every pin with access
points (``#stdCellPinNoAp = 0``): the pins that stop the router are old
pins whose kept wires reach them at a point the new pin-access run does not
offer. Neither was beside a changed cell.

No final database, sign-off run or own check comes from R09. The final
database, GDS and sign-off figures in the README stay those of R08.

Timing of the legalized ECO database
------------------------------------

The legalized database of the third run (``5_4_eco_placed.odb``, before
its routing) was timed in one session a mode, the kept nets from R08's
SPEF and the changed and new nets from placement estimates:

=====================================  =================  =================
Figure                                 Slow corner        Fast corner
=====================================  =================  =================
Setup, functional mode                 +12.6 ps           +294.7 ps
Hold, functional mode                  +12.9 ps           +2.0 ps
Hold, shift mode                       -35.1 ps           -20.4 ps
Clock pins over 55 ps (of 15,851)      41, worst 66.1 ps  ---
=====================================  =================  =================

The shift-mode misses are ring input ports into ``request_data``: the
study had counted only registers on either side of the ring node, and in
shift mode the ports are timed from the core's mean arrival. With the
ports counted (commit 3be00ed) the study predicts 34.6 ps for the place
that R09 used, which agrees with the 35.1 ps above, and chooses the next
net up (``delaynet_43``) with 87 endpoints to buffer; that version has not
run through routing.

The clock copies took each exec_clk net's far register off the net, but 41
clock pins are still over 55 ps at the slow corner on these estimates,
worst on ``exec_mask[22]`` of SIMD 2 slot 5 (66.1 ps, about 61 ps at the
typical corner by R08's ratio). Splitting only the far group leaves nets
whose sinks are all moderately far; the next version needs a split by
slew, or a larger driver, and a reading after routing.

What the next run needs
-----------------------

- A detailed route of the ECO that ends. Each DRT-1231 costs a whole new
  route of the die (about 1.5 hours for the first three passes at 8
  threads), because the router reads the kept wires and still visits the
  whole die from its first pass. The candidates are to fold the edits into
  the flow ahead of routing (the chain turn-round into ``scan.tcl``, the
  mux input and port buffers ahead of the tree) and route once, or to
  route the ECO with every wire removed and the guides kept.
- The shift-mode study with ports, and the clock-slew split by slew.
