source flow/load.tcl
open_stage 2_power_grid
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan(enable)] getNet]

# FLOPS TO SCAN FLOPS
# Each flop is rebuilt on its scan twin under the same name, with the same
# connections, and its scan enable on the port. Scan inputs are left for the stitch.
set swap [dict create {*}$scan(swap)]
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master -> kind flavor] && [dict exists $swap $kind]} {
    lappend flops $inst [$db findMaster [dict get $swap $kind]$flavor]
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    dict incr others $master
  }
}
foreach {inst scan_master} $flops {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
}
puts "scan: [expr {[llength $flops] / 2}] flops swapped"
dict for {master count} $others {
  puts "scan: $count $master left out of the chains"
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low.
set gates 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {[string match ICG* [[$inst getMaster] getName]] && [$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "scan: test enable of $gates clock gates moved to $scan(enable)"

global_connect
save_stage 3_scan_swap
