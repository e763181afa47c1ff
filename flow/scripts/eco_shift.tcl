# ==============================================================================
# eco_shift.tcl : hold endpoints of shift mode on the routed database
# ==============================================================================

# The ECO session times func alone: an input delay with a reference pin can't
# be replaced in a session, so the two modes can't be read one after the
# other. This session reads the shift constraints on the extracted
# parasitics of both corners and lists each endpoint under
# ECO_SHIFT_LIST_MARGIN with its worst slack, in 5_4_shift_hold.txt. eco.tcl
# then delays each listed pin by its shortfall against ECO_SHIFT_HOLD_MARGIN,
# measured on its own data arrival.
#
# In R23 the ECO repaired func alone, and sign-off in shift found 55
# endpoints under 0 at FF, worst -25.3 ps: ring node D pins fed from the
# ring_in ports, whose budgets count from the core's mean arrival while the
# ring node's shift clock, through the clock mux, landed 30 ps later at FF.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The parasitics are read before the constraints, whose port budgets take
# the mean clock arrival of the routed tree
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_SHIFT_LIST_MARGIN)
sta::redirect_string_begin
report_checks -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -format end
set report [sta::redirect_string_end]
set out [open $::env(RESULTS_DIR)/5_4_shift_hold.txt w]
set listed 0
set worst ""
foreach line [split $report "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line - name slack]} {
        puts $out "$name $slack"
        incr listed
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
}
close $out
puts "ECO shift: $listed endpoints under $margin ps of hold in shift, worst [expr {$worst eq "" ? "none" : "$worst ps"}]"
