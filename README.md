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

![Routed layout of R14](runs/route.png)

The picture shows run R14 after detailed routing and its ECO: the eight
instruction-buffer macros along the north edge, the four SGPR banks at the
south centre, the hatched notch, logic cells (blue), clock buffers and
clock gates (orange) and hold buffers (green); filler is left out.

**Status: not signed off.** RTL is frozen. Run R14 built the block from the
floorplan with the flow of commit dcefe6e (its ECO stage as of commit
f0177da), routed it clean in 31 minutes, and its full `signoff run` passed
every check but one real miss: hold at the two lockup latches at the head
of chains 5 and 6, -64.0 ps at the slow corner and about as much at the
others, in both modes (runs/R14). Setup, clocks, signal slew, crossings,
power, drop, DRC and LVS pass. Three further checks of that run failed
only because `signoff/pending` still listed rows from R13 that R14 had
closed, and `record` because R13's figures were the recorded ones. With the
list brought to R14, `signoff run --only
slack,clocks,constrained,crossings,faults,record --record` on the same
database judged slack open and the others passed (runs/R14). No base
closure is tagged.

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
figures are those of the full `signoff run` on R14's final database (flow
of commit dcefe6e, ECO of f0177da).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz, setup WNS >= 0 after routing | +1.1 ps at SS (scan_in[6] into its head latch; the worst register-to-register path is better), +23.7 ps at TT, +37.0 ps at FF | R14 |
| Hold, functional mode | >= 0 at every corner | -64.0 ps (SS), -61.4 ps (TT), -58.5 ps (FF), only at the two head latches; every other endpoint met | R14 |
| Hold, shift mode | >= 0 at every corner | -63.9, -61.0 and -59.4 ps, the same two latches; every other endpoint met | R14 |
| Ring node in shift mode | on the core's mean arrival | -1.3 ps after the tree, no delay buffer (R08: about +550 ps, 20 buffers) | R14 |
| Clock-pin slew | at most 60 ps at TT | 47.0 ps worst, no pin over (R08: 117.4 ps on 17) | R14 |
| Port registers, `core_clk` | within 62.5 ps of the mean | 42.0 ps at SS, 42.0 ps at TT, 43.1 ps at FF | R14 |
| Clock skew, `core_clk` | 100 ps (specification) | 83.5 ps at SS; insertion 389 ps mean | R14 |
| Ring clock | 100 MHz, asynchronous | 136 sinks, port registers within 2.4 ps | R14 |
| Signal slew, capacitance | 320 ps, Liberty limits | worst 301.1 ps at SS, 18.9 fF of 23.04; no pin over | R14 |
| Scan shift | 100 MHz, 8 chains within 1% | 8 chains of 1,951 to 1,952 flops, 4 lockup latches; shift simulation passes on the final netlist | R14 |
| Uncertainty | 38 ps setup, 8 ps hold | in both SDCs | R03 |
| Size | about 50,000 cells | 66,449 cells after synthesis; 76,413 placed, about 4,700 of them hold buffers | R14 |
| Starting utilization of the L | 42% | 41.2% at the floorplan, 46.0% at the end | R14 |
| Die area | at most 40,145 um2 | 40,144.9 um2 (the 253.44 x 158.4 um box) | R14 |
| Signal layers, pin layers | M1 to M7, pins M4 to M6 | routing on M2 to M7, pins on M4 to M6 | R14 |
| Global route | no overflow | 0 overflow, 40.1% usage | R14 |
| Detailed route | no violation | 0 after 5 passes in 30 min 44 s at 10 threads, 16.9 GB (R08: 3 h 45 min, 38.1 GB); DRC and LVS pass | R14 |
| SLVT share | at most 25% of cells | 0.7% | R14 |
| Static IR drop | at most 2.5% per rail | 1.32% on VDD (9.26 mV), 1.24% on VSS | R14 |
| Power | (for the grid) | 30.82 mW on the workload at 1.25 ns, at TT, 10.28 mW of it in the macros | R14 |
| Issue rate, workload run | 1.0 of each of the five types | 1.000 for VALU, SALU, VMEM, LDS and export | R14 (bench) |
| Coverage | 90% of lines and branches | 100% of 842 lines and 317 branches | R14 (coverage) |

### Own checks on R14

The project's own checks ran on R14's final database.

| Check | Input | Result |
|---|---|---|
| Floorplan and scan targets (`check-floorplan`) | final database | fail: the ECO stage left the 12 macros PLACED instead of fixed (mended in the stage since); the other 7 targets pass |
| Four-state reset (`check-reset-x`) | synthesized netlist | pass, 22 control outputs known |
| Scan shift (`check-scan`) | final netlist | pass, 8 chains, 256 bits each |
| SLVT share (`check-vt`) | final database | pass, 0.7% |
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
floorplan check, and ends with a line `N passed, N failed`. On a fresh clone
with an empty HOME it took about 30 minutes at 3 flow threads.

`make signoff` builds the final database from a clean checkout, runs the
whole `signoff run` on it and then the project's own checks
(`check-floorplan`, `check-reset-x`, `check-scan`, `check-vt`,
`check-clocks`, `check-shift-exceptions`). It takes about two hours and is
not part of CI. `make handoff` writes the hand-off views of the final
database into `build/handoff/`: GDS, LEF abstract with the L outline,
Liberty timing models for the slow, typical and fast corners (one session
each), netlist, SPEF per corner and SDC per mode.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt` (global
route), `route` (detailed route and fill, at `ROUTE_CORES` threads), `eco`
(slew, setup and hold repair on the extracted routed database, with only
the changed cells legalized and their nets routed again; it keeps the
routing when repair changes nothing) and `final` (each stage reruns when
the content of its inputs changes), `macro-liberty`, `picture` and `early`.
`build/` holds every result and is not committed. The outline change has
its own rules: `make -f mk/reduced.mk reduced` builds `sequencer_reduced`
from the base's final database into `build/reduced/`, and `check-pins`
compares its pins with the base's.

Each own check has a fault entry in `signoff/own_checks.toml` that plants a
bad input and expects the check to fail with its message.

## Open

The list below gives what is not done, and the weaknesses found so far.
`signoff/pending` holds the open sign-off items with their figures.

- Hold at the head lockup latches of chains 5 and 6 misses by 64 ps in
  both modes (R14), the one real miss of R14's sign-off run. The latches
  hang on late `core_clk` leaves while `scan_in` is timed from the mean
  arrival with no minimum delay, and hold repair leaves them because their
  setup check at the opening edge leaves less than 100 ps for a buffer.
  R13, with the latches on the ring node's clock, met this hold but
  failed `constrained`. Since commit 2c3764b the stitch starts such a
  chain on one core register and takes the ring node's run between two
  lockup latches; a placed trial passes the scan shift check and the
  early sign-off run, but it has not been routed or signed off.
- The ECO stage left the 12 macros PLACED instead of fixed on R14's final
  database, which the floorplan check caught; it now restores only the
  cells that it locked itself. Not yet run again.
- After the tree, slow clock pins only get larger drivers and leaf copies.
  With the repeaters of R13 the pins met slew but the port registers of
  their branches lay 74.8 ps from the mean; without them (R14) every pin
  meets 60 ps at the typical corner after extraction, although global
  route estimates 378 pins over 55 ps at the slow corner. The estimates
  before routing are much more pessimistic than extraction.
- The timing ECO's detailed route stopped on DRT-1231 (a pin without an
  access point) on two unchanged scan flops in R13's ECO, as in R09. No
  new cell stood within 0.6 um of either. The likely cause, not proven, is
  that the router's pin-access classes change when new cells appear and a
  class's access points, found on another member, are blocked at these by
  the kept wires of their neighbours. The stage now takes the wires of
  every such cell's nets away and routes again, at most three times. In
  R13 the second try routed the whole die again and stalled at 398
  markers; R14's ECO routed clean at the first try.
- The hand-off views (`make -f mk/handoff.mk handoff`) were last written
  from R08's final database; they have not been written from R14's.
- The outline change (`sequencer_reduced`) reached global route on R08's
  database (no overflow, +14.5 ps setup, -31.6 ps hold on estimates); it is
  not routed. Its abstract needs the reduced die's origin, which
  `handoff_lef.tcl` does not yet handle, and its rules are not yet part of
  `make signoff`. Review rows DR4 and DR10 wait for it.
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
