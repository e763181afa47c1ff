# ==============================================================================
# bench.mk : testbench built and run at 12 wave slots
# ==============================================================================

BENCH_THREADS ?= 4
BENCH_WORK_12 ?= build/bench_slots12

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

BENCH_RTL = $(addprefix rtl/,sequencer_pkg.sv branch_unit.sv fetch_unit.sv instruction_buffer.sv \
                issue_arbiter.sv refill_scheduler.sv register_ring.sv reset_control.sv ring_node.sv \
                ring_registers.sv scalar_alu.sv scalar_memory.sv sgpr_file.sv wave_launch.sv \
                wave_slot.sv wave_state.sv) \
            $(addprefix rtl/lib/,clock_gate.sv clock_mux.sv ib_ram.sv reset_sync.sv sgpr_bank.sv synchronizer.sv) \
            model/fakeregfile_64x64.sv model/fakeregfile_128x64.sv
BENCH_TB  = tb/cell_models.sv \
            $(addprefix tb/,program_builder.sv sequencer_bench_pkg.sv test_programs.sv simd_model.sv \
                memory_unit_model.sv cache_model.sv dispatcher_model.sv ring_master.sv sequencer_tb.sv)

BENCH_RUNS_12 = ready_slots workload

.PHONY: bench-slots12

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The block's top and the reference model are copied with their slot count
# set to 12, since the bench and every size in it follow the model's value.
BENCH_SIZED_12 = $(BENCH_WORK_12)/sequencer.sv $(BENCH_WORK_12)/sequencer_model.sv

$(BENCH_WORK_12)/sequencer.sv: rtl/sequencer.sv
	@mkdir -p $(BENCH_WORK_12)
	sed 's/parameter int WAVE_SLOTS = 8$$/parameter int WAVE_SLOTS = 12/' $< > $@
	grep -q 'parameter int WAVE_SLOTS = 12$$' $@

$(BENCH_WORK_12)/sequencer_model.sv: model/sequencer_model.sv
	@mkdir -p $(BENCH_WORK_12)
	sed 's/localparam int WAVE_SLOTS    = 8;/localparam int WAVE_SLOTS    = 12;/' $< > $@
	grep -q 'localparam int WAVE_SLOTS    = 12;' $@

$(BENCH_WORK_12)/obj/bench: $(BENCH_RTL) $(BENCH_SIZED_12) $(BENCH_TB) mk/bench.mk
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique \
	    --top-module sequencer_tb --prefix Vbench -o bench --Mdir $(BENCH_WORK_12)/obj \
	    $(BENCH_RTL) $(BENCH_WORK_12)/sequencer.sv $(BENCH_WORK_12)/sequencer_model.sv $(BENCH_TB) \
	    > $(BENCH_WORK_12)/build.log 2>&1 || { tail -20 $(BENCH_WORK_12)/build.log; exit 1; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

bench-slots12: $(BENCH_WORK_12)/obj/bench
	@failed=""; \
	for test in $(BENCH_RUNS_12); do \
	    $< +verilator+seed+1 +test=$$test > $(BENCH_WORK_12)/$$test.log 2>&1; \
	    echo "$$test:"; \
	    grep -E '^(ERROR|FIGURE|BENCH)' $(BENCH_WORK_12)/$$test.log | head -20; \
	    grep -q '^BENCH PASS' $(BENCH_WORK_12)/$$test.log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "BENCH-SLOTS12 FAIL:$$failed"; exit 1; fi; \
	echo "BENCH-SLOTS12 PASS"
