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

**Status: not signed off.** RTL is frozen. Run R08 took the block through
detailed routing (no violation), fill and GDS, and a full `signoff run
--record` on that database ended `SIGNOFF OPEN`: 24 checks pass, and
structure, crossings, slack, clocks and electrical stay open (runs/R08).
Functional hold is met at every corner after routing, power is 28.2 mW and
static drop 1.31%. The structure check now passes on that database with
the constant outputs and unread inputs listed under `[[allow]]` with their
reasons from the interface specification (`signoff run --only structure`).
Open are setup at the slow corner (-14.4 ps on 26 endpoints), hold in shift
mode on the paths between the ring and core domains (-481 ps), slew on 169
pins and clock-pin slew on 17, three scan outputs without a port buffer and
the two chains that end on ring node registers; each stands in
`signoff/pending` with its figure. The ECO stage that answers them (R09)
has run its edits and repairs on R08's routed database, but its detailed
route stopped on DRT-1231 (runs/R09), so no database after it exists yet.
Run R10 repeated R08's flow with the stitch that ends every chain on a core
register and buffers every scan_out, and reached global route with no
overflow and +0.7 ps of setup (runs/R10); it was not routed.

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
of the design it measured. Timing after the tree and at global route rests
on estimated parasitics, and every figure that involves the macros rests on
their typical-only placeholder model, so these are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 800 MHz, setup WNS >= 0 after routing | -14.4 ps at SS after routing (26 endpoints); +188.9 at TT, +281.6 at FF | R08, `signoff run` |
| Hold, every corner | >= 0 after routing | functional mode +12.9 (SS), +6.2 (TT), +1.2 ps (FF); shift mode -481.5 ps on 125 ring-to-core paths | R08, `signoff run` |
| Ring clock | 100 MHz, asynchronous | tree of 136 sinks, skew 2.8 ps (final database, slow corner) | R08 |
| Scan shift | 100 MHz, 8 chains within 1% | 8 chains of 1,951 to 1,952 flops, 2 lockup latches; shift simulation passes on the netlist after global route | R08 |
| Clock tree, `core_clk` | port registers within 62.5 ps of the mean | final database: 361.6 to 466.8 ps insertion at the slow corner (skew 105.2 ps), port registers -35.5 to +46.9 ps; fast corner skew 70.3 ps, port registers -19.6 to +28.0 ps; `signoff` clocks: port windows pass, clock-pin slew 117.4 ps on 17 pins (limit 60) | R08 |
| Uncertainty | 38 ps setup, 8 ps hold | in both SDCs | R03 |
| Size | about 50,000 cells | see RTL Freeze; 76,966 cells after global route, 5,578 of them hold buffers | R08 |
| Starting utilization of the L | 42% | 41.2% at floorplan, 44.7% after global route | R08 |
| Signal layers, pin layers | M1 to M7, pins M4 to M6 | routing M2 to M7, pins M4 to M6 (floorplan check) | R08 |
| Global route | no overflow | 0 overflow, 38.3% usage | R08 |
| Detailed route | no violation | 0 violations after 10 passes (about 3.75 hours at 8 threads); `signoff` routing check passes | R08 |
| SLVT share | at most 25% of cells | 417 of 76,157 standard cells (0.5%) after global route | R08 |
| Static IR drop | at most 2.5% per rail | 1.31% on VDD (9.18 mV), 1.22% on VSS | R08, `signoff run` |
| Power | (for the grid) | 28.16 mW on the workload at 1.25 ns, 10.29 mW of it in the macros | R08, `signoff run` |
| Macro power for the grid | 10 mW (1.1 and 0.7 mW a macro) | 10.29 mW in the sign-off power run on the final netlist, from the Liberty copies without power groups | DR9, R08 |
| Issue rate, workload run | 1.0 of each of the five types | 1.000 for VALU, SALU, VMEM, LDS and export | bench `test=workload`, 8a01b0f |
| Coverage | 90% of lines and branches | 100% of 842 lines and 317 branches | `signoff --only coverage`, 8a01b0f |
| Port budgets | 450 to 650 ps, ring 40% | in the SDC from the tree's mean arrival; `--early` passes | R03 |

### Own checks on R08

| Check | Input | Result |
|---|---|---|
| Floorplan and scan targets (`check-floorplan`) | final database | 8 of 8 pass in 39 s, placed utilization 44.7%, signal wires on M1 to M7 |
| Four-state reset (`check-reset-x`) | synthesized netlist | pass, 22 control outputs known |
| Scan shift (`check-scan`) | final netlist | pass, 8 chains, 256 bits each |
| SLVT share (`check-vt`) | final database | pass, 0.5% (limit 25%) |
| Clocks (`check-clocks`) | final database and SPEF | pass at both corners: `core_clk` 361.6 to 466.8 ps at the slow corner (skew 105.2), port registers -35.5 to +46.9 ps; fast corner skew 70.3 ps, port registers -19.6 to +28.0 ps; `ring_clk` skew 2.8 ps |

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
route), `route` (detailed route and fill), `eco` (the ECO on the routed
database: shift-mode balance of the ring node's clock, chain turn-round,
port buffers, clock buffer copies, slew, setup and hold repair; see
runs/R09) and `final` (each stage reruns when the content of its inputs
changes), `macro-liberty`, `picture` and `early`. `build/` holds every result and is not committed.

Each own check has a fault entry in `signoff/own_checks.toml` that plants a
bad input and expects the check to fail with its message. All five were
seen to fail so, in `signoff run --only faults`.

## Open

The list below gives what is not done, and the weaknesses found so far.

- The full sign-off run of R08 leaves five checks open: slack, clocks,
  electrical, structure and crossings (see `signoff/pending`); structure
  has passed since on the same database with its `[[allow]]` entries.
- The hand-off views of R08's final database were written by
  `make -f mk/handoff.mk handoff` (2 minutes): GDS, the LEF abstract cut to
  the L (14 layers, notch left free), Liberty models at the slow, typical
  and fast corners (one session each, without the SDC's driving cell),
  the netlist, SPEF at each corner and the SDC of each mode. They carry
  R08's open misses. `make handoff` itself first brings the final stage up
  to date, which on this checkout means the whole flow.
- The ECO stage (`make eco`, runs/R09) is not yet proven: on R08's routed
  database its edits and repairs ran (the ring node's clock mux moved up
  its delay chain with 18 buffers removed and 112 delay buffers on the
  shift-mode hold endpoints, chains 5 and 6 turned round so that every
  chain ends on a core register, two port buffers, 37 clock buffer copies,
  slew, setup and hold repair; +12.6 ps setup and +2.0 ps hold on the
  legalized database with estimated parasitics for the changed nets), but
  its detailed route stopped twice on DRT-1231, a pin without an access
  point on a register that no change touched. The router reads the kept
  wires and still visits the whole die from its first pass, so each try
  costs about as much as a full route. `make final` now runs after this
  stage; R08's final database was made without it.
- On the legalized ECO database shift-mode hold still missed by 35.1 ps at
  the slow corner on the ring input ports into `request_data`, which the
  shift study did not count; it counts them since commit 3be00ed, not yet
  run through routing. 41 clock pins were still over 55 ps at the slow
  corner there (worst 66.1 ps, about 61 ps at the typical corner, over the
  limit of 60), since the copies take only each net's far group.
- Since commit a584fdd the stitch itself ends every chain on a core
  register and buffers every scan_out (checked through global placement on
  R08's synthesis), so the next run's ECO finds no chain to turn round;
  R08's database was stitched before that. The tree builder's delay chain
  ahead of the ring node's clock mux is still undone by the ECO, not kept
  out of the tree.
- Detailed routing took about 3.75 hours at 8 threads, most of it in the
  first three passes (36,546, 6,332 and 5,432 violations). Synthesis to
  global route takes about 40 minutes, and fill, GDS and the sign-off run
  about 30 more. Cell padding for pin access and fewer hold buffers are the
  next candidates to shorten the router's first passes; a padding trial
  reached global route only. The last violations (12 after the fifth pass)
  all lay in one spot below the instruction-buffer macro of SIMD 3, where
  the tree builder put the top buffers of many gated subtrees (268 clock
  buffers, 4.4 times their mean density), on nets with the clock rule's
  doubled spacing; the clock-slew and slew misses are there too.
- Shift-mode hold fails on R08 on the 125 paths between the ring node and
  the core or the ports: in shift mode the tree builder's 20 delay buffers
  ahead of the ring node's clock mux put its registers about 550 ps after
  the core registers.
- The own checks ran on the databases after the tree, after global route
  and after the final stage of R08 (the floorplan check on the final
  database after its wire loops were mended), and through their fault entries
  (`signoff` faults, 5 of 5 caught); see the table under Own checks.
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
- The `[[crossing]]` entries were checked on the final netlist of R08:
  all pass but the qualified scheme of the ring node, which does not cover
  the two chains that end on ring node registers (scan_out[5], [6]). The
  ECO stage turns those chains round; no sign-off run has read the result.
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
