{
  "top": "sequencer",
  "files": [
    "rtl/sequencer_pkg.sv",
    "rtl/branch_unit.sv",
    "rtl/fetch_unit.sv",
    "rtl/instruction_buffer.sv",
    "rtl/issue_arbiter.sv",
    "rtl/refill_scheduler.sv",
    "rtl/register_ring.sv",
    "rtl/reset_control.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/scalar_alu.sv",
    "rtl/scalar_memory.sv",
    "rtl/sequencer.sv",
    "rtl/sgpr_file.sv",
    "rtl/wave_launch.sv",
    "rtl/wave_slot.sv",
    "rtl/wave_state.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/ib_ram.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sgpr_bank.sv",
    "rtl/lib/synchronizer.sv",
    "model/fakeregfile_64x64.sv",
    "model/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cache_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sequencer_tb",
    "files": [
      "model/sequencer_model.sv",
      "tb/program_builder.sv",
      "tb/sequencer_bench_pkg.sv",
      "tb/test_programs.sv",
      "tb/simd_model.sv",
      "tb/memory_unit_model.sv",
      "tb/cache_model.sv",
      "tb/dispatcher_model.sv",
      "tb/ring_master.sv",
      "tb/sequencer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring_cache",
      "+test=credits",
      "+test=counters",
      "+test=scalar",
      "+test=launch_full",
      "+test=ring",
      "+test=fetch_cancel",
      "+test=ready_slots",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sequencer_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
