# Times a routed layout with other constraints and given parasitics, one corner,
# without changing it: WNS and TNS, the failing ends by unit and by logic depth,
# and the worst paths cell by cell. Depth counts the cells after the launching
# register or port.
set corner $::env(RETIME_CORNER)
set corners [list $corner]
source flow/route_load.tcl

set count $::env(RETIME_COUNT)
read_db $::env(RETIME_DB)
set ::clock_tree_built 1
read_sdc $::env(RETIME_SDC)
read_spef $::env(RETIME_SPEF)

# Every cell that the timing needs must have its Liberty, or its arcs would be
# left out without a word.
set unread {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {[llength [get_lib_cells -quiet */$master]] == 0} { lappend unread $master }
}
if {[llength $unread]} { error "retime: no Liberty for [llength $unread] masters, such as [lrange $unread 0 4]" }

proc unit_of {name} {
  if {[regexp {^(u_[a-z_0-9]+)[./]} $name -> unit]} { return $unit }
  if {![string match */* $name] && ![string match *.* $name]} { return port }
  return top
}

proc report_line {args} {
  puts "retime: [format {*}$args]"
}

# ENDS
# Every end under zero slack, one path each
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set worst [worst_slack -max]
set total [total_negative_slack -max]
report_line "%s: %s at %s, WNS %.1f ps, TNS %.1f ps, %d failing ends" \
  [file tail $::env(RETIME_SDC)] [file tail $::env(RETIME_DB)] $corner $worst $total [llength $ends]
if {[llength $ends] == 0 && $worst < 0} { error "retime: negative WNS but no failing end found" }

# Logic depth and cells of one path
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || [$pin is_load]} continue
    set name [get_full_name $inst]
    if {[llength $cells] && [lindex $cells end 0] eq $name} continue
    lappend cells [list $name [get_name [$inst cell]] [get_property $point arrival]]
  }
  set start [get_property $path_end startpoint]
  if {[$start instance] ne "NULL" && [get_property [$start instance] is_sequential]} {
    set cells [lrange $cells 1 end]
  }
  return $cells
}

# The kind of a path's start or end: a port, an SRAM pin, a clock-gate enable or a register
proc pin_kind {pin} {
  if {[$pin instance] eq "NULL" || [$pin is_top_level_port]} { return port }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} { return sram }
  if {[string match ICG* [$master getName]]} { return gate }
  return register
}

# BY UNIT, DEPTH AND KIND
set by_unit [dict create]
set by_depth [dict create]
set by_kind [dict create]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
  set depth [llength [path_cells $path_end]]
  set bin [expr {$depth / 4 * 4}]
  set kind "[pin_kind [get_property $path_end startpoint]] to [pin_kind [get_property $path_end endpoint]]"
  foreach {table key} [list by_unit $unit by_depth $bin by_kind $kind] {
    if {![dict exists [set $table] $key]} { dict set $table $key {0 0.0 0.0} }
    lassign [dict get [set $table] $key] number sum least
    dict set $table $key [list [incr number] [expr {$sum + $slack}] [expr {min($least, $slack)}]]
  }
}
report_line "%-16s %6s %10s %8s" unit ends "TNS ps" "WNS ps"
foreach unit [lsort [dict keys $by_unit]] {
  lassign [dict get $by_unit $unit] number sum least
  report_line "%-16s %6d %10.1f %8.1f" $unit $number $sum $least
}
report_line "%-16s %6s %10s %8s" depth ends "TNS ps" "WNS ps"
foreach bin [lsort -integer [dict keys $by_depth]] {
  lassign [dict get $by_depth $bin] number sum least
  report_line "%-16s %6d %10.1f %8.1f" "[expr {$bin}] to [expr {$bin + 3}]" $number $sum $least
}

report_line "%-20s %6s %10s %8s" kind ends "TNS ps" "WNS ps"
foreach kind [lsort [dict keys $by_kind]] {
  lassign [dict get $by_kind $kind] number sum least
  report_line "%-20s %6d %10.1f %8.1f" $kind $number $sum $least
}

# Least slack of each kind of start and end, failing or not
foreach kind {port sram gate} {
  foreach side {from to} {
    set pins {}
    switch $kind {
      port { set pins [expr {$side eq "from" ? [all_inputs] : [all_outputs]}] }
      sram { set pins [get_pins -quiet -filter "direction == [expr {$side eq "from" ? "output" : "input"}]" \
        -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"]] }
      gate { if {$side eq "to"} { set pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"] } }
    }
    if {![llength $pins]} continue
    set paths [find_timing_paths -path_delay max -$side $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} continue
    set path_end [lindex $paths 0]
    report_line "least slack %-4s %-8s %8.1f ps, %s to %s" $side $kind [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
  }
}

# WORST PATHS
# One path for each of the worst ends, with each cell's master and the arrival at its output
set index 0
foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
  incr index
  set cells [path_cells $path_end]
  report_line "path %d: slack %.1f ps, depth %d, %s to %s" $index [get_property $path_end slack] \
    [llength $cells] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
  foreach cell $cells {
    lassign $cell name master arrival
    report_line "    %8.1f  %-24s %s" $arrival $master $name
  }
}
