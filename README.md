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

![Layout after global route](runs/grt.png)

The picture shows run R08 after global routing: the eight
instruction-buffer macros along the north edge, the four SGPR banks at the
south centre, the hatched notch, and the cells (blue) spread over the L,
with the SIMD packet registers along the south pins.

**Status: not signed off.** RTL is frozen. The block has run through clock
tree and global route with setup and hold met on estimated parasitics
(runs/R08). Detailed routing has not finished in any run: R08's router
needed 48 minutes for its first pass and about 45 for each of the next,
with 36,546, then 6,332, 5,432 and about 4,000 violations left, and was
still running when this landed. No full `signoff run` has completed on a
routed database, so every check that needs one stands open in
`signoff/pending`.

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
the flow's synthesis, which maps for speed with `-noabc` and no adder map
(doc/spec.rst 9.1). The design is neither padded nor cut to meet the
estimate.

## Targets and Results

Each figure names the run that produced it (runs/README.rst) and the commit
of the design it measured. Timing after the tree and at global route rests
on estimated parasitics, and every figure that involves the macros rests on
their typical-only placeholder model, so these are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 800 MHz, setup WNS >= 0 after routing | +0.94 ps after repair at global route (estimated parasitics); not extracted yet | R08 |
| Hold, every corner | >= 0 after routing | +5 ps margin after repair at global route (estimated) | R08 |
| Ring clock | 100 MHz, asynchronous | tree of 136 sinks, skew 1.5 ps | R08 |
| Scan shift | 100 MHz, 8 chains within 1% | 8 chains of 1,951 to 1,952 flops, 2 lockup latches; shift simulation passes on the netlist after global route | R08 |
| Clock tree, `core_clk` | port registers within 62.5 ps of the mean | 392 to 468 ps insertion at the slow corner (skew 75.8 ps), port registers -24.9 to +34.9 ps; fast corner skew 52.0 ps, port registers -13.8 to +17.6 ps (estimated parasitics) | R08 |
| Uncertainty | 38 ps setup, 8 ps hold | in both SDCs | R03 |
| Size | about 50,000 cells | see RTL Freeze; 76,966 cells after global route, 5,578 of them hold buffers | R08 |
| Starting utilization of the L | 42% | 41.2% at floorplan, 44.7% after global route | R08 |
| Signal layers, pin layers | M1 to M7, pins M4 to M6 | routing M2 to M7, pins M4 to M6 (floorplan check) | R08 |
| Global route | no overflow | 0 overflow, 38.3% usage | R08 |
| Detailed route | no violation | not finished: about 4,000 violations after 3 of up to 64 passes | R08 |
| SLVT share | at most 25% of cells | 417 of 76,157 standard cells (0.5%) after global route | R08 |
| Static IR drop | at most 2.5% per rail | not run (no routed database) | |
| Macro power for the grid | 10 mW (1.1 and 0.7 mW a macro) | 10.0 mW from the Liberty copies without power groups, in OpenSTA on the placed database | DR9 |
| Issue rate, workload run | 1.0 of each of the five types | 1.000 for VALU, SALU, VMEM, LDS and export | bench `test=workload`, 8a01b0f |
| Coverage | 90% of lines and branches | 100% of 842 lines and 317 branches | `signoff --only coverage`, 8a01b0f |
| Port budgets | 450 to 650 ps, ring 40% | in the SDC from the tree's mean arrival; `--early` passes | R03 |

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
`check-clocks`). It takes hours and is not part of CI. `make handoff` writes
the hand-off views of the final database into `build/handoff/`: GDS, LEF
abstract with the L outline, Liberty timing models for the slow, typical and
fast corners (one session each), netlist, SPEF per corner and SDC per mode.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt` (global
route), `route` (detailed route and fill), `eco` (timing ECO on the routed
database) and `final` (each stage reruns when the content of its inputs
changes), `macro-liberty`, `picture` and `early`. `build/` holds every result and is not committed.

Each own check has a fault entry in `signoff/own_checks.toml` that plants a
bad input and expects the check to fail with its message. All five were
seen to fail so, in `signoff run --only faults`.

## Open

The list below gives what is not done, and the weaknesses found so far.

- Detailed routing, GDS, the hand-off views on a routed database and a full
  sign-off run are not done. The checks of `signoff` that need a routed
  database stand open in `signoff/pending`. R08's router took 2.4 hours
  for its first three passes on 8 threads (36,546, 6,332 and 5,432
  violations) and was down to about 10 violations after its seventh when
  this landed (runs/R08). At the session's pace, synthesis to global route
  takes about 40 minutes and detailed routing about 3 hours, so a full pass
  with sign-off needs a session of its own from a clean build. Cell padding
  for pin access and fewer hold buffers are the next candidates to shorten
  the router's first passes; a padding trial reached global route only.
  The violations left after the fifth pass all lie in one spot below the
  instruction-buffer macro of SIMD 3, where the tree builder put the top
  buffers of many gated subtrees (268 clock buffers, 4.4 times their mean
  density), on nets with the clock rule's doubled spacing.
- The ECO stage (`make eco`) has run only its status report, on the database
  after global route; its repair path has not yet run on a routed database.
- The own checks ran on the databases after the tree and after global route
  of R08, and through their fault entries. The scan shift simulation passed
  on the netlist after global route; the four-state reset simulation has
  not run on a final netlist.
- Hold needs 5,578 buffers (R08), down from about 11,300 in R07 since each
  scan chain now crosses between clock-gate subtrees once a gate. Hold
  repair after the tree still reaches its bound of 7% buffers, because it
  repairs to 15 ps, and the gated registers are still clocked tens of ps
  before the free ones (52 ps of skew at the fast corner).
- The SIMD packet registers sit at the south pins, inside the strip that the
  outline change removes, so that change will move them. The reduced south
  edge (12.672 um up) is on the M4 and M6 grid but not on the 0.27 um row
  grid, which the outline change must settle.
- On the stitched netlist `scan_out` is unknown after reset in functional
  mode, because each chain ends on a data flop without reset. The four-state
  reset simulation passes on the synthesized netlist, where `scan_out` is
  tied low.
- The power feed points in `signoff/sequencer.toml` are derived for
  H = 158.4 um and must be regenerated if the outline changes.
- The `[[crossing]]` entries have not yet been checked against a final
  netlist.
- The sustained workload reaches 1.000 on all five types at 8 slots with
  waves given programs that are mostly of one or two issue types each. The
  same block at 8 slots measured 0.956 on a uniform ten-instruction loop,
  because a taken branch costs its wave a slot and memory instructions wait
  for the VGPR latency after a VALU of the same wave.
- One mutant survives the bench (the bar of 26 of 30 and 14 of 20 is met):
  bit 0 of the class compare for scalar loads in the scalar ALU, stuck at 0,
  which makes class 3 (VMEM) match as well. The arbiter decodes class 3 to
  the VMEM issue type, so such a word never reaches the scalar ALU, and a
  monitor bound into the ALU saw none in about 44,000 SALU dispatches over
  the 12 runs. No port shows the change, and the mutant tool's proof did not
  end in its time, so it stands as a survivor without a sharper test.
- The outline change (`sequencer_reduced`) waits for base closure; review
  rows DR4 and DR10 wait for it.
