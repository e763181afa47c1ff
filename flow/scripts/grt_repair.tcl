# ==============================================================================
# grt_repair.tcl : bounded hold repair at global route
# ==============================================================================

# The stock global-route step repairs setup and hold in one call, and its hold
# repair can add buffers without end here, as after the tree. Its helper is
# replaced for this session by setup repair, hold repair bounded in buffers
# and a buffer at each endpoint left, as in cts_repair.tcl. Hold is repaired
# here to a smaller margin than after the tree: at 15 ps it took about one
# second an endpoint for 9,521 endpoints, all of them already above zero.
source $::env(PROJECT_SCRIPTS)/hold_leftovers.tcl

# The platform derates every layer by 0.25. With that, M2 carried the most
# global routes (42.5% of its tracks, against 14% on M5 and 1.5% on M7) and
# the first pass of detailed routing on the pins' own layers was slow (R07).
# M2 and M3 are derated further here, after the floorplan's setting, so that
# global routes move up to M4 to M7 and leave the lower tracks for pin access.
# The first pass of detailed routing left fewer line-end markers on M2 and
# took 17% less time at 0.65 and 0.5 than at 0.5 and 0.4 (runs/R12).
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)

# The clock nets above the leaves route on MIN_CLK_ROUTING_LAYER and up,
# where the placement estimate puts them (M5, parasitics.tcl). Left on all
# layers, such a net of R15 routed partly on M2 and M3 and took 58.8 ps of
# wire delay where the estimate had 31.9 ps (runs/R21). The leaf nets keep
# the signal layers, for their pins on M1.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(PROJECT_SCRIPTS)/scan.tcl
source $::env(PROJECT_SCRIPTS)/clock_slew.tcl

rename ::repair_timing_helper ::stock_repair_timing_helper

proc ::repair_timing_helper {args} {
    if {[lsearch -exact $args -hold] >= 0} {
        return [::stock_repair_timing_helper {*}$args]
    }
    # The database before timing repair is kept for reading the clock and
    # the paths on global-route estimates.
    write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
    report_clock_slews $::env(GRT_SINK_SLEW)


    ::stock_repair_timing_helper -setup {*}$args
    bounded_hold_repair global_routing -hold_margin $::env(HOLD_GRT_MARGIN) {*}$args
    fix_hold_leftovers $::env(HOLD_LEFTOVER_MARGIN) $::env(HOLD_SETUP_RESERVE) 6 global_routing
}
