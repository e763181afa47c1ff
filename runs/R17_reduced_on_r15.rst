.. ==========================================================================
.. R17_reduced_on_r15.rst : the outline change on R15's final database
.. ==========================================================================

===================================================
R17 The Outline Change on R15's Final Database
===================================================

R17 ran ``make -f mk/reduced.mk reduced`` (scripts of commit 6c89aed, 4
threads, 10 in detailed routing) on R15's final database, the base
closure. It was the first run of the outline change through detailed
routing and its ECO.

Stages
------

=====================================  =====================================================
Stage                                  Result
=====================================  =====================================================
Strip's cells placed again             setup -6.2 ps (5 endpoints), hold -31.2 ps (57), on
                                       kept wires' extraction and placement estimates
Repair and global route                0 overflow (M2 and M3 at 0.25); 219 hold buffers;
                                       setup +10.7 ps on estimates, hold -26.2 ps (56)
Detailed route of the open nets        session 1 stopped on DRT-1231 in its third pass
                                       (``u_scalar_memory.g_simd[2].g_entry[0].data[39]``
                                       SE pin, 5 min 32 s); session 2 clean after 14
                                       passes, 17 min 6 s, 2 h 4 min CPU, 17.1 GB
Routed extraction                      setup -185.4 ps (TNS -5,981.5 ps, 121 endpoints),
                                       hold -59.5 ps (37 endpoints)
ECO                                    setup -139.3 ps (TNS -2,346.5 ps, 47 endpoints),
                                       hold +6.0 ps; 320 cells new, resized or moved,
                                       603 nets to route again
=====================================  =====================================================

The setup loss
--------------

Between the repair before global route (+10.7 ps) and the routed
extraction (-185.4 ps) the reduced outline lost 196 ps. The worst routed
path runs from ``u_issue_arbiter.g_view[5].dispatch_onehot[0]`` to
``u_issue_arbiter.simd_data[267]`` and spends 252.6 ps in an OR5x1
(``_106778_``) that drives 37.3 fF at a slew of 472.6 ps, then 165.2 ps in
an OA21x2 behind a BUFx3 (``place15396``) driving 39.1 fF. The base met
this path. Two probes on the stage databases, run by hand:

- The nets are long and run along the new south edge. ``_106778_`` at
  (174.9, 40.8) um drives sinks at (151.3, 16.7), (140.9, 14.6) and
  (184.0, 18.1) um; ``place15396`` at (140.9, 14.6) um drives sinks at
  x = 89.0 and 33.0 um, y = 16.7 um. These are the SIMD packet registers
  and their logic, moved out of the strip into the 6.77 um channel below
  the SGPR banks (y = 12.672 to 19.44 um), where the routes must pass the
  banks. Placement estimates give the OR5x1's output net 12.0 fF of wire;
  the routed extraction gives 37.3 fF, three times as much.
- The repair before global route read the outline stage's SPEF after the
  placement estimates. A net that the SPEF lacks, such as every net of a
  moved cell (no wires yet), then had no wire at all: the OR5x1's output
  net read 12.0 fF estimated and 0.0 fF after the read. Timing every net on
  placement estimates instead (a trial of the same stage, not committed)
  gave +22.3 ps before repair, so the estimates themselves miss the detours.

So the loss most likely lies in the placement of the strip's cells:
the channel below the SGPR banks is too narrow for the nets that the
strip's cells bring into it. The next run should keep that channel for
routing (a placement blockage below the banks, so that those cells land
beside or above them) or move the banks up with the edge, judge it on the
routed extraction, and time the moved cells' nets on estimates in the
repair before global route.

The picture (``runs/reduced_route.png``, the reduced final database drawn
as the base's) shows the strip's cells packed below and between SGPR banks
1 to 3 along the new south edge, where the base had a free band.

Final database
--------------

The reduced ECO's route (603 nets) ended clean after 35 passes in one
session, and the finish stage wrote the final database and GDS. The pin
comparison on it passes::

    PINS PASS: 1077 kept pins unchanged, 776 south pins up 12.672 um with order, layer and pitch kept (east 454, notch 376, south 776, west 247)

Sign-off run
------------

``signoff run signoff/sequencer_reduced.toml --record`` on the reduced
final database ended::

    SIGNOFF FAIL sequencer_reduced (not signed off): 27 passed; failed: electrical; open: slack, goals; not applicable: antenna, rebuilt, levels, record

- slack: setup -120.9 ps at SS (five endpoints under 0 in its report);
  hold met, +2.9 ps at FF in both modes.
- electrical: 147 pins over the 320 ps slew limit at SS, 62 at TT and 43
  at FF, worst 513.7 ps at ``_107838_/A1``; no capacitance over. Its row
  was added to ``signoff/pending`` while the run was under way, so the run
  judged it failed rather than open.
- goals: the die goal of 36,933.3 um2 against the box's 36,933.304 um2, as
  listed in ``signoff/pending``.
- frozen passes (logic, pin order and pins against the base, the SIMD pins
  excepted), and so do crossings, clocks, constrained, power, ir, drc, lvs
  and faults.
