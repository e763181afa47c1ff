.. ==========================================================================
.. R14_clean_flow.rst : the whole flow of commit dcefe6e from the floorplan
.. ==========================================================================

========================================
R14 The Whole Flow of Commit dcefe6e
========================================

R14 ran ``make grt``, ``make route`` and ``make final`` from the floorplan
with the scripts of commit dcefe6e (the ECO stage with the retry of commit
f0177da), on R08's synthesis, at 8 threads and 10 in detailed routing. It
differs from R13 in two places: the head latches of chains 5 and 6 are on
``core_clk``, and after the tree slow clock pins only get a larger driver
or a copy of their leaf buffer, with no repeater.

Figures
-------

The table compares R14 with R13 stage by stage.

==========================================  ===================  ===================
Figure                                      R13                  R14
==========================================  ===================  ===================
Clock gates (copies)                        687 (459)            687 (459)
Ring node in shift, against core mean       -1.0 ps              -1.3 ps
Clock pins over 50 ps after the tree        114 (worst 127.3)    350 (worst 127.3)
Hold endpoints after the tree (8 ps)        2,308                1,970
Hold buffers after the tree                 5,110                4,145
Setup WNS after repair at global route      +20.6 ps             -16.7 ps
Clock pins over 55 ps, global-route stage   38 (worst 67.2)      378 (worst 162.1)
Cells after global route                    76,298               76,330
Detailed route                              23 min 34 s,         30 min 44 s,
                                            3 h 28 min CPU,      3 h 54 min CPU,
                                            16.6 GB, clean       16.9 GB, clean
Setup, hold on the routed extraction        +6.65 ps, -6.63 ps   -2.61 ps, -73.05 ps
After the ECO's repair                      +13.9 ps, +2.08 ps   +12.44 ps, -73.05 ps
==========================================  ===================  ===================

R14's detailed route shared the machine with R13's ECO route.

The head latch on ``core_clk``
------------------------------

On the global-routed database with placement estimates, the latch at the
head of chain 5 hangs on a late leaf of the register tree (259 ps at FF
against the reference register's 204.8 ps), while
``scan_in[5]`` is timed from the mean arrival with no minimum delay, so its
hold misses by 73 ps in functional mode. Hold repair leaves both head
latches, because the latch's setup check at its opening edge leaves the
path under the 100 ps of setup that a buffer may use::

    ECO: scan_lockup_5_0/D left, setup too tight for a buffer
    ECO: scan_lockup_6_2/D left, setup too tight for a buffer

A latch on the launching side only helps when that side is a register
that the latch's own clock times. For ``scan_in`` the next stitch should
start the chain on core registers and take the ring node's run between two
lockup latches.

The clock after the tree
------------------------

Without the repeaters, 350 pins stay over 50 ps after the tree and 378
over 55 ps at global route (R13: 114 and 38), and setup at global route
ends at -16.7 ps where R13 met its margin. The repeaters of R13 cost port
skew (74.8 ps) and the sizing alone of R14 costs slew; neither is the
tree the specification asks for.

Sign-off run
------------

The ECO's route ended clean (493 markers after its first pass, 0 after its
third), and the finish stage wrote the final database and GDS. The full
``signoff run`` on it ended::

    SIGNOFF FAIL sequencer (not signed off): 25 passed; failed: slack, clocks, constrained, faults, record

Of these, slack is the one real miss. Clocks, constrained and faults
passed every item and failed only on the pending rows left from R13, and
record compared R14's hold with R13's recorded figure. The table compares
the classes with R08 and R13.

==============  ==========================  ==========================  ==========================
Check           R08                         R13                         R14
==============  ==========================  ==========================  ==========================
setup (SS)      -14.4 ps                    +6.6 ps                     +1.1 ps
hold, func      +1.2 ps (FF)                -6.6 ps (FF), 22 endpoints  -64.0 ps (SS), 2 endpoints
hold, shift     -481.5 ps, 125 endpoints    -6.6 ps (FF)                -63.9 ps (SS), 2 endpoints
clock slew      117.4 ps on 17 pins (TT)    62.1 ps on 1 pin            47.0 ps, none over
port skew       within the window           74.8 ps (SS)                43.1 ps (FF), within
signal slew     169 pins over               none over                   none over
crossings       2 chains on the ring node   pass                        pass
constrained     pass                        scan_in[5], [6] hold cut    pass
drop, power     1.31%, 28.16 mW             1.33%, 31.05 mW             1.32%, 30.82 mW
==============  ==========================  ==========================  ==========================

The own checks pass on the final database but for the floorplan check,
which finds the 12 macros PLACED instead of fixed: the ECO stage set every
locked instance to PLACED after its legalization, macros included. The
stage now restores only the cells it locked itself.

After the pending rows were brought to R14's state, ``signoff run --only
slack,clocks,constrained,crossings,faults,record --record`` judged those
checks again on the same database and renewed the recorded figures::

    PASS  crossings    7 of 7 items passed, 64 s
    OPEN  slack        36 of 42 items passed, 202 s
    PASS  constrained  19 of 19 items passed, 877 s
    PASS  clocks       13 of 13 items passed, 877 s
    PASS  faults       6 of 6 items passed, 410 s
    SIGNOFF PARTIAL sequencer (not signed off): 4 passed; open: slack; not applicable: record

A stitch that starts such a chain on one core register and takes the ring
node's run between two lockup latches (commit 2c3764b)
was placed in a trial from R14's synthesis: 8 chains of 1,951 to 1,952
flops with 4 lockup latches, chain 5 starting on
``u_register_ring.u_ring_registers.scratch[18]`` with ``scan_lockup_5_0``
on ``core_clk`` after it; the scan shift check passes on its netlist, and
``signoff run --early`` on it passes, ``constrained`` included. It has not
been through the tree or routing.
