source flow/load.tcl

set stage 5_scan_stitch
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
set mode func
if {[info exists ::env(CHECK_MODE)]} { set mode $::env(CHECK_MODE) }
if {[info exists ::env(CHECK_SDC)]} { set sdc($mode) $::env(CHECK_SDC) }
open_stage $stage
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# Every name in the mode's constraints must match, and every endpoint be timed.
utl::teeStringBegin
read_sdc $sdc($mode)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend faults "$mode constraints: $line"
  }
}
source $rc_script
utl::teeStringBegin
set clean [check_setup -unconstrained_endpoints -no_clock -verbose]
set messages [utl::teeStringEnd]
if {!$clean} {
  lappend faults "$mode timing: [lindex [split [string trim $messages] \n] 0]"
}

# MACROS
# Fixed, turned only as R0, MY, MX or R180, inside the core and apart.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != $macro_count} {
  lappend faults "[llength $macros] macros found, $macro_count expected"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells reach the rails only once they are legalized, so before that the grid is
# checked on its own.
set grid_options {}
if {$stage ne "6_place"} { set grid_options -floorplanning }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend faults "grid $net: $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "FLOW CHECK FAULT: $fault"
}
if {[llength $faults]} {
  puts "FLOW CHECK FAIL: $stage in $mode mode, [llength $faults] faults"
  exit 1
}
puts "FLOW CHECK PASS: $stage in $mode mode"
