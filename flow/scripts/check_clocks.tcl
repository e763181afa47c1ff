# ==============================================================================
# check_clocks.tcl : clock insertion delay, skew and port-register spread
# ==============================================================================

# Port registers must lie within this share of the period of the clock's mean
# arrival, since the port budgets count from that mean.
set port_window 0.05

# Inputs with no budget against a clock. Their fanout reaches every register
# (scan_en) or only the reset synchronizers, so none of it marks a port register.
set untimed_inputs {core_clk ring_clk core_rst_n ring_rst_n cache_rst_n test_mode scan_en}

proc fail {message} {
    puts "CLOCKS FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {CHECK_CLOCKS_ODB CHECK_CLOCKS_SPEF CHECK_CLOCKS_SDC CHECK_CLOCKS_CORNER CHECK_CLOCKS_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CHECK_CLOCKS_CORNER)
if {![llength [lsearch -all -glob $::env(CHECK_CLOCKS_LIBS) *SEQ*]]} {
    fail "no sequential cell Liberty among CHECK_CLOCKS_LIBS"
}
# CHECK_CLOCKS_SPEF may name placement estimates instead of a SPEF, for the
# databases of the tree and global-route stages
set estimated [expr {$::env(CHECK_CLOCKS_SPEF) eq "placement"}]
set inputs [list $::env(CHECK_CLOCKS_ODB) $::env(CHECK_CLOCKS_SDC) {*}$::env(CHECK_CLOCKS_LIBS)]
if {!$estimated} {
    lappend inputs $::env(CHECK_CLOCKS_SPEF)
}
foreach path $inputs {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

# The kit's Liberty has timing groups on output pins, which the timer
# ignores after one warning each.
suppress_message STA 1212
foreach library $::env(CHECK_CLOCKS_LIBS) {
    read_liberty $library
}
read_db $::env(CHECK_CLOCKS_ODB)
if {$estimated} {
    if {![info exists ::env(CHECK_CLOCKS_RC)] || ![file isfile $::env(CHECK_CLOCKS_RC)]} {
        fail "placement estimates need CHECK_CLOCKS_RC, the layer RC script"
    }
    source $::env(CHECK_CLOCKS_RC)
} else {
    read_spef $::env(CHECK_CLOCKS_SPEF)
}

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
foreach master [dict keys $masters] {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $master] && ![llength [get_lib_cells -quiet */$master]]} {
        fail "no Liberty cell for $master at corner $corner"
    }
}

# The flow's SDC places its port budgets on the built tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_CLOCKS_SDC)
set_propagated_clock [all_clocks]
if {$estimated} {
    estimate_parasitics -placement
}

# Arrivals are found on demand, and a full search gives every pin its own.
worst_slack -max

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Latency of a clock pin, midway between its early and late arrival
proc latency {pin clock edge} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
            return ""
        }
        lappend times [expr {[$path arrival] - [$clock time $edge]}]
    }
    return [ps [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

set port_registers {}
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $untimed_inputs} {
        lappend inputs $port
    }
}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![catch {$pin instance} inst] && $inst ne "NULL"} {
        dict set port_registers [get_full_name $inst] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![catch {$pin instance} inst] && $inst ne "NULL"} {
        dict set port_registers [get_full_name $inst] 1
    }
}

# ------------------------------------------------------------------------------
# Each clock
# ------------------------------------------------------------------------------

puts "Clocks: corner $corner, [file tail $::env(CHECK_CLOCKS_ODB)] with [file tail $::env(CHECK_CLOCKS_SPEF)]"
puts [format "Clocks: %-9s %6s %8s %8s %8s %8s %6s %8s %8s" \
    clock sinks min mean max skew ports "port lo" "port hi"]
set failures {}
foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]
    set window [expr {$port_window * $period}]

    # Sinks by their active edge, each with its latency and the kind of cell
    # that drives its clock net
    set latencies {}
    set port_offsets {}
    set drivers [dict create buffer 0 "clock gate" 0 port 0 other 0]
    set unclocked 0
    set shared 0
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {

            # all_registers follows the clock through the test clock mux,
            # which case analysis has closed, so each pin's own clocks decide.
            set clocks [get_property $pin clocks]
            if {$clock ni $clocks} {
                continue
            }
            if {[llength $clocks] > 1} {
                incr shared
                continue
            }

            set value [latency $pin $clock $edge]
            if {$value eq ""} {
                incr unclocked
                continue
            }
            lappend latencies $value
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                lappend port_offsets [list $value [get_full_name [$pin instance]]]
            }

            set net [[sta::sta_to_db_pin $pin] getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                dict incr drivers [expr {[llength [$net getBTerms]] ? "port" : "other"}]
                continue
            }
            set master [[$driver getInst] getMaster]
            set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                dict incr drivers buffer
            } elseif {[string match ICG* [$master getName]]} {
                dict incr drivers "clock gate"
            } else {
                dict incr drivers other
            }
        }
    }

    if {![llength $latencies]} {
        lappend failures "$name reaches no register"
        continue
    }
    lassign [summary $latencies] low mean high
    set port_low  0.0
    set port_high 0.0
    set earliest  ""
    set latest    ""
    foreach entry $port_offsets {
        lassign $entry value register
        if {$value - $mean < $port_low} {
            set port_low [expr {$value - $mean}]
            set earliest $register
        }
        if {$value - $mean > $port_high} {
            set port_high [expr {$value - $mean}]
            set latest $register
        }
    }
    puts [format "Clocks: %-9s %6d %8.1f %8.1f %8.1f %8.1f %6d %+8.1f %+8.1f" \
        $name [llength $latencies] $low $mean $high [expr {$high - $low}] \
        [llength $port_offsets] $port_low $port_high]
    if {$earliest ne ""} {
        puts [format "Clocks: %-9s earliest port register %s (%+.1f ps)" $name $earliest $port_low]
    }
    if {$latest ne ""} {
        puts [format "Clocks: %-9s latest port register %s (%+.1f ps)" $name $latest $port_high]
    }
    puts [format "Clocks: %-9s sinks fed by buffers %d, by clock gates %d, by the port %d, by other cells %d" \
        $name [dict get $drivers buffer] [dict get $drivers "clock gate"] [dict get $drivers port] \
        [dict get $drivers other]]
    if {$shared} {
        puts "Clocks: $name also reaches $shared registers that another clock reaches, left out"
    }

    if {$unclocked} {
        lappend failures "$name: $unclocked register clock pins have no arrival"
    }
    if {[dict get $drivers port] + [dict get $drivers other]} {
        lappend failures "$name: [expr {[dict get $drivers port] + [dict get $drivers other]}] registers take their clock from no tree buffer or clock gate"
    }
    if {$port_high > $window || -$port_low > $window} {
        lappend failures [format "%s: port registers lie %+.1f to %+.1f ps from the mean, limit %.1f ps" \
            $name $port_low $port_high $window]
    }
}

# ------------------------------------------------------------------------------
# Macros and the timer's own latency and skew
# ------------------------------------------------------------------------------

foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            set value [latency $pin $clock rise]
            if {$value ne ""} {
                puts [format "Clocks: macro %-36s %-9s %8.1f" [get_full_name $pin] [get_name $clock] $value]
            }
        }
    }
}

foreach clock [all_clocks] {
    report_clock_latency -clock $clock
}
report_clock_skew -setup
report_clock_skew -hold

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures {
        puts "CLOCKS FAIL: $failure"
    }
    exit 1
}
puts "CLOCKS PASS: corner $corner, every clock on a built tree, port registers within [expr {100 * $port_window}]% of the period"
