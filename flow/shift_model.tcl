# A timing model is written in a session that holds its corner alone, because
# with several corners loaded the fast model can take the slow clock-to-output.
set corners [list $::env(VIEW_CORNER)]
source flow/route_load.tcl
if {[info exists ::env(VIEW_ROUTE_DIR)]} { set route_dir $::env(VIEW_ROUTE_DIR) }
set view_dir $::env(VIEW_DIR)

open_stage 10_final
set ::clock_tree_built 1
read_spef [file join $view_dir pdcch.spef]

# CONSTRAINTS
# Shift mode, from a copy without set_driving_cell, because write_timing_model
# can count the clock port's driver into every arc.
set corner [lindex $corners 0]
set channel [open $sdc(shift)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
close $channel
set model_sdc [file join $view_dir pdcch_shift_$corner.sdc]
set channel [open $model_sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $model_sdc

# LIBERTY
set suffix [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -corner $corner -library_name pdcch_shift_$suffix -cell_name $top \
  [file join $view_dir pdcch_shift_$suffix.lib]
