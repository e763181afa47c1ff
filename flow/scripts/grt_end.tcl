# ==============================================================================
# grt_end.tcl : supply pins, SLVT share and clock slews after global route
# ==============================================================================

source $::env(PROJECT_SCRIPTS)/repair_end.tcl

source $::env(PROJECT_SCRIPTS)/scan.tcl
source $::env(PROJECT_SCRIPTS)/clock_slew.tcl
report_clock_slews $::env(GRT_SINK_SLEW)
