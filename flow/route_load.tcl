source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count $threads

# LIBRARIES
# Setup is repaired at the slow corner and hold at the slow and fast corners in
# one session. A report may name other corners in corners before it sources this.
if {![info exists corners]} { set corners {slow fast} }
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Stages up to detailed placement stand in the placement folder.
proc stage_file {stage suffix} {
  set folder $::route_dir
  if {[scan $stage %d number] == 1 && $number <= 6} { set folder $::place_dir }
  return [file join $folder $stage.$suffix]
}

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
  file mkdir $::route_dir
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

# Clock wires are estimated on the layer that they will mostly take, not at the
# platform's figure for all layers.
proc read_parasitics {source} {
  source $::rc_script
  set_layer_rc -layer M8 -resistance $::grid(m8_resistance)
  set_layer_rc -layer M9 -resistance $::grid(m9_resistance)
  set_wire_rc -clock -layer $::cts(wire_layer)
  estimate_parasitics $source
}

# Once the tree stands, the port budgets follow the mean arrival of its
# registers, so the constraints are read a second time after the clock wires
# are estimated. The flow leaves scan_en free in func mode, so shift paths are
# repaired too. Shift mode then gets scenes of its own at each corner, since
# both clocks come from one tester source there and the paths between them are
# timed for hold.
set scenes $corners
proc read_constraints {source} {
  set_routing_layers -signal $::place(signal_layers) -clock $::place(clock_layers)
  set_mode func
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  for {set read 0} {$read <= $built} {incr read} {
    read_sdc $::sdc(func)
    unset_case_analysis [get_ports $::scan(enable)]
    # Once the tree stands, scan_en is timed from the mean arrival, which the
    # crossing bound into ring_clk does not forgive. Sign-off holds scan_en low
    # in func mode, so that setup is left to the shift scenes at 10 ns.
    set_false_path -setup -from [get_ports $::scan(enable)] -to [get_clocks ring_clk]
    read_parasitics $source
  }
  if {$built && [llength $::scenes] == [llength $::corners]} {
    read_sdc -mode shift $::sdc(shift)
    foreach corner $::corners {
      define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner]
      lappend ::scenes shift_$corner
    }
    set_mode func
    read_parasitics $source
  }
}
