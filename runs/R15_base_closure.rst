.. ==========================================================================
.. R15_base_closure.rst : the whole flow with the new stitch, to sign-off
.. ==========================================================================

==============================================
R15 The Whole Flow with the New Stitch
==============================================

R15 ran ``make grt``, ``make route`` and ``make final`` from the floorplan
with the scripts of commit 2c3764b (the stitch that starts a chain with ring
node registers on one core register and takes the ring node's run between
two lockup latches), on R08's synthesis, at 8 threads and 10 in detailed
routing. Its first ECO stage and sign-off run found two new misses, both
made by the ECO stage; the stage was mended (commits a0b8523 and 6c89aed)
and run again on the same routed database. Both rounds are recorded here.

Figures
-------

The table compares R15 with R14 stage by stage.

==========================================  ===================  ===================
Figure                                      R14                  R15
==========================================  ===================  ===================
Scan chains, lockup latches                 8, 4                 8, 4 (two per
                                                                 chain 5 and 6)
Clock gates (copies)                        687 (459)            686 (458)
Ring node in shift, against core mean       -1.3 ps              -0.3 ps
Clock pins over 50 ps after the tree        350 (worst 127.3)    344 (worst 100.8)
Hold endpoints after the tree (8 ps)        1,970                1,962
Hold buffers after the tree                 4,145                3,452
Setup WNS after repair at global route      -16.7 ps             +20.3 ps
Clock pins over 55 ps, global-route stage   378 (worst 162.1)    341 (worst 228.5)
Global route                                0 overflow           0 overflow, 40.3%
Detailed route                              30 min 44 s,         27 min 49 s,
                                            3 h 54 min CPU,      4 h 2 min CPU,
                                            16.9 GB, clean       16.7 GB, clean
                                                                 (27,307 markers
                                                                 after the first
                                                                 pass)
Setup, hold on the routed extraction        -2.61 ps, -73.05 ps  -14.03 ps, -3.23 ps
==========================================  ===================  ===================

The times of R15 are from the flow's logs (``5_2_route.log``: stage
33 min 18 s, peak 17.1 GB). R15's detailed route ran alone on the machine.

The lockup latches
------------------

On the global-routed database with estimated parasitics, hold into the four
lockup latches passes at both corners (script of the run's analysis,
estimates from global route)::

    LOCKUP scan_lockup_5_0 fast hold 25.5 ps   from u_register_ring.u_ring_registers.scratch[18]
    LOCKUP scan_lockup_5_1 fast hold 22.6 ps   from u_register_ring.u_ring_node.reply_data[8]
    LOCKUP scan_lockup_6_2 fast hold 27.0 ps   from u_wave_state.g_simd[2].g_slot[0]...hazard_countdown[1]
    LOCKUP scan_lockup_6_3 fast hold 17.7 ps   from u_register_ring.u_ring_node.ring_out_beat[40]

``scan_in[5]`` and ``scan_in[6]`` now reach a core register, whose hold
the flow repairs like any other port input.

First ECO round
---------------

The ECO stage read the routed extraction (setup -14.03 ps, hold -3.23 ps),
repaired to +11.09 ps and +2.03 ps, and routed 270 nets again. Its detailed
route stopped on DRT-1231 at the scan enable pin of an unchanged flop::

    [ERROR DRT-1231] Pin u_wave_state.g_simd\[2\].g_slot\[6\].u_wave_slot.odd_word\[29\]$_DFF_P_/SE does not have access point

The stage's retry in the same session took the wires of that flop's nets
away and called the router again, which then routed the whole die anew:
27,726 markers after its first pass, as for a route from nothing. That is
what R13's retry did before it stalled at 398 markers. The router keeps its
own copy of the design between calls, so a second call does not start from
the database. The stage was split (commit a0b8523): ``eco.tcl`` ends after
the incremental global route, and ``eco_route.tcl`` routes in a session of
its own. On DRT-1231 it lists the pin and ends, and make starts a new
session that clears the listed pins' nets first. The first round then
routed clean in its third session, after two SE pins of SDFHx1 flops had
been listed.

Where DRT-1231 comes from, as read in the router's source: a routing window
collects the pins that a kept wire touches inside the window, and raises
the error when every access point of such a pin lies outside the window.
SDFHx1's SE pin has an M2 shape 1 um long, so a window edge can cut it with
the kept wire on one side and the access points of this run on the other.
Every DRT-1231 whose pin was logged (R13, R15, and the reduced trial of
R16) was on an SDFHx1 pin, the SE pin in four of five; the router was not
changed and no cell was moved to avoid it.

The sign-off run on the first round's database ended::

    SIGNOFF FAIL sequencer (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, record

- electrical: five clock-gate enable pins of two wave slots over 320 ps at
  SS (worst 358.9 ps at ``u_wave_state.g_simd[0].g_slot[0].u_wave_slot.u_exec_gate.u_icg_copy_1/ENA``),
  behind ``wire24054``, an HB1xp67 that the ECO's slew repair had put on the
  enable net. The ECO never set the flow's don't-use list, which bars that
  cell.
- slack (open on the pending list): hold at FF -1.8 ps in ``func`` and
  -2.2 ps in ``shift``, on ``scache_ret_data[118]`` into
  ``u_scalar_memory.return_data_q[118]``; the ECO had read +2.03 ps.
  Setup +2.9 ps at SS.

Commit 6c89aed sets the don't-use list in the ECO, raises its hold margin
from 2 to 6 ps for the 3.8 ps lost, and clears only the listed pin's net in
a new route session, so that no clock leaf is routed again for it.

Second ECO round
----------------

The mended ECO stage ran again from the same routed database (``make
final``; scripts of commit 6c89aed). With the hold margin of 6 ps it read
392 endpoints under the margin, inserted 372 hold buffers and 14 slew
buffers, and routed 790 nets again::

    ECO routed: setup worst -14.03 ps, 13 endpoints under 10 ps; hold worst -3.23 ps, 392 endpoints under 6 ps
    ECO repaired: setup worst 11.09 ps, 0 endpoints under 10 ps; hold worst 6.01 ps, 0 endpoints under 6 ps

Its route stopped on DRT-1231 at the same two SE pins as the first round,
each in a session of its own, and the third session routed clean (1,257
markers after its first pass, none after its fifth; 6 to 7 minutes a
session at 10 threads, about 16.4 GB).

Sign-off run
------------

The whole ``signoff run signoff/sequencer.toml --record`` on the second
round's final database ended::

    SIGNOFF PASS sequencer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A first pass of that run judged slack FAIL only because
``signoff/pending`` still listed the head-latch row of R14, which slack now
passes; the row was removed and the run repeated in full. The table
compares the classes with R08 and R14.

==============  ==========================  ==========================  ==========================
Check           R08                         R14                         R15
==============  ==========================  ==========================  ==========================
setup (SS)      -14.4 ps                    +1.1 ps                     +7.8 ps
hold, func      +1.2 ps (FF)                -64.0 ps (SS), 2 endpoints  +1.6 ps (FF)
hold, shift     -481.5 ps, 125 endpoints    -63.9 ps (SS), 2 endpoints  +1.5 ps (FF)
clock slew      117.4 ps on 17 pins (TT)    47.0 ps, none over          53.1 ps, none over
port skew       within the window           43.1 ps (FF), within        52.2 ps (FF), within
clock skew      105 ps (SS)                 83.5 ps (SS)                94.1 ps (SS)
signal slew     169 pins over               none over (301.1 ps)        none over (287.1 ps)
crossings       2 chains on the ring node   pass                        pass
constrained     pass                        pass                        pass
drop, power     1.31%, 28.16 mW             1.32%, 30.82 mW             1.32%, 30.80 mW
cells           76,966                      76,413                      76,171
==============  ==========================  ==========================  ==========================

The project's own checks (``make own-checks``) pass on the same database:
floorplan (8 targets, macros fixed), four-state reset, scan shift (8 chains
of 256 bits), SLVT share (0.6%), clocks at both corners, and the
shift-mode exceptions (40 D pins).

Base closure
------------

The commit that added this record, 564d4a0, is tagged ``base-closure``. Its stage
scripts up to detailed routing are those of commit 2c3764b, with which R15
ran them (the stage hashes of the flow did not change), and its ECO and
final stages are those of commit 6c89aed, with which the second round ran.

Hand-off views
--------------

``make handoff`` wrote the base's views from R15's final database into
``build/handoff/``: the GDS, the LEF abstract (``SIZE 253.44 BY 158.4``,
14 layers cut to the L, the notch left free), the netlist, SPEF and a
Liberty model for each corner, and an SDC for each mode. Each Liberty
model was written in a session with one corner loaded, from the functional
SDC without its ``set_driving_cell``. The clock-to-output of
``simd0_valid`` at the smallest load shows each corner's own delay::

    sequencer_slow.lib     cell_rise 646.8 ps
    sequencer_typical.lib  cell_rise 487.4 ps
    sequencer_fast.lib     cell_rise 399.0 ps
