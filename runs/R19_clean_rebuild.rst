.. ==========================================================================
.. R19_clean_rebuild.rst : both levels rebuilt by one make signoff
.. ==========================================================================

==================================================
R19 Both Levels from One ``make signoff``
==================================================

R15 and R18 were built in stages, so the release had not been rebuilt by
one ``make signoff`` from a clean checkout. R19 is that rebuild: a fresh
clone of commit c5718ae, with an empty ``build/``, ran ``make signoff``
once, from synthesis to both sign-off runs and the own checks, with the
make defaults (8 threads, 10 in detailed routing, 2 in the outline change's
outline and global-route stages, 4 in its ECO).

What changed before the run
---------------------------

- Commit 84f2f2f pins the outline change's outline and global-route stages
  to 2 threads (``REDUCED_PLACE_CORES``), the count R18 ran them at; the
  stages repeat exactly only at a fixed count, and the default had been 4.
- Commit c5718ae makes ``signoff-reduced`` run the own checks that apply to
  the reduced outline (scan shift, SLVT share, clocks, shift-mode
  exceptions) on its final database; R18 had run them by hand.

Neither touches a stage script of either level.

The commit that records this run, ddba17f, is the release, tagged
``v1.0``; the tag first named commit c3356e5, whose stage scripts gave
the same databases but had not been rebuilt in one piece.

Result
------

``make signoff`` ended with exit status 0 after 4 h 53 min 47 s of wall
clock (peak resident memory of one process 18.5 GB), with these lines of
the tool and the own checks::

    SIGNOFF PASS sequencer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    own checks: 0 failed
    SIGNOFF OPEN sequencer_reduced (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
    PINS PASS: 1077 kept pins unchanged, 776 south pins up 12.672 um with order, layer and pitch kept (east 454, notch 376, south 776, west 247)
    own checks, sequencer_reduced: 0 failed

The base's own checks are the floorplan (8 targets), four-state reset (22
control outputs known), scan shift (8 chains of 256 bits), SLVT share
(0.6%), clocks at the slow and fast corners and the shift-mode exceptions
(40 D pins); the reduced outline's are scan shift, SLVT share (0.7%),
clocks and the shift-mode exceptions. ``goals`` is open on the die goal
alone, which misstates the specification (``signoff/pending``). Both
``--record`` runs left ``runs/signoff.csv`` as it was: every figure equals
R15's (base) and R18's (reduced), so README figures of R15 and R18 are
R19's as well. A second full run of the base on the same checkout, with
the locked files reachable (see below), ended::

    SIGNOFF PASS sequencer: 30 passed; not applicable: frozen, antenna, rebuilt, levels


Stage by stage against R15 and R18
----------------------------------

Every database that the base flow wrote is byte for byte the one that R15's
scripts wrote (``cmp`` against the build of R15's scripts): the floorplan,
placement, tree, global route before repair, detailed route, the ECO's
placed and global-routed databases, ``5_route.odb`` and ``6_final.odb``.
The synthesized netlist differs only in its ``src`` attributes, which name
the checkout's path; the SPEF files only in their ``*DATE`` line (the body
of the ECO's input SPEF compared equal). The saved global route
``5_1_grt.odb`` of the R15 build differs from the rebuild's, while the
unrepaired one before it and the detailed route after it are the same.

The ECO's route stopped on DRT-1231 at the same two SE pins as R15's
second ECO round, in sessions 1 and 2, and session 3 routed clean, as in
R15.

The outline change's databases differ from R18's as files (the stage
writes its own bookkeeping), so they were compared as DEF written from
each: after global route, after the first detailed route and the final
database, each DEF is line for line R18's. The route of the outline change
stopped on DRT-1231 at an SI pin (``u_scalar_memory.g_simd[1].g_entry[0].data[63]``)
and then at an SE pin (``u_wave_state.g_simd[3].g_slot[0].u_wave_slot.exec_mask[17]``),
and routed clean in its third session, as in R18. Its ECO read the same
figures as R18's second ECO::

    Reduced ECO routed: setup -33.1 ps (TNS -170.4 ps, 27 endpoints under 0), hold -5.1 ps (4 under 0)
    Reduced ECO repaired: setup 12.4 ps (TNS 0.0 ps, 0 endpoints under 0), hold 6.0 ps (0 under 0)
    Reduced ECO: 82 cells new, resized or moved (77 new), 164 nets to route again

and its route of those 164 nets was clean in one session.

Times and memory
----------------

=========================================  ====================================
Step                                       R19 (wall clock, peak memory)
=========================================  ====================================
Base, synthesis to ``6_final.gds``         1 h 22 min (13:47 to 15:09)
Base, detailed route                       21 min 26 s at 10 threads, 17.1 GB
Base, ECO route sessions                   3 (DRT-1231 twice), 6 to 12 min each,
                                           peak 16.2 GB
Base, sign-off run and own checks          34 min (15:09 to 15:43), ``-j 8``
Reduced, outline and global route          4 min 49 s at 2 threads
Reduced, detailed route                    3 sessions (DRT-1231 twice): 32, 25
                                           and 46 min at 10 threads, peak 18.1 GB;
                                           the third beside the second base run
Reduced, extraction and ECO                8 min 24 s
Reduced, ECO route                         8 min 14 s at 10 threads, 16.5 GB
Reduced, final stage                       5 min
Reduced, sign-off run, pins, own checks    44 min (17:57 to 18:41), ``-j 4``
=========================================  ====================================

The lock check
--------------

The clone lay outside the project's usual place, where ``signoff`` found
no locked files to compare with, so the base's run judged ``lock`` not
applicable (``SIGNOFF PASS sequencer: 28 passed``, against 29 with
``lock`` in R15). With the locked files made reachable beside the clone,
``signoff run signoff/sequencer.toml --only lock`` passed (2 of 2 items)
on the same checkout, and the reduced level's run, which started after
that, compared the lock in full.
