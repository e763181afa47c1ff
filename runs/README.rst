.. ==========================================================================
.. README.rst : table of flow runs
.. ==========================================================================

===========
Flow Runs
===========

Each run that decided something has a record beside this table. Times are
at the slow corner (SS, 0.63 V, 100 C) unless stated, with ideal clocks
before the tree. Area is the standard-cell area after the scan swap; the 12
macros add 2,996 um2. Utilization is over the L-shaped core.

=====  =========  ===============  ========  =========  ==============  ==========  =====  ===========================
Run    Commit     Stage reached    WNS ps    TNS ps     Hold ps         Overflow    DRC    Area
=====  =========  ===============  ========  =========  ==============  ==========  =====  ===========================
R01    2f297f1    global place     -138.2    -5,821     not run         not run     ---    14,370 um2 (synthesis)
R02    83f3605    flat mapping     ---       ---        ---             ---         ---    52,350 to 69,004 cells
R03    f5d87ee    detailed place   -83.3     -1,895     -12.6 (FF)      0           ---    10,954 um2, 42.0%
R04    1887363    detailed place   +27.0     0          not run         not run     ---    10,935 um2, 41.5%
R05    f5d87ee    clock tree       +0.1      0          -131 (FF)       not run     ---    stopped in hold repair
R06    1887363    clock tree       ---       ---        -43.6 (macro)   not run     ---    study, repair stopped
R07    2fcd14c    global route     +0.9      0          >= +5.0         0           ---    81,485 cells
R08    352d96c    sign-off run     -14.4     -196       +1.2 / -481.5   0           0      76,966 cells, 12,079 um2
R09    3be00ed    ECO, routing     +12.6     0          +2.0 / -35.1    ---         ---    390 cells changed, stopped
R10    a584fdd    global route     +0.7      0          +4.6 / -535.5   0           ---    77,394 cells
R11    e2ec165    detailed route   +10.8     0          -6.6 (shift)    0           ---    75,788 cells, stopped
R12    ---        routing study    ---       ---        ---             ---         ---    windows of R10
R13    2524257    sign-off run     +6.6      0          -6.6 (FF)       0           0      76,298 cells, 12,588 um2
R14    dcefe6e    sign-off run     +1.1      0          -64.0 (SS)      0           0      76,413 cells, 12,515 um2
R15    6c89aed    sign-off run     +7.8      0          +1.5 (FF)       0           0      76,171 cells, 12,497 um2
R16    2e10cd1    reduced route    +9.0      0          -71.6 (FF)      0           ---    R14's database, stopped
R17    6c89aed    reduced ECO      -139.3    -2,347     +6.0 (FF)       0           ---    reduced outline on R15
R18    c3356e5    sign-off run     +14.0     0          +2.7 (FF)       0           0      76,484 cells, 12,524 um2
R19    c5718ae    sign-off run     +7.8      0          +1.5 (FF)       0           0      both levels, one make signoff
R20    665f440    sign-off run     +14.0     0          +2.7 (FF)       0           0      both levels signed off
R21    e1e57cb    reading          ---       ---        ---             ---         ---    R15's tree, no stage run
R22    e1e57cb    detailed route   +20.2     0          +5.1 (FF)       0           ---    72,862 cells, 12,190 um2, stopped
R23    a397390    sign-off run     +15.9     0          -25.3 (FF)      0           0      base FAIL, 11,866 um2, 29.16 mW
R24    abe459f    sign-off run     +16.3     0          +5.1            0           0      base, pending rows only, 11,878 um2
R25    3687e84    final, sign-off  +16.3     0          +4.8 (FF)       0           0      clean rebuild, no verdict yet
R26    d1b3eba    sign-off run     +16.3     0          +4.8 (FF)       0           0      base PASS, 11,878 um2, 29.16 mW
R27    e7f3ea2    sign-off run     +5.5      0          +2.4 (FF)       0           1      base FAIL (slew, DRC, goals), 30.22 mW
R28    daff1aa    sign-off run     +14.1     0          +6.1            0           0      base FAIL (one clock pin), 29.61 mW
R29    f5b4927    sign-off run     -4.8      -8.9       +6.0            0           0      base FAIL (slack, clocks, goals), 31.41 mW
R30    ee0ae56    ECO route        +10.6     0          +6.05           0           0      73,094 cells, 43.3% at the floorplan
=====  =========  ===============  ========  =========  ==============  ==========  =====  ===========================

R03's overflow is that of a global route of the placed database. R05 ran
on a copy of R03's placed database and was stopped (its record gives why).
R06 read the clock tree of R04's database before repair; its hold figure
is the worst macro input before repair. R07's timing is from repair at
global route, on estimated parasitics, with hold above its 5 ps margin at
both corners. R07's detailed routing was still running when that run's
record was written and ended with the session, so no DRC count exists for
it. R08 is the same RTL with the cells spread and the scan chains grouped
by clock gate, routed to no violation; its timing is from the full
``signoff run`` on the final database (extracted parasitics, slow corner
for setup), and its hold figure gives functional mode at FF and shift mode
at SS.

R09 is the ECO stage on R08's routed database; its detailed route
stopped twice on DRT-1231 and was stopped in its retry, so it has no final
database. Its figures are those of the legalized ECO database before
routing (kept nets from R08's SPEF, changed nets estimated), functional
setup at SS, hold at FF in functional mode and at SS in shift mode. Its
third run used the stage of commit 3be00ed without that commit's two last
changes (ports in the shift study, a second cell in ECO_REROUTE_CELLS);
the record says which run used what.

R10 is R08's flow with the new chain order, stopped at global route when
its record landed; its setup figure is the flow's after repair at global
route, and its hold figures are functional mode at FF and shift mode at SS
on parasitics estimated from the global route.

R11 is the flow with the tree, margins and stitch of commit e2ec165. Its
timing is the flow's after repair at global route, and its hold figure the
worst shift-mode hold with placement estimates (a head latch on the ring
node's clock); it was stopped in the second pass of detailed routing. R12
timed the detailed router on windows cut from R10 (runs/R12). R13 took
R11's placement through the tree, global route and detailed route of
commit 2524257 (clock gate copies, no clock routing rule), and its figures
are those of its full sign-off run before its ECO, whose route did not
converge. R14 is the whole flow of commit dcefe6e from the floorplan,
ECO included, with its sign-off run. R15 is the whole flow with the stitch
of commit 2c3764b and the ECO stage of commit 6c89aed, whose sign-off run
passed (the base closure); its commit column gives the ECO's commit. R16
is a trial of the outline change on R14's database, stopped in detailed
routing; its timing is on global-route estimates. R17 is the outline change
on R15's final database; its timing is the ECO's reading after its repair,
on the routed extraction with the changed nets estimated. R18 is the
outline change placed again (SGPR banks up, the south band pressed into
the kept rows) on R15's final database, after eight placement trials; its
figures are those of its full sign-off run (OPEN on the die goal alone),
and its commit column names the commit of its scripts.

R19 is one ``make signoff`` on a fresh clone of commit c5718ae, which
rebuilt both levels from synthesis; every database of the base is byte for
byte R15's and the reduced outline's routed design is R18's (runs/R19).
Its row gives the base's figures; the reduced level's are R18's.

R20 is the sign-off run of both levels on R19's databases with the
reduced outline's die goal corrected and the four-state reset check run on
the final netlists, made with the scripts of commit 665f440, tagged ``v1.0.1`` (release
1.0.1); its row gives the reduced level's figures, and the base's
are R19's (runs/R20).

R21 read R15's tree after the tree stage and in the final database
(tree report, stage counts, power split by class) before the recovery of
release 1.1; it ran no flow stage.

R22 is the first base run of the recovery flow, with the scripts of
commit e1e57cb, stopped in the second pass of detailed routing; its
figures are the flow's after repair at global route, on estimated
parasitics.

R23 is the flow of commit a397390 (each clock gate drives its registers
directly, the clock rule on 619 nets) through sign-off, which failed on
hold in shift at the ring node's inputs and on one slow net (runs/R23).
R24 is the ECO of commit abe459f on R23's routed database; its sign-off
run failed only on the pending rows, under which nothing failed any more,
and on the record against R20's figures (runs/R24). Its hold figure is
the worst of both modes and corners; which corner gave it was not noted
before the machine, and R24's build with it, was replaced.

R25 is one ``make signoff`` on a fresh clone of commit e78bf91 on the new
machine, taken on with the ECO of commit 3687e84 (the pin list before the
ECO route). It repeats R23 and R24 stage for stage at 2.6 times R23's
routing time, and its ECO routed clean in one session (runs/R25). Its
figures are those of the sign-off run's timing reports; the run had no
verdict when the session ended.

R26 is one ``make signoff ROUTE_CORES=14`` on a fresh clone of commit
d1b3eba on a replaced, faster machine. Its base repeats R25 and signed
off (runs/R26). The row gives the base's figures.

signoff.csv holds the main figures of the last ``signoff run --record`` of
each level (R26 for ``sequencer``; R20 for ``sequencer_reduced``, whose
figures are R18's), written
by the ``signoff`` command itself; later runs compare their
figures with it in the check ``record``.

R27 is the base outline on the RTL of commit 1880f5f (the refill repair),
built with ``make final`` on main from an empty ``build/``; its commit
column names the bench's commit. Its figures are those of its sign-off run on the
final database (runs/R27).

R28 is the base outline on the RTL of commit ce8952c (the four read
classes), from R27's ``build/``. Its figures are those of its sign-off run
on the final database (runs/R28).

R29 is the base outline on the RTL of commit f5b4927 (the read ranks),
from R28's ``build/``. Its setup figures are those of its sign-off run,
its hold the ECO's repaired figure (runs/R29).

R30 is the base outline on the RTL of commit ee0ae56 (the fill-bus line
load), from R29's ``build/``. Its timing figures are the ECO's repaired
figures on its own extraction, and its DRC count is that of the detailed
route before the ECO; the ECO route had not ended when the row was
written (runs/R30).
