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

![Routed layout of R15](runs/route.png)

The picture shows run R15 after detailed routing and its ECO: the eight
instruction-buffer macros along the north edge, the four SGPR banks at the
south centre, the hatched notch, logic cells (blue), clock buffers and
clock gates (orange) and hold buffers (green); filler is left out.

**Status: the base outline `sequencer` is signed off; the reduced outline
is not.** RTL is frozen. Run R15 built the base outline from the floorplan
with the flow of commit 2c3764b (the same stage scripts as the commit
tagged below) and its ECO stage of commit 6c89aed, and the full
`signoff run signoff/sequencer.toml --record` on its final database ended
`SIGNOFF PASS sequencer: 29 passed` (runs/R15). The project's own checks
pass on the same database. The base closure is commit 564d4a0, tagged
`base-closure`. The reduced outline
`sequencer_reduced`, built as an ECO on that database, has not reached
sign-off; see Open.

## RTL Freeze

RTL is frozen at commit 2fcd14c. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit. The figures of
the frozen design are below.

| Item | Value | Source |
|---|---|---|
| `WAVE_SLOTS` | 8 | parameter of `rtl/sequencer.sv` |
| Cells after synthesis | 66,461 (12,638 um2) in the flow's synthesis; 52,350 in a flat mapping | R07, R02 |
| Outline box | 253.44 x 158.4 um (W = 1.6 H) | `flow/config.mk` |
| Notch | 88.704 x 63.36 um at the north-east corner, from (164.736, 95.04) | doc/spec.rst 9.2 |
| Die area (the L) | 34,524.6 um2 | |
| Core area (the L, 1.08 um margin) | 33,609 um2, 41.2% utilization at floorplan | R07 |

The planned size is about 50,000 cells. The accepted value of `WAVE_SLOTS`
nearest to it, 8, gives 52,350 cells in a flat mapping and 66,461 cells in
the flow's synthesis, where only the flow's ABC maps (with its speed
script), since `-noabc` takes Yosys's own ABC step out of the second
`synth` run, and no adder map is used (doc/spec.rst 9.1). The design is neither padded nor cut to meet the
estimate.

## Targets and Results

Each figure names the run that produced it (runs/README.rst) and the commit
of the flow it ran. Figures that involve the macros rest on their
typical-only placeholder model and are estimates. Unless marked, the
figures are those of the full `signoff run` on R15's final database (stage
scripts of commit 2c3764b, ECO stage of commit 6c89aed), which ended
`SIGNOFF PASS`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz, setup WNS >= 0 after routing | +7.8 ps at SS (`u_issue_arbiter.sel_win[37]` to a clock gate's enable), +211.1 ps at TT, +293.9 ps at FF | R15 |
| Hold, functional mode | >= 0 at every corner | +24.3 ps (SS), +12.4 ps (TT), +1.6 ps (FF) | R15 |
| Hold, shift mode | >= 0 at every corner | +14.5 ps (SS), +9.2 ps (TT), +1.5 ps (FF) | R15 |
| Ring node in shift mode | on the core's mean arrival | -0.3 ps after the tree, no delay buffer (R08: about +550 ps, 20 buffers) | R15 |
| Clock-pin slew | at most 60 ps at TT | 53.1 ps worst, no pin over (R08: 117.4 ps on 17) | R15 |
| Port registers, `core_clk` | within 62.5 ps of the mean | 49.6 ps at SS, 50.7 ps at TT, 52.2 ps at FF | R15 |
| Clock skew, `core_clk` | 100 ps (specification) | 94.1 ps at SS; insertion 373 ps mean | R15 |
| Ring clock | 100 MHz, asynchronous | port registers within 1.9 ps of the mean | R15 |
| Signal slew, capacitance | 320 ps, Liberty limits | worst 287.1 ps at SS, 18.1 fF of 23.04; no pin over | R15 |
| Scan shift | 100 MHz, 8 chains within 1% | 8 chains of 1,951 to 1,952 flops, 4 lockup latches; shift simulation passes on the final netlist | R15 |
| Uncertainty | 38 ps setup, 8 ps hold | in both SDCs | R03 |
| Size | about 50,000 cells | 66,449 cells after synthesis; 76,171 placed, about 4,400 of them hold buffers | R15 |
| Starting utilization of the L | 42% | 41.2% at the floorplan, 46.1% at the end | R15 |
| Die area | at most 40,145 um2 | 40,144.9 um2 (the 253.44 x 158.4 um box) | R15 |
| Signal layers, pin layers | M1 to M7, pins M4 to M6 | routing on M2 to M7, pins on M4 to M6 | R15 |
| Global route | no overflow | 0 overflow, 40.3% usage | R15 |
| Detailed route | no violation | 0 after 7 passes in 27 min 49 s at 10 threads, 16.7 GB (R08: 3 h 45 min, 38.1 GB); DRC and LVS pass | R15 |
| SLVT share | at most 25% of cells | 0.6% | R15 |
| Static IR drop | at most 2.5% per rail | 1.32% on VDD (9.26 mV), 1.23% on VSS | R15 |
| Power | (for the grid) | 30.80 mW on the workload at 1.25 ns, at TT, 10.28 mW of it in the macros | R15 |
| Issue rate, workload run | 1.0 of each of the five types | 1.000 for VALU, SALU, VMEM, LDS and export | R15 (bench) |
| Coverage | 90% of lines and branches | 100% of 842 lines and 317 branches | R15 (coverage) |

### Own checks on R15

The project's own checks ran on R15's final database (`make own-checks`).

| Check | Input | Result |
|---|---|---|
| Floorplan and scan targets (`check-floorplan`) | final database | pass, all 8 targets (macros fixed again) |
| Four-state reset (`check-reset-x`) | synthesized netlist | pass, 22 control outputs known |
| Scan shift (`check-scan`) | final netlist | pass, 8 chains, 256 bits each |
| SLVT share (`check-vt`) | final database | pass, 0.6% |
| Clocks (`check-clocks`) | final database and SPEF | pass at both corners |
| Shift-mode exceptions (`check-shift-exceptions`) | final database | pass, 40 D pins of scan flops whose SE scan_en drives |

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/lib/` wrappers for the clock gate, clock mux, synchronizers and macros |
| `model/` | reference model, and behavioural models of the two register-file macros on their LEF pins |
| `tb/` | self-checking testbench and partner models |
| `tests/` | four-state reset simulation, scan shift simulation, planted faults for the own checks |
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
project's own checks (`check-floorplan`, `check-reset-x`, `check-scan`,
`check-vt`, `check-clocks`, `check-shift-exceptions`), then the reduced
outline `sequencer_reduced` as an ECO on that database
(`make -f mk/reduced.mk reduced`), its `signoff run --record` and its pin
comparison with the base (`check-pins`). Each part runs and any failure
fails the target. It takes about four hours and is not part of CI; the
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
its own; where the router stops on a pin without an access point, DRT-1231,
a new session clears that pin's net and routes again, up to
`ECO_ROUTE_SESSIONS`) and `final` (each stage reruns when the content of
its inputs changes), `macro-liberty`, `picture` and `early`. `build/`
holds every result and is not committed. The outline change has its own
rules in `mk/reduced.mk`: `reduced` builds `sequencer_reduced` from the
base's final database into `build/reduced/`, `signoff-reduced` runs its
sign-off and `check-pins`, which compares its pins with the base's, and
`judge-grt` times a database on a global route of every net (analysis
only, runs/R18).

Each own check has a fault entry in `signoff/own_checks.toml` that plants a
bad input and expects the check to fail with its message.

## Open

The list below gives what is not done, and the weaknesses found so far.
`signoff/pending` holds the open sign-off items with their figures.

- The reduced outline `sequencer_reduced` is not signed off. Its run on
  R15's final database (runs/R17) routed the strip's cells again, but the
  timing after its detailed route read setup -185.4 ps on 121 endpoints
  and hold -59.5 ps, and its ECO left setup at -139.3 ps on 47 endpoints.
  Its sign-off run fails slack (setup -120.9 ps at SS; hold met) and
  electrical (147 pins over 320 ps at SS, worst 513.7 ps), both listed in
  `signoff/pending`; frozen (no new stitch, netlist equivalent) and the pin
  comparison pass.
  The likely cause, from two probes (runs/R17): the strip's cells, the SIMD
  packet registers and their logic among them, were placed again in the
  6.77 um channel below the SGPR banks, and their nets run along the new
  south edge past the banks; the worst path's OR5x1 drives 37.3 fF routed
  against 12.0 fF estimated. The repair before global route also read the
  outline stage's SPEF after the estimates, which left every moved cell's
  net with no wire at all. The next run should keep that channel for
  routing or move the banks up with the edge. Review rows DR4 and DR10, the
  pin comparison (`kept_pins` in `signoff/pending`), its sign-off run and
  release 1.0 wait for a reduced run that closes.
- The detailed router stops with DRT-1231 (a pin without an access point)
  on unchanged SDFHx1 flops in ECO routes: twice in each of R15's two ECO
  rounds (the same two SE pins), once in R16 and once in R17. Read in the
  router's source, the error comes when a routing window finds a pin through
  a wire inside the window while every access point of the pin lies outside
  it; SDFHx1's SE pin has an M2 shape 1 um long. A second detailed_route in
  one session routed the whole die again, so each route session now lists
  the pin and ends, and a new session clears that pin's net and routes
  again (up to 5). Each stop costs a session (4 to 15 minutes).
- The base ECO reads the routed extraction for the nets it keeps, and
  times the nets it creates with no wire at all (EST-0027); its margins
  (10 ps setup, 6 ps hold) cover what R15 lost after its route.
- After the tree, slow clock pins only get larger drivers and leaf copies.
  Global route estimates 341 pins over 55 ps at the slow corner in R15,
  while every pin meets 60 ps at the typical corner after extraction
  (worst 53.1 ps). The estimates before routing are much more pessimistic
  than extraction.
- The hand-off views of the base were written from R15's final database
  (`make handoff`), those of the reduced outline not yet.
- The specification's die goal for the reduced outline, 36,933.3 um2, is
  the box's area rounded down (36,933.304 um2), so the goal can fail by
  0.004 um2; it is kept as written and listed in `signoff/pending`.
- On the stitched netlist `scan_out` is unknown after reset in functional
  mode, because each chain ends on a data flop without reset. The
  four-state reset simulation passes on the synthesized netlist, where
  `scan_out` is tied low.
- The sustained workload reaches 1.000 on all five types at 8 slots with
  waves given programs that are mostly of one or two issue types each. The
  same block at 8 slots measured 0.956 on a uniform ten-instruction loop,
  because a taken branch costs its wave a slot and memory instructions wait
  for the VGPR latency after a VALU of the same wave.
- One mutant survives the bench (the bar of 26 of 30 and 14 of 20 is met):
  bit 0 of the class compare for scalar loads in the scalar ALU, stuck at
  0, which makes class 3 (VMEM) match as well. The arbiter decodes class 3
  to the VMEM issue type, so such a word never reaches the scalar ALU, and
  a monitor bound into the ALU saw none in about 44,000 SALU dispatches
  over the 12 runs. No port shows the change, and the mutant tool's proof
  did not end in its time, so it stands as a survivor without a sharper
  test.
