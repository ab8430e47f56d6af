source flow/route_load.tcl
open_stage 6_place
read_constraints -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SRAMS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, far ahead of
# the registers. They are taken off and tapped from the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm clk] disconnect
  lappend srams $inst
}

# TREES
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -max_skew $cts(max_skew) -max_slew $cts(max_slew)
estimate_parasitics -placement

# TIMING ON THE TREE
source flow/reports.tcl
set ::clock_tree_built 1
read_constraints -placement

# RING_CLK DELAY
# In shift mode both clocks come from one tester source and are timed together,
# so data crossing between them needs their registers clocked alike. Buffers at
# the root of the ring_clk tree bring its mean register arrival at SS up to that
# of core_clk, to within half a buffer.
set step 20.0
while {[set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival ring_clk slow]}]] > $step / 2} {
  insert_buffer -buffer_cell $cts(ring_delay_buffer) -net [get_nets ring_clk] \
    -buffer_name ring_clk_delay -net_name ring_clk_delayed
  estimate_parasitics -placement
  set step [expr {$gap - ([mean_clock_arrival core_clk slow] - [mean_clock_arrival ring_clk slow])}]
  if {$step <= 0} { error "cts: a buffer at the ring_clk root gained nothing" }
}
puts [format "cts: mean register arrival at SS, core_clk %.1f ps, ring_clk %.1f ps" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival ring_clk slow]]

# SRAM TAPS
# Each SRAM gets a buffer of its own beside its clock pin, driven from a net of
# the ungated tree. Of the nearest nets whose driver is early enough, and of the
# buffer sizes, the pair is kept that brings the pin closest to sram_lead ahead
# of the mean register arrival at SS, where 10 um of wire counts as 1 ps. The taps
# load the tree and move that mean, so they are chosen twice.
proc tree_drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    lappend found $output
    lappend found {*}[tree_drivers [$output getNet]]
  }
  return $found
}

proc distance {iterm x y} {
  lassign [[$iterm getInst] getLocation] cx cy
  expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}
}

proc tap {buffer master net} {
  $buffer swapMaster $master
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
}

set drivers [tree_drivers [[$block findBTerm core_clk] getNet]]
set tap_masters [lmap name $cts(tap_buffers) { $db findMaster $name }]
set taps {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  set label [string map {. _} [$sram getName]]
  set net [odb::dbNet_create $block ${label}_clock]
  $net setSigType CLOCK
  $pin connect $net
  set buffer [odb::dbInst_create $block [lindex $tap_masters 0] ${label}_clock_tap]
  [$buffer findITerm Y] connect $net
  # Beside the pin, on the side of the logic
  lassign [$pin getAvgXY] found x y
  set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * round(1.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  dict set taps $sram $buffer
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set target [expr {[mean_clock_arrival core_clk slow] - $cts(sram_lead)}]
  puts [format "cts: pass %d, SRAM clock target %.1f ps at SS" $pass $target]
  dict for {sram buffer} $taps {
    set name [$sram getName]
    lassign [[$sram findITerm clk] getAvgXY] found x y
    set candidates {}
    foreach driver $drivers {
      set arrival [pin_arrival [[$driver getInst] getName]/Y core_clk slow]
      if {$arrival < $target - 90.0 || $arrival > $target - 15.0} continue
      lappend candidates [list [distance $driver $x $y] [$driver getNet]]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
      lassign $candidate length tree_net
      foreach master $tap_masters {
        tap $buffer $master $tree_net
        set arrival [pin_arrival $name/clk core_clk slow]
        set cost [expr {abs($arrival - $target) + $length / 10.0}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $master $tree_net $arrival $length]
        }
      }
    }
    if {$best eq ""} { error "cts: no tree net to tap for $name" }
    lassign $best cost master tree_net arrival length
    tap $buffer $master $tree_net
    puts [format "cts: %s tapped by %s from %s, %.1f ps at SS, %.1f um away" $name \
      [$master getName] [$tree_net getName] $arrival $length]
  }
}
detailed_placement

# REPAIR ON THE TREE
# The constraints are read again for the taps. Hold is repaired at SS and FF in
# both modes together.
read_constraints -placement
repair_design
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_cts -out_file [report_file 7_cts tree]
stage_report 7_cts

save_stage 7_cts
