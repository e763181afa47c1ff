# ==============================================================================
# si_pin.tcl : planted bad input, an SI pin among the shift exceptions
# ==============================================================================

source flow/constraints/shift_functional_d.tcl
lappend shift_functional_d_pins "u_register_ring.u_ring_registers.access_data\[3\]\$_DFFE_PP_/SI"
