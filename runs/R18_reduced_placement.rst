.. ==========================================================================
.. R18_reduced_placement.rst : the outline change placed again
.. ==========================================================================

==================================================
R18 The Outline Change Placed Again
==================================================

R17 left the reduced outline at setup -120.9 ps and 147 slew misses, on
nets of the strip's cells that the legalizer had packed into the rows below
the SGPR banks. R18 tried placements of the outline change on R15's final
database (the base closure) through global route, judged them, and built
the reduced outline from the one chosen.

How the trials were judged
--------------------------

Placement estimates do not judge a placement of the outline change: R17's
read +22.3 ps on them and -185.4 ps after its detailed route. The global
route of ``reduce_grt.tcl`` routes only the nets that lost their wires, and
the router's estimate then leaves every kept net with no wire at all, so it
does not judge one either. Each trial's database after ``reduce_grt.tcl``
was therefore timed on a global route of every net from scratch, with the
base flow's derating of M2 and M3 (``make -f mk/reduced.mk judge-grt``,
``flow/scripts/grt_judge.tcl``; analysis only, nothing written back). On
R15's final database, which signs off at +7.8 ps, the same analysis reads
setup -5.3 ps on 2 endpoints and hold -10.3 ps, and +46.0 ps on placement
estimates.

Trials
------

Every trial ran ``reduce_outline.tcl`` and ``reduce_grt.tcl`` of this run
at 2 to 4 threads on R15's final database. "Placed" is setup on placement
estimates before repair; "Judged" is the analysis above.

=====  ===========================================  ========  =======  ========  ===========================
Trial  Placement of the outline change              Nets      Placed   GRT use   Judged (setup, endpoints)
                                                    routed    (ps)               (ps)
=====  ===========================================  ========  =======  ========  ===========================
t0     the strip's cells up 47 rows, nearest free   6,086     +22.3    7.46%     stopped after 45 min
       site (R17's method)                                                       (the route did not end)
t1     the strip and a 20 um band placed again by   16,092    -114.2   14.42%    -259.4 (1,397)
       the global placer, target density 0.65
t2     as t1, rows below the banks held to 30%      16,092    -123.9   14.41%    -179.4 (415)
t3     as t1, target density 0.55                   16,092    -173.3   14.84%    -315.1 (662)
t4     as t2 at 0.55, registers outside the strip   15,618    -79.8    14.40%    -217.0 (657)
       kept in place
t5     SGPR banks up 8.64 um, the strip's cells as  8,609     +5.6     8.90%     -90.1 (67)
       t0
t6     SGPR banks up 17.28 um, the strip's cells    9,965     +4.1     11.60%    -104.0 (72)
       as t0
t7     SGPR banks up 8.64 um, the band below 45 um  24,505    +44.0    18.11%    -88.6 (58)
       pressed into the kept rows
=====  ===========================================  ========  =======  ========  ===========================

What the trials showed:

- The global placer, run on the band with every other cell fixed (t1 to
  t4), pulled the band's cells north against the fixed cells and left an
  empty band above the SIMD packet registers. It took the scalar ALU's
  registers away from their clock leaves, whose buffers it kept in place:
  t2's worst judged path starts at ``u_scalar_alu.a[4]`` with a clock pin
  slew of 82 ps and an arrival 88 ps later than its capture register.
  Keeping registers in place (t4) did not mend it. Its timing mode could
  not run at all, since the resizer timed the design on the base's stored
  guides, which the moved cells no longer matched (RSZ-0074).
- Moving the SGPR banks up (t5, t6) gave the rows below them room again,
  and the judged setup came to within about 90 ps of the base's. Twice the
  shift (t6) gave no more.
- Pressing the band into the kept rows (t7) keeps the base's arrangement:
  on placement estimates it reads +44.0 ps before repair against the base's
  +46.0 ps, and its judged figure is the best of the trials, at the cost of
  the most nets routed again.

The judged figures of t5 to t7 all lie 83 to 99 ps below the base's. Their
worst paths run from the scalar ALU's third stage to every wave slot's SCC
register, with a launch clock arrival 77 ps after the capture's, on clock
nets that the analysis routes again from scratch.

t5's detailed route (10 threads) was stopped in its tenth pass at 898
markers after about 40 minutes, to free the machine for t7's.

The build
---------

t7's settings became those of ``mk/reduced.mk`` (commit 1477507), and t7's
databases were taken on through detailed routing, the ECO and the finish
stage; the GPL variants were taken out of ``reduce_outline.tcl`` before
that, on a path that t7 had not used, and the outline and global-route
databases were kept. The run's folder became ``build/reduced``.

=====================================  =====================================================
Stage                                  Result
=====================================  =====================================================
Outline (``reduce_outline.tcl``)       4 macros up 8.64 um, 165 row heights cut again in
                                       697 segments, 1,240 cells in the banks' new places,
                                       20,953 cells pressed below 45 um, 22,193 cells
                                       moved in all (max 14.3 um in legalization),
                                       24,505 nets lose their wires
Repair and global route                setup +44.0 ps before and after repair on placement
                                       estimates, hold -8.9 ps to +5.0 ps; 236 cells new,
                                       resized or moved; 0 overflow, 18.11% usage
Detailed route of the open nets        sessions 1 and 2 stopped on DRT-1231 in their third
                                       pass (``u_scalar_memory.g_simd[1].g_entry[0].data[63]``
                                       SI, then ``...g_slot[0].u_wave_slot.exec_mask[17]``
                                       SE), 21 min each; session 3 clean after 14 passes,
                                       32 min 55 s, 3 h 52 min CPU, peak 17.9 GB
Routed extraction                      setup -33.1 ps (TNS -170.4 ps, 27 endpoints),
                                       hold -5.1 ps (4); 8 slew violations
=====================================  =====================================================

R17's routed extraction read -185.4 ps on 121 endpoints and 176 slew
violations, so the placement took about 150 ps of the loss away.

The ECO, twice
--------------

The first ECO (``reduce_eco.tcl`` of commit 1477507) repaired setup to
+10.1 ps on its reading with 9 resizes, one gate clone and three pin swaps,
added 65 hold buffers and 8 slew buffers, and routed 184 nets again (clean
after 5 passes). The final database then read setup -47.6 ps on 35
endpoints (hold +6.0 ps), worse than before the ECO. The worst path, from
``u_scalar_alu.stage3_op[1]`` to a wave slot's SCC register, met by
+16.1 ps in the base, and the cells on it had not moved. Two of its nets
had lost their wires in the ECO: the 72-sink net of ``load_slew23049``
(80 fF), because the gate clone put a sink on it, and the 24-sink net of
``place14650``, because a sink was swapped from LVT to SLVT. Routed again,
the first net cost 160.5 ps at ``place16061`` against 80.2 ps in the base.
The ECO's own reading after repair had also re-read the routed SPEF onto
nets that repair had changed, with STA-1651 warnings, so it reported
-12.8 ps where its repair had reached +10.1 ps.

The kit's Vt variants of a cell have the same pins (the LEF geometry of
the L, SL and R views is identical), so the ECO now keeps the wires of a
cell's nets through a Vt swap, and its setup repair neither clones gates
nor swaps pins. The second ECO, on the same routed database, resized 55
cells (50 of them Vt swaps) and added 65 hold buffers and 8 slew buffers,
read +12.4 ps after repair, and routed 164 nets again: clean after 4
passes, 7 min 35 s at 10 threads, peak 16.3 GB.

Final database
--------------

The finish stage wrote the final database and GDS. Timed with its
extraction (the project's STA session at the slow and fast corners):
setup +14.0 ps (``u_branch_unit.line[41]``), hold +6.0 ps, no slew
violation. The static drop of the finish stage's analysis is 1.99% on VDD
(12.5 mV) and 1.93% on VSS. The pin comparison passes::

    PINS PASS: 1077 kept pins unchanged, 776 south pins up 12.672 um with order, layer and pitch kept (east 454, notch 376, south 776, west 247)

Sign-off run
------------

``make -f mk/reduced.mk signoff-reduced NUM_CORES=12`` ran
``signoff run signoff/sequencer_reduced.toml --record`` on the final
database and then the pin comparison. Rows ``kept_pins``,
``sequencer_reduced:slack`` and ``sequencer_reduced:electrical`` were taken
out of ``signoff/pending`` before it. It ended::

    SIGNOFF OPEN sequencer_reduced (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
    PINS PASS: 1077 kept pins unchanged, 776 south pins up 12.672 um with order, layer and pitch kept (east 454, notch 376, south 776, west 247)

=========================  ==================  ==================
Figure                     R17                 R18
=========================  ==================  ==================
Setup, SS                  -120.9 ps           +14.0 ps
Setup, TT / FF             ---                 +195.2 / +281.9 ps
Hold, func SS / TT / FF    --- / --- / +2.9    +25.5 / +12.7 / +3.5 ps
Hold, shift SS / TT / FF   ---                 +14.6 / +8.1 / +2.7 ps
Slew over 320 ps (SS)      147 pins            none
Clock skew, port skew      ---                 92.0 ps, 52.1 ps
Clock-pin slew             ---                 53.1 ps
Static IR drop             ---                 1.35% (9.48 mV)
Power                      31.03 mW            30.85 mW
Placed cells               ---                 76,484 (313 added, 51 resized,
                                               21,741 moved)
Nets routed again          ---                 25,474
DRC, LVS                   pass                pass
=========================  ==================  ==================

The goal left open is the die goal: 36,933.3 um2 against the reduced
box's 36,933.304 um2, the specification's figure being the box's area
rounded down (``signoff/pending``). Every other check passes, frozen (logic,
pin order and pins, the SIMD pins excepted) and equiv among them.

The project's own checks on the same database, run by hand with the
targets of ``mk/checks.mk``: ``check-vt`` (SLVT 0.7%), ``check-scan`` (8
chains, 256 bits each, on the final netlist), ``check-clocks`` (both
corners), ``check-shift-exceptions`` (40 D pins) and ``check-reset-x`` (on
the frozen synthesized netlist) pass. ``check-floorplan`` holds the base
floorplan and was not run.

Hand-off views were written with ``make -f mk/reduced.mk handoff-reduced``
and the pin table of ``doc/integration_pins.rst`` with ``pin-table``.

How R18 was run
---------------

R18's scripts are those of commit c3356e5, which was tagged ``v1.0`` until
R19 rebuilt both levels from a clean checkout; the tag now names commit
ddba17f (runs/R19). The scripts of c3356e5 are those that
made R18's final database, and its records give R18's figures.

R18 was built in stages rather than by one ``make``: its outline and
global-route stages are t7's (2 threads), with a ``reduce_outline.tcl``
that still held the global placer's trials on a path t7 did not take; its
detailed route ran at 10 threads, and its ECO ran twice, the second time
with the ECO of the release, on the same routed database. The release's
scripts give the same stages at their defaults, but the stages repeat
exactly only at a fixed thread count, so a rebuild may differ in detail.
