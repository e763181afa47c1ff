# ==============================================================================
# shift_functional_d.tcl : scan flop D pins that the ring node drives
# ==============================================================================

# D pins of core scan flops whose data comes from the ring node. In shift
# mode they hold SI, so the shift SDC takes these pins out of hold, and
# check_shift_exceptions.tcl proves each one.
set shift_functional_d_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend shift_functional_d_pins "u_register_ring.u_ring_registers.access_data\[$bit\]\$_DFFE_PP_/D"
}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend shift_functional_d_pins "u_register_ring.u_ring_registers.access_address\[$bit\]\$_DFFE_PP_/D"
}
lappend shift_functional_d_pins "u_register_ring.u_ring_registers.access_write\$_DFFE_PP_/D"
lappend shift_functional_d_pins "u_register_ring.u_ring_registers.u_request_sync.first_stage\$_DFF_P_/D"
