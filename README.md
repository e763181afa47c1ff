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

![Placed layout](runs/place.png)

The picture shows run R04 after detailed placement: the eight
instruction-buffer macros along the north edge, the four SGPR banks at the
south centre, the hatched notch, and the SIMD packet registers along the
south pins.

**Status: not signed off.** The design is placed, not yet routed. No full
`signoff run` has passed; the open items are listed in `signoff/pending`.

## Targets and Results

Each figure names the run that produced it (runs/README.rst) and the commit
of the design it measured.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 800 MHz, setup WNS >= 0 after routing | not routed yet | |
| Placed setup WNS, slow corner | >= -62 ps (5% of the period) | +27.0 ps, TNS 0 (ideal clocks, scan flops in) | R04, 1887363 |
| Ring clock | 100 MHz, asynchronous | constrained; not routed yet | R03 |
| Scan shift | 100 MHz, 8 chains within 1% | 8 chains of 1,951 to 1,952 flops | R04 |
| Uncertainty | 38 ps setup, 8 ps hold | in both SDCs | R03 |
| Hold, fast corner | >= 0 after routing | -131 ps at macro inputs after a tree trial, repair stopped | R05 |
| Size | about 50,000 cells | 52,350 cells in a flat mapping, 63,157 logic cells in the flow's synthesis (WAVE_SLOTS = 8) | R02, R03 |
| Starting utilization of the L | 42% | 41.3% at floorplan, 41.5% placed | R04 |
| Outline | L in a 1.6:1 box, notch 35% x 40% | 253.44 x 158.4 um, notch 88.704 x 63.36 um | R03 |
| Signal layers, pin layers | M1 to M7, pins M4 to M6 | routing M2 to M7, pins M4 to M6 (floorplan check) | R03 |
| SLVT share | at most 25% of cells | 8 cells at placement | R03 |
| Static IR drop | at most 2.5% per rail | not run (no routed database) | |
| Issue rate, workload run | 1.0 of each of the five types | 1.000 for VALU, SALU, VMEM, LDS and export | bench `test=workload`, 71a6e66 |
| Port budgets | 450 to 650 ps, ring 40% | in the SDC from the tree's mean arrival; `--early` passes | R03 |

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/lib/` wrappers for the clock gate, clock mux, synchronizers and macros |
| `model/` | reference model, and behavioural models of the two register-file macros on their LEF pins |
| `tb/` | self-checking testbench and partner models |
| `tests/` | four-state reset simulation, scan shift simulation, planted faults for the own checks |
| `flow/` | constraints by mode, ORFS settings and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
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

It runs `signoff run signoff/sequencer.toml --only lock,design,bench,mutants`,
the flow through global placement, `signoff run --early` on the placed
database and the floorplan check, and ends with a line `N passed, N failed`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(each stage reruns when the content of its inputs changes), `check-floorplan`,
`check-reset-x`, `check-scan`, `check-vt`, `check-clocks`, `picture` and
`early`. `build/` holds every result and is not committed.

## Open

The list below gives what is not done, and the weaknesses found so far.

- Clock tree, routing, GDS, the hand-off views and a full sign-off run have
  not run on the delivered netlist. The checks of `signoff` that need a
  routed database stand open in `signoff/pending`, with the project's own
  checks not yet run on one.
- A clock-tree trial on the earlier netlist (runs/R05) met setup after the
  tree but left hold at the instruction-buffer macro inputs 131 to 158 ps
  short at the fast corner, and its repair did not converge. The macro clock
  hook-up is the first suspect.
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
- The outline change (`sequencer_reduced`) waits for base closure, and RTL
  freeze is not declared.
