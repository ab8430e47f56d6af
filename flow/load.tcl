source flow/settings.tcl
set_thread_count $threads

# LIBRARIES
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

proc stage_file {stage suffix} {
  return [file join $::place_dir $stage.$suffix]
}

# Settings of the place-and-route tool itself come from the file that PNR_HOOKS names.
proc tool_hooks {} {
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
  }
}

proc open_stage {stage} {
  read_db [stage_file $stage odb]
  set_dont_use $::dont_use
  tool_hooks
}

proc save_stage {stage} {
  file mkdir $::place_dir
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

# The flow leaves scan_en free, so shift paths are timed and repaired too. Sign-off
# holds it by case analysis in each mode.
proc read_constraints {} {
  read_sdc $::sdc(func)
  unset_case_analysis [get_ports $::scan(enable)]
  source $::rc_script
  set_layer_rc -layer M8 -resistance $::grid(m8_resistance)
  set_layer_rc -layer M9 -resistance $::grid(m9_resistance)
  set_routing_layers -signal $::place(signal_layers) -clock $::place(clock_layers)
}
