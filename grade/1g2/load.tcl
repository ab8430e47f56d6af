
# ============================================================================
# GRADE 1G2: SCAN ENABLE BEFORE THE TREE
# ============================================================================
# Read after the flow's own procedures, in the grade's copy of them.
# Func mode holds scan_en low, as sign-off does, so that placement buffers it
# for load and slew alone. Left free at 833 ps, it was timed as a functional
# input and its tree took 1,525 buffers at placement where release 1.2 has 787.
proc read_constraints {} {
  read_sdc $::sdc(func)
  source $::rc_script
  set_layer_rc -layer M8 -resistance $::grid(m8_resistance)
  set_layer_rc -layer M9 -resistance $::grid(m9_resistance)
  set_routing_layers -signal $::place(signal_layers) -clock $::place(clock_layers)
}
