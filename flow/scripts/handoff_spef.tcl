# ==============================================================================
# handoff_spef.tcl : parasitics of one corner
# ==============================================================================

source [file join [file dirname [info script]] handoff_setup.tcl]
handoff_inputs {HANDOFF_ODB HANDOFF_LIBS HANDOFF_CORNER HANDOFF_PARASITICS HANDOFF_SPEF} {HANDOFF_ODB HANDOFF_LIBS}
handoff_read_design
set spef [handoff_work $::env(HANDOFF_SPEF)]

# ASAP7 ships one set of extraction rules, so the SPEF of every corner comes
# from the same rules. A database before routing gets the flow's placement
# estimate instead, for trials only.
switch -- $::env(HANDOFF_PARASITICS) {
    extracted {
        handoff_inputs {HANDOFF_RCX_RULES} {HANDOFF_RCX_RULES}
        if {![handoff_routed]} {
            handoff_fail "$::env(HANDOFF_ODB) is not routed, so it has no parasitics to extract"
        }
        define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
        extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
        write_spef $spef
    }
    estimated {
        handoff_inputs {HANDOFF_WIRE_RC PLATFORM_DIR} {HANDOFF_WIRE_RC}
        source $::env(HANDOFF_WIRE_RC)
        estimate_parasitics -placement -spef_file $spef
        puts "HANDOFF NOTE: parasitics estimated from placement, not extracted"
    }
    default {
        handoff_fail "HANDOFF_PARASITICS is $::env(HANDOFF_PARASITICS), not extracted or estimated"
    }
}

handoff_publish $spef $::env(HANDOFF_SPEF)
