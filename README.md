# Wave Sequencer and Scalar Unit

`sequencer` is the wavefront sequencer and scalar unit of one GPU compute
unit, implemented flat in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V,
100 C). It takes waves from the workgroup dispatcher, fetches their
instructions into eight instruction-buffer macros, issues up to five
instructions per cycle (vector ALU, scalar ALU, vector memory, LDS, export or
branch) to the four SIMDs and the memory units, and executes scalar
instructions on four SGPR bank macros. The outline is an L whose north-east
notch is left for the instruction and scalar caches that two compute units
share.

![Routed layout of the reduced outline, R18](runs/reduced_route.png)

The picture shows the reduced outline `sequencer_reduced` of run R18 after
detailed routing and its ECO: the eight instruction-buffer macros along the
north edge, the four SGPR banks at the south centre (8.64 um higher than in
the base), the hatched notch, logic cells (blue), clock buffers and clock
gates (orange) and hold buffers (green); filler is left out. The base
outline's picture is `runs/route.png`.

**Status.** The RTL changed after release 1.0.1: the refill of the
instruction-buffer word registers let a ready wave lose its slot
(doc/design_review.rst, DR44 to DR47), and commits 248db2b, 30fc6d6,
ce8952c, f5b4927, 3e27421, 4d79ec8, f5775e2 and ee0ae56 repair it. RTL is
frozen at commit ee0ae56. Run R29 built the base outline on commit f5b4927
and failed its sign-off on setup (-4.8 ps at SS), clock-pin slew (64.8 ps
at TT), the cell area and power goals (13,137 um2, 31.413 mW) and the
floorplan utilization (45.0% against 42% +- 2), the last three from the
selects that loaded every wave's word registers from the line write.
Commit 3e27421 loads the line write through one select on each SIMD's
fill bus instead, and on commit ee0ae56 the floorplan is at 43.3%
(runs/R30, layout picture of its routed database `runs/route_r30.png`). Run R30
builds the base outline on commit ee0ae56: detailed routing ended with no
violation, and its ECO repaired setup to +10.64 ps and hold to +6.05 ps
on its own extraction and was routing its 661 changed nets when this was
written; the ECO route, the final stage and the sign-off of R30 have no
result yet. Neither level is signed off on the current RTL. The table below still gives release
1.0.1's figures, on the RTL before the repair, and runs/R28 to R30 give
the later runs'.

Release 1.0.1 (commit 665f440, tag `v1.0.1`; a tag can be lost, so the
commit is named here) signed off both levels on the RTL before the repair
(runs/R19 and R20): `SIGNOFF PASS sequencer: 29 passed` and `SIGNOFF PASS
sequencer_reduced: 30 passed`, with the pin comparison and every own
check passing. Its base is the base closure R15 (commit 564d4a0, tag
`base-closure`). Release 1.0 (commit ddba17f, tag `v1.0`) signed off the
base alone. The work toward release 1.1 after it (a recovery of the clock
tree and hold repair for area, power and hold margin, runs/R21 to R26)
is the flow that R27 runs.

## Targets and Results

Each figure names its run (runs/README.rst). Figures that involve the
macros rest on their typical-only placeholder model and are estimates. The
figures are those of the full `signoff run` of each level in R19 (commit
c5718ae) and R20 (the same databases), whose databases are R15's (base)
and R18's (reduced), so each figure also stands for those runs.

| Target | Required | Base `sequencer`, R19 (= R15) | Reduced `sequencer_reduced`, R19 (= R18) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 passed (R20) | PASS, 30 passed (R20) |
| Core clock | 800 MHz, setup WNS >= 0 after routing | +7.8 ps at SS, +211.1 ps TT, +293.9 ps FF | +14.0 ps at SS (`u_branch_unit.line[41]`), +195.2 ps TT, +281.9 ps FF |
| Hold, functional mode | >= 0 at every corner | +24.3 (SS), +12.4 (TT), +1.6 ps (FF) | +25.5 (SS), +12.7 (TT), +3.5 ps (FF) |
| Hold, shift mode | >= 0 at every corner | +14.5 (SS), +9.2 (TT), +1.5 ps (FF) | +14.6 (SS), +8.1 (TT), +2.7 ps (FF) |
| Clock-pin slew | at most 60 ps at TT | 53.1 ps, no pin over | 53.1 ps, no pin over |
| Port registers, `core_clk` | within 62.5 ps of the mean | 52.2 ps | 52.1 ps |
| Clock skew, `core_clk` | 100 ps (release 1.0.1's own target; the specification's is 50 ps) | 94.1 ps at SS, insertion 373 ps | 92.0 ps at SS, insertion 372 ps |
| Signal slew, capacitance | 320 ps, Liberty limits | no pin over (worst 287.1 ps) | no pin over |
| Scan shift | 100 MHz, 8 chains within 1% | 8 chains of 1,951 to 1,952 flops; shift simulation passes | the base's chains, not stitched again; shift simulation passes on the final netlist |
| Size | about 50,000 cells | 66,449 after synthesis, 76,171 placed | 76,484 placed |
| Die area | base at most 40,145 um2; reduced at most 36,933.31 um2 | 40,144.9 um2 | 36,933.304 um2 (the 253.44 x 145.728 um box) |
| Utilization of the L | 42% at the start (base), about 48% (reduced) | 41.2% at the floorplan | 51.5% of the L core once the band is placed again (R18 outline stage) |
| Kept pins | kept edges unchanged, south pins up 12.672 um | --- | 1,077 kept, 776 south pins up 12.672 um (`check-pins`) |
| Signal layers, pin layers | M1 to M7, pins M4 to M6 | M2 to M7, pins M4 to M6 | M2 to M7, pins M4 to M6 |
| Detailed route | no violation | 0; 21 min 26 s at 10 threads, 17.1 GB; ECO route 3 sessions (DRT-1231 twice) | 0; 3 sessions (DRT-1231 twice), 32, 25 and 46 min at 10 threads, 18.1 GB; ECO route 8 min 14 s |
| SLVT share | at most 25% of cells | 0.6% | 0.7% |
| Static IR drop | at most 2.5% per rail | 1.32% (VDD), 1.23% (VSS) | 1.35% (9.48 mV), sign-off's worst rail |
| Power | (for the grid) | 30.80 mW at TT on the workload, 10.28 mW in the macros | 30.85 mW, 10.29 mW in the macros |
| Issue rate, workload | 1.0 of each of the five types | 1.000 for all five | 1.000 for all five |
| Coverage | 90% of lines and branches | 100% of 842 lines and 317 branches | 100% and 100% |

### Own checks

The project's own checks ran in R19's `make signoff` on each level's
final database (`own-checks`, `reduced-own-checks`), and again in R20 with
the four-state reset check on the final netlists added. `check-floorplan` holds the
base floorplan's targets and was not run on the reduced outline, whose
banks stand 8.64 um higher by design (doc/spec.rst, 9.6).

| Check | Input | Base, R20 | Reduced, R20 |
|---|---|---|---|
| Floorplan and scan targets (`check-floorplan`) | final database | pass, all 8 targets | not run |
| Four-state reset (`check-reset-x`) | synthesized netlist (frozen) | pass, 14 control outputs known | the same netlist |
| Four-state reset (`check-reset-x-final`) | final netlist, `scan_en` and `test_mode` at 0 | pass, 14 control outputs known | pass, 14 control outputs known |
| Scan shift (`check-scan`) | final netlist | pass, 8 chains, 256 bits each | pass, 8 chains, 256 bits each |
| SLVT share (`check-vt`) | final database | pass, 0.6% | pass, 0.7% |
| Clocks (`check-clocks`) | final database and SPEF | pass at both corners | pass at both corners |
| Shift-mode exceptions (`check-shift-exceptions`) | final database | pass, 40 D pins | pass, 40 D pins |
| Kept pins (`check-pins`) | base and reduced final databases | --- | pass, 1,077 kept and 776 south pins |

## RTL Freeze

RTL is frozen at commit ee0ae56 with `WAVE_SLOTS` = 8, the accepted value
nearest the planned 50,000 cells: 73,094 cells in the flow's synthesis
(R30, doc/spec.rst 9.1), against 80,513 at commit f5b4927, 70,775 at
commit ce8952c and 66,461 for the RTL before the refill repair. The
design is neither padded nor cut to meet the estimate.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/lib/` wrappers for the clock gate, clock mux, synchronizers and macros |
| `model/` | reference model, and behavioural models of the two register-file macros on their LEF pins |
| `tb/` | self-checking testbench and partner models |
| `tests/` | four-state reset and scan shift simulations; `tests/cases/` the project's own test inputs (pin tables of the kept-pin comparison, good and with one pin a track off; shift-exception cases); `tests/faults/` scripts that plant each own check's fault into a copy of a build database at run time, so they have no stored input |
| `flow/` | constraints by mode, ORFS settings and the project's Tcl hooks |
| `mk/` | make rules of the own checks and the hand-off views |
| `signoff/` | sign-off configuration, fault entries of the own checks, locked limits and the list of open items |
| `doc/` | specification, interface specification, integration notes, review record |
| `runs/` | table of runs, a record of each run that decided something, layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`$FLOW_HOME`, ASAP7 platform), Verilator, Icarus Verilog, KLayout with
its Python module (`$PYTHON_EXE`), GNU make and Python 3.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/sequencer.toml --only
lock,design,bench,coverage,mutants` beside the flow through global
placement, then `signoff run --early` on the placed database and the
floorplan check, then for the reduced outline `signoff run
signoff/sequencer_reduced.toml --only lock,design`, its `signoff run
--early` on the frozen (synthesized) netlist and the pin comparison on its
good and planted cases, and ends with a line `N passed, N failed`. On a fresh clone
with an empty HOME it took about 30 minutes at 3 flow threads.

`make signoff` builds every level from a clean checkout: the base
outline's final database, the whole `signoff run --record` on it and the
project's own checks (`check-floorplan`, `check-reset-x`, `check-reset-x-final`, `check-scan`,
`check-vt`, `check-clocks`, `check-shift-exceptions`), and after those
the reduced outline `sequencer_reduced` as an ECO on that database
(`make -f mk/reduced.mk reduced`), its `signoff run --record`, its pin
comparison with the base (`check-pins`) and the own checks that apply to it
(`check-reset-x-final`, `check-scan`, `check-vt`, `check-clocks`,
`check-shift-exceptions`). Each
part runs and any failure
fails the target. It takes about seven hours on this machine (R26) and is not part of CI; the
runs record their figures in `runs/signoff.csv`, which is committed after
the run (`SIGNOFF_RECORD=` leaves it alone). `make handoff` writes the
hand-off views of the base's final database into `build/handoff/`, and
`make -f mk/reduced.mk handoff-reduced` those of the reduced one into
`build/handoff/sequencer_reduced/`: GDS, LEF abstract with the L outline
(the reduced one with its origin at the die's lower-left corner, 0 and
12.672 um), Liberty timing models for the slow, typical and fast corners
(one session each, from an SDC without `set_driving_cell`), netlist, SPEF
per corner and SDC per mode.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt` (global
route), `route` (detailed route and fill, at `ROUTE_CORES` threads), `eco`
(slew, setup and hold repair on the extracted routed database, with only
the changed cells legalized and their nets routed again in a session of
its own; pins that a kept wire reaches across a gcell line from every
access point are listed first and their nets cleared, and where the router
still stops on a pin without an access point, DRT-1231, a new session
clears that pin's net and routes again, up to `ECO_ROUTE_SESSIONS`) and `final` (each stage reruns when the content of
its inputs changes), `macro-liberty`, `picture` and `early`. `build/`
holds every result and is not committed. The outline change has its own
rules in `mk/reduced.mk`: `reduced` builds `sequencer_reduced` from the
base's final database into `build/reduced/`, `signoff-reduced` runs its
sign-off and `check-pins`, which compares its pins with the base's, and
`judge-grt` times a database on a global route of every net (analysis
only, runs/R18).

`make tree-report TREE_ODB=... TREE_SPEF=...` reports a database's clock
arrival by class of sink, the sources of its skew, its clock gates and the
hold endpoints under 15 ps with the scan links by clock branch, one corner
a session; `make tree-count` counts cells and hold buffers by stage
database; `make power-split` splits a sign-off run's power table into
clock network, registers, logic, hold buffers and macros.

Each own check has a fault entry in `signoff/own_checks.toml` that plants a
bad input and expects the check to fail with its message.

## Open

The list below gives what is not done, and the weaknesses found so far.
`signoff/pending` holds the open sign-off items with their figures.

- The base and reduced outlines on the current RTL are not signed off:
  R30 has not finished its ECO route, so the base has no final database,
  sign-off or own-check run on this RTL, and the reduced outline has not
  been built on it. The final cell area and power of this RTL are not
  yet known; R30 places 12,280 um2 of cells against R29's 12,945, and
  R28's final area on commit ce8952c was 12,121.6 um2 against the goal of
  12,250, so the cell area goal may be missed. R29's misses on commit f5b4927 stay in `signoff/pending`
  until a run of the current RTL replaces them. Review rows DR43 to DR47
  stay open until both levels pass.
- Release 1.1 (the clock tree and hold recovery of R21 to R26) was
  signed off on the base in R26, on the RTL before the refill repair, and
  its reduced level had no verdict. Its figures are kept in runs/R26; R27
  runs the same flow on the repaired RTL.
- The reduced outline's ECO runs the base's slew split and `shift` hold
  passes from `flow/scripts/eco_passes.tcl`, with the changes of review
  row DR42 (DR43). The base's ECO keeps its own copy of those passes in
  `eco.tcl` and `eco_shift.tcl`, unchanged since R24, so that its stage
  hashes stay R25's; the two copies differ in DR42's points.
- Review rows DR32 to DR43 on the new tree and ECOs are open: a macro still
  lands 59 ps after its target and another 38 ps (T28e), the ring node
  lands 42 ps late in `shift` at SS against the specification's 0 to +8 ps, the
  sizing loop had not settled after five rounds, 52 clock pins end the
  tree stage over 50 ps (the worst, 113 ps, on the root net), and free
  and gated registers are balanced at SS only (8.5 ps apart at FF). The
  ECO's new shift-hold and slew passes log a pin they leave but do not
  stop the stage on it, and the slew pass reads its split nets with no
  wire, so only sign-off judges them (DR41, DR42).
- Up to T27a the tree stage measured its macro and ring hook-ups on a
  timer graph that did not hold pins connected after the tree was built
  (their slews read 0), and the hold repair after the tree ran on that
  graph too. Sign-off runs in sessions of their own, so its figures stand
  (runs/R23, DR38).
- Up to release 1.0.1 the rules of `mk/reduced.mk` went by file dates, so
  on a checkout laid anew beside an earlier `build/` they took every
  reduced stage as out of date, and R20 ran its sign-off and checks by
  their own commands (runs/R20). On main they go by the content of their
  inputs, as the base flow's do; in R25 the outline and global route
  stages kept their stamps across the restart of the reduced build.
- R19's clone lay outside the project's usual place, where `signoff`
  found no locked files to compare with, so the base's run in `make
  signoff` judged `lock` not applicable (28 passed). A second full run on
  the same checkout with the locked files reachable passed all 30 checks
  (runs/R19).
- The shift-mode SDC holds the `scan_en` port at 1. In OpenROAD's timer
  that constant meets the condition of the clock gates' two conditional
  CLK to GCLK arcs, which are fall arcs only, and the gates' unconditional
  arc is left out, so no rising clock reaches the 11,209 gated registers:
  on R15's final database 11,339 endpoints are unconstrained in shift mode
  at FF, against 688 with the constant on the scan flops' SE pins alone.
  The sign-off run's shift reports do time those registers (a rising GCLK
  in its FF hold paths, worst +1.5 ps, the figure of the second probe), so
  the sign-off figures stand, but an integrator who times the hand-off
  shift SDC in that timer would not see them.
- The reduced ECO's own reading after repair re-reads the routed SPEF onto
  nets that repair changed (STA-1651), so it is not a prediction: R18's
  first ECO read -12.8 ps where its repair had reached +10.1 ps.
- The detailed router stops with DRT-1231 (a pin without an access point)
  on SDFHx1 flops: twice in each of R15's two ECO rounds (the same two SE
  pins), once in R16 and R17, twice in R18's route of the reduced outline,
  and three times, one pin a session, in the ECO routes of R23 and R24.
  The router's source (FlexDR_init.cpp, read in the code index at a
  commit near the installed 26Q2 binary) raises it when a routing window
  takes a pin into a net through a kept wire end on the pin and none of
  the pin's access points lies in the window. The full route splits wires
  at its window edges, on gcell lines, and R25's routed database holds
  wire ends 3 to 9 nm across such a line from the pin's access point.
  `flow/scripts/pin_reach.tcl` recomputes the access points in a session
  of its own (about 18 minutes of pin access at 4 threads, 1.4 GB) and
  lists every pin whose kept wire end a gcell line can part from all of
  them. On R25's ECO database it lists 6 pins, among them the three that
  stopped R23's and R24's sessions, and predicts the pass of the first
  stop (pass 0 for `even_word[13]`, which R25's first session confirmed).
  The first route session of the ECO and of each reduced route now clears
  the listed nets, and the session loop stays for any pin the check
  misses. It looks at instance pins only, and takes the access points of
  its own session to be the router's (both found 428 unique instances).
  With the list, R25's ECO routed clean in one session, where R23's and
  R24's had taken four. On the reduced outline's global route database of
  R25 it lists one pin (`u_issue_arbiter.lds_data[7]` D). R26 listed the
  same 6 and 1 pins, and its base ECO routed clean in one session.
- The ECO route's first three passes cost about as much as a full route's
  (40 min of the ECO route's 50 min 18 s in R26 at 14 threads). The router
  turns its first three passes into incremental ones once the database
  holds routed nets, routes only the nets without wires there, visits
  every window of the die in passes 0 and 1 whatever its markers, and
  may not rip up a kept net before pass 3. The about 1,800 violations of
  passes 0 to 2 are therefore ones that only a kept net could mend, and
  pass 3 clears them (1,787 to 31). A study on the platform's small
  example design found such markers on kept wiring in a fresh session even
  on an untouched routed database. They were not counted on the
  sequencer's own routed database. The router's single-step mode could
  spend pass 1 on one edge row and save about passes 1 and 2, but it is a
  development aid, and nets without wires are routed in pass 0 alone, so
  the flow keeps the plain route (runs/R26).
- The base ECO reads the routed extraction for the nets it keeps, and
  times the nets it creates with no wire at all (EST-0027); its margins
  (10 ps setup, 6 ps hold) cover what R15 lost after its route.
- After the tree, slow clock pins only get larger drivers and leaf copies.
  Global route estimates 341 pins over 55 ps at the slow corner in R15,
  while every pin meets 60 ps at the typical corner after extraction
  (worst 53.1 ps). The estimates before routing are much more pessimistic
  than extraction.
- The hand-off views were written from R15's final database (`make
  handoff`) and from R18's (`make -f mk/reduced.mk handoff-reduced`).
- On the stitched netlist `scan_out` is unknown after reset in functional
  mode, because each chain ends on a data flop without reset. It carries
  chain data and is not a control output, so the four-state reset check
  lists it among the data outputs it does not judge; on the synthesized
  netlist it is tied low.
- The sustained workload reaches 1.000 on all five types at 8 and 12
  slots (commit 6c0284b's bench, and on commit ee0ae56). Its SIMDs 2 and 3 run seven copies of the
  loop VALU, S_SUB, VMEM, LDS, EXPORT, VALU, S_NOP, VMEM, LDS,
  S_CBRANCH_SCC0 beside one straight-line wave of the same instructions;
  SIMDs 0 and 1 run waves of one or two issue types. The same ten-instruction
  loop on all 32 waves (`+test=workload +waves=VcMLEVNMLB` repeated eight
  times) gives 1.000 on all five types on commits 248db2b and ee0ae56 and
  0.961 on the RTL before commit 248db2b.
- Reads of ranks 2 and 3 (interface 5.1) wait while their macro has reads
  of ranks 0 and 1, and the specification gives no bound for that wait.
  They serve heads after a launch, a line return or a branch out of the
  window, waves that skipped a slot and a taken branch whose dispatch read
  its target's macro. With the shared mix's seven loops held back until
  their first export completes (`+test=workload` with each `VcMLEVNMLB` of
  the shared mix written `^VcMLEVNMLB`), the rates on commit ee0ae56 are
  0.992 for VALU, VMEM and LDS and 0.991 for SALU and export, below the
  0.995 of commit ce8952c (and the 1.000 of commit f5b4927, whose waves
  loaded every line write). On an RTL copy without the readiness wait
  for the word after the head (interface 5.1) the same run gives 1.000
  for all five types, so every lost slot comes from that wait, which
  keeps the reads that a wave issuing in consecutive slots needs within
  the cycles between two dispatches. The one lost slot traced (on commit
  3e27421, SIMD 2) is the shared mix's straight-line wave: the line with
  the word after its head was written while a read landed on that macro,
  so the word was read later instead of loaded, and no other wave of the
  SIMD had a VALU head meanwhile.
- The mutant draw on commit ee0ae56 (`signoff run --only
  lock,design,bench,coverage,mutants`) catches 30 of the 31 mutants of
  its draw, the other judged equivalent, and 19 of the 21 of its control
  draw, one judged equivalent and one surviving: in `wave_slot.sv` the
  condition that sets SIMD 3 slot 2's flag for a branch dispatch that
  read the odd macro, stuck at 0. The flag only moves a taken branch's
  target word from rank 2 to rank 0 and 1 on that macro, which costs a
  wave a slot only when the odd macro's five cycles between two
  dispatches are full in that very slot. A search of about 1,500 loop and
  straight-line mixes on SIMD 3 outside the bench never made slot 2's
  branch read its fall-through word at its dispatch, and a count of the
  waves such a case needs comes to 11 for slot 2 at 8 slots, so no pass
  has been found that kills it; the flag stuck at 0 in all 32 waves also
  passes `ready_slots`. The same search found no case for three other
  rules of DR47 (the port wait, the not-taken head at rank 3 and the
  target words' rank 1), which no bench pass shows either. On commit
  ff39b87 the rank compare inverted in SIMD 2's odd scheduler survived, and
  the scalar ALU's SLOAD class compare with one bit stuck at 0 survived on
  earlier RTL; neither is in the current draw.
