# sequencer.limits.toml: the specification's limits for the wave sequencer

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells, and the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Whole power of each macro at full load, for power and IR drop
[power]
macro_mw.fakeregfile_128x64 = 1.1
macro_mw.fakeregfile_64x64  = 0.7

# Clocks: core at 800 MHz and ring at 100 MHz in func, scan shift at 100 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# Port budgets in func, by interface prefix
[[timing.port]]
name      = ["simd*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["fetch_*", "scache_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["vmem_*", "lds_*", "export_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["done_*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]

[[timing.port]]
name      = ["launch_*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name       = ["ring_in_*", "ring_out_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained issue rate on the workload run
[[goal]]
figure = "bench_valu_issues_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_salu_issues_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_vmem_issues_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_lds_issues_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_export_issues_per_cycle"
min    = 1.0

# Outline at RTL freeze: the 1.6:1 box of the L at 42% starting utilization,
# 253.44 um x 158.4 um
[[goal]]
figure = "die_area_um2"
max    = 40145.0
