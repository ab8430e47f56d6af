# Times the tester's change of scan_en on a routed layout, one corner a session,
# with the shift constraints and scan_en free of their case analysis. Every pin
# that scan_en reaches must be timed for setup and hold, and meet both.
set corner $::env(SCAN_TIMING_CORNER)
set corners [list $corner]
source flow/route_load.tcl

set layout $::env(SCAN_TIMING_DB)
set spef $::env(SCAN_TIMING_SPEF)
foreach file [list $layout $spef] {
  if {![file exists $file]} { error "scan enable timing: $file is missing" }
}
read_db $layout
set ::clock_tree_built 1
foreach constraint $::env(SCAN_TIMING_SDC) {
  read_sdc $constraint
}
unset_case_analysis [get_ports $scan(enable)]
read_spef $spef

# Every cell that the timing needs must have its Liberty, or its arcs would be
# left out without a word.
set unread {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {[llength [get_lib_cells -quiet */$master]] == 0} { lappend unread $master }
}
if {[llength $unread]} { error "scan enable timing: no Liberty for [llength $unread] masters, such as [lrange $unread 0 4]" }

# ENDS OF SCAN_EN
set ends [get_fanout -from [get_ports $scan(enable)] -endpoints_only -flat]
if {[llength $ends] == 0} { error "scan enable timing: $scan(enable) reaches no end" }

# Scan flops and clock gates by the clock at their clock pin
proc end_group {path_end} {
  set pin [get_property $path_end endpoint]
  set clock [get_name [get_property $path_end endpoint_clock]]
  set master [get_name [[$pin instance] cell]]
  set kind [expr {[string match ICG* $master] ? "gate" : "flop"}]
  return "$clock [get_name [$pin port]] $kind"
}

set groups [dict create]
set timed [dict create]
set result pass
foreach kind {max min} {
  set paths [find_timing_paths -from [get_ports $scan(enable)] -path_delay $kind \
    -group_path_count [expr {[llength $ends] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $paths {
    set end [get_full_name [get_property $path_end endpoint]]
    set group [end_group $path_end]
    set slack [get_property $path_end slack]
    dict set timed $kind $end 1
    if {![dict exists $groups $group $kind]} {
      dict set groups $group $kind [list 0 1e9 ""]
    }
    lassign [dict get $groups $group $kind] count worst worst_end
    incr count
    if {$slack < $worst} {
      set worst $slack
      set worst_end $end
    }
    dict set groups $group $kind [list $count $worst $worst_end]
    if {$slack < 0} { set result FAIL }
  }
}

# An end that scan_en reaches without a timed path would pass unseen.
set untimed {}
foreach pin $ends {
  set name [get_full_name $pin]
  foreach kind {max min} {
    if {![dict exists $timed $kind $name]} { lappend untimed "$name ($kind)" }
  }
}
if {[llength $untimed]} { set result FAIL }

# REPORT
puts [format "scan enable timing: %s at %s, %d ends of %s" [file tail $layout] $corner [llength $ends] $scan(enable)]
puts [format "scan enable timing: %-24s %6s %9s %6s %9s" group "setup" "WNS ps" "hold" "WNS ps"]
foreach group [lsort [dict keys $groups]] {
  set row {}
  foreach kind {max min} {
    if {[dict exists $groups $group $kind]} {
      lappend row {*}[dict get $groups $group $kind]
    } else {
      lappend row 0 0.0 none
      set result FAIL
    }
  }
  lassign $row setup_count setup_worst setup_end hold_count hold_worst hold_end
  puts [format "scan enable timing: %-24s %6d %9.1f %6d %9.1f" $group $setup_count $setup_worst \
    $hold_count $hold_worst]
  puts "scan enable timing:     worst setup end $setup_end, worst hold end $hold_end"
}
foreach clock {core_clk ring_clk} {
  if {[llength [lsearch -all -glob [dict keys $groups] "$clock *"]] == 0} {
    puts "scan enable timing: no end on $clock"
    set result FAIL
  }
}
foreach name [lrange $untimed 0 9] {
  puts "scan enable timing: untimed $name"
}
if {[llength $untimed]} {
  puts "scan enable timing: [llength $untimed] ends without a timed path"
}
puts "scan enable timing: $result"
if {$result ne "pass"} { exit 1 }
