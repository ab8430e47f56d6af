source flow/settings.tcl
source flow/route_settings.tcl

set corner fast
if {[info exists ::env(HOLD_CORNER)]} { set corner $::env(HOLD_CORNER) }
set mode $::env(HOLD_MODE)
set design $::env(HOLD_DESIGN)
set spef $::env(HOLD_SPEF)
set ends_file $::env(HOLD_ENDS)
if {![info exists sdc($mode)]} { error "hold ends: no constraints for mode $mode" }

# LIBRARIES
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# LAYOUT
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $design
}
read_spef $spef

# CONSTRAINTS
# The port budgets follow the mean register arrival, which the constraints take
# from the propagated tree.
set ::clock_tree_built 1
read_sdc $sdc($mode)

# ENDS
proc ps {seconds} { format %.2f [sta::time_sta_ui $seconds] }

# Latches that open on a low clock and falling-edge flops launch on the fall.
proc launch_edge {master} {
  if {[regexp {^(DLL|DFFL|SDFL)} $master]} { return fall }
  return rise
}

set channel [open $ends_file]
set ends [split [string trim [read $channel]] \n]
close $channel
if {![llength $ends]} { error "hold ends: $ends_file lists no end" }

set timed 0
foreach line $ends {
  # Names keep the escapes of the layout, which a Tcl list would drop.
  lassign [regexp -all -inline {\S+} $line] name class through
  if {$through eq ""} { set through - }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "hold ends: no pin $name" }
  set options [list -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$through ne "-"} {
    set through_pin [sta::find_pin $through]
    if {$through_pin eq "NULL"} { error "hold ends: no pin $through" }
    lappend options -through $through_pin
  }
  set path_ends [find_timing_paths {*}$options]
  if {![llength $path_ends]} {
    puts "hold_end $name $through $mode none - - - - - - - -"
    continue
  }
  set path_end [lindex $path_ends 0]

  # A later query of arrivals can retime the design and free the path, so its
  # figures are taken first.
  set slack [get_property $path_end slack]
  set capture [ps [$path_end target_clk_delay]]
  set hold [ps [$path_end margin]]
  set required [ps [$path_end data_required_time]]
  set arrival [ps [$path_end data_arrival_time]]
  set start [get_property $path_end startpoint]
  set points [get_property $path_end points]
  set start_arrival [get_property [lindex $points 0] arrival]

  if {[get_property $start is_port]} {
    # A port launches at its input delay, which the constraints set from a register's clock arrival.
    set launch_cell [get_full_name $start]
    set master port
    set launch [format %.2f $start_arrival]
    set clock_to_output -
  } else {
    set inst [$start instance]
    set launch_cell [get_full_name $inst]
    set master [get_property $inst ref_name]
    set clock_pin [$inst find_pin CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst find_pin clk] }
    if {$clock_pin eq "NULL"} { error "hold ends: launching cell $launch_cell has no clock pin" }
    set launch [get_property $clock_pin arrival_min_[launch_edge $master]]
    set clock_to_output [format %.2f [expr {$start_arrival - $launch}]]
    set launch [format %.2f $launch]
  }
  puts [format "hold_end %s %s %s %.2f %s %s %s %s %s %s %s %s" $name $through $mode $slack $capture $launch \
    $hold [string map {" " _} $launch_cell] $master $clock_to_output $required $arrival]
  incr timed
}
puts "hold ends: $timed of [llength $ends] ends timed in $mode mode at the $corner corner"
if {$timed == 0} { error "hold ends: no end has a hold path in $mode mode" }
