# Planted bad input: an SI pin among the shift-mode hold exceptions, appended
# to the list of flow/constraints/shift_functional_d.tcl in a copy
lappend shift_functional_d_pins "u_register_ring.u_ring_registers.access_data\[3\]\$_DFFE_PP_/SI"
