# ==============================================================================
# shift.sdc : scan shift mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register-file macros have a typical view only, so they take a 10% derate
# in place of the 5% that the cells get.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# test_mode selects core_clk for the ring node through the clock mux, so every
# chain shifts on one clock and ring_clk reaches no register.
set_case_analysis 1 [get_ports test_mode]

# Scan shift: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc set_port_budget {clock_args budget pattern} {
    set inputs  [get_ports -filter "direction == input" $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$clock_args -max $budget $inputs
        set_input_delay {*}$clock_args -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock_args -max $budget $outputs
        set_output_delay {*}$clock_args -min 0 $outputs
    }
}

set core [at_mean_arrival core_clk]

# Scan chains, west edge
set_port_budget $core 4000 {scan_in[*] scan_out[*]}

# Functional ports, which toggle during shift too. Each takes 40% of the shift
# period, as the ring ports do in functional mode.
set_port_budget $core 4000 {simd0_* simd1_* simd2_* simd3_*}
set_port_budget $core 4000 {fetch_* scache_*}
set_port_budget $core 4000 {vmem_* lds_* export_*}
set_port_budget $core 4000 {done_* launch_*}
set_port_budget $core 4000 {ring_in_* ring_out_*}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# The resets are asserted with no relation to the clock and act only through
# their two-flop synchronizers, so they keep a one-period bound and no hold
# check.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n cache_rst_n}] 10000
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n cache_rst_n}]

# ------------------------------------------------------------------------------
# Functional inputs of scan flops
# ------------------------------------------------------------------------------

# With scan_en at 1 every scan flop captures SI, yet the timer still checks
# hold on D. The D pins that the ring node drives are taken out of hold, since
# the mux clocks the ring node a few ps off the core and these paths are not
# captured in shift. check_shift_exceptions.tcl proves each pin a D of a scan
# flop whose SE scan_en drives.
source [file join [file dirname [info script]] shift_functional_d.tcl]
set_false_path -hold -to [get_pins $shift_functional_d_pins]
