# ==============================================================================
# grt_judge.tcl : a database timed on a global route of every net
# ==============================================================================

# Analysis only; nothing is written back. Every signal net loses its wires in
# memory and the whole design is routed globally with the base flow's
# derating of M2 and M3, as in the base flow's global-route stage, so that
# placements of the outline change can be compared with each other and with
# the base's final database on the same footing (runs/R18). The figures are
# then given again on placement estimates.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(JUDGE_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc judge_status {label} {
    puts [format "Judge %s: setup %.1f ps (TNS %.1f ps, %d endpoints under 0), hold %.1f ps (%d under 0)" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [llength [endpoints_under max 0]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [llength [endpoints_under min 0]]]
}

set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "Judge: $removed nets lose their wires in memory"

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
global_route -congestion_report_file $::env(REPORTS_DIR)/judge_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
judge_status "global route"
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -fields {cap slew} -digits 3

estimate_parasitics -placement
judge_status "placement estimates"
