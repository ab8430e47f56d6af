source flow/route_load.tcl
open_stage 6_place
read_constraints -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SRAMS OFF THE TREE
# Each SRAM is clocked through a clock gate of its own. The tree builder would put
# those gates and the SRAMs on a macro tree of their own, far ahead of the
# registers, so the gates' clock pins are taken off and tapped from the register
# tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is not clocked by a clock gate"
  }
  [$gate findITerm CLK] disconnect
  $gate swapMaster [$db findMaster $cts(sram_gate)]
  dict set srams $inst $gate
}

# TREES
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -max_skew $cts(max_skew) -max_slew $cts(max_slew)
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK BRANCH
# A chain hop between flops on different leaves of the tree pays the skew and the
# derate of both branches, and then needs a hold buffer. Each chain keeps its
# flops, its ends and its lockup latch, and the core_clk flops between them are
# put in a new order: the leaves in turn, the nearest leaf first, and within a
# leaf the nearest flop next.
proc leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc chain_figures {insts start} {
  set length 0
  set crossings 0
  set previous ""
  set here $start
  foreach inst $insts {
    set place [place_of $inst]
    set length [expr {$length + [span $here $place]}]
    if {$previous ne "" && [leaf_of $previous] ne [leaf_of $inst]} { incr crossings }
    set previous $inst
    set here $place
  }
  list [expr {$length / double($::dbu)}] $crossings
}

proc branch_order {insts start} {
  set groups [dict create]
  foreach inst $insts { dict lappend groups [leaf_of $inst] $inst }
  set order {}
  set here $start
  while {[dict size $groups]} {
    set best ""
    dict for {leaf members} $groups {
      foreach inst $members {
        set distance [span $here [place_of $inst]]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
      }
    }
    set members [dict get $groups [lindex $best 1]]
    dict unset groups [lindex $best 1]
    while {[llength $members]} {
      set nearest ""
      foreach inst $members {
        set distance [span $here [place_of $inst]]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst] }
      }
      set inst [lindex $nearest 1]
      lappend order $inst
      set members [lsearch -all -inline -not -exact $members $inst]
      set here [place_of $inst]
    }
  }
  return $order
}

# A segment's flops take the new order, and the cell after the segment follows
# them. Figures before and after are summed over the chains.
set before {0 0}
set after {0 0}
proc order_segment {segment next} {
  if {[llength $segment] < 3} { return $segment }
  set entry [[[lindex $segment 0] findITerm SI] getNet]
  set driver ""
  foreach iterm [$entry getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "cts: no driver on the scan input of [[lindex $segment 0] getName]" }
  set start [place_of $driver]
  set order [branch_order $segment $start]
  set ::before [lmap total $::before figure [chain_figures $segment $start] { expr {$total + $figure} }]
  set ::after [lmap total $::after figure [chain_figures $order $start] { expr {$total + $figure} }]

  set net $entry
  foreach inst [concat $order [list $next]] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $order
}

# The ring_clk flops ahead of a chain's lockup latch form one segment, with the
# flop that clocks the latch kept last, and the core_clk flops after it another,
# with the chain's last flop kept at its end.
set chain_in [open [stage_file 5_scan_stitch chains]]
set chain_out [open [stage_file 7_cts chains] w]
foreach line [split [string trim [read $chain_in]] \n] {
  # Names hold escaped brackets, so the line is split on blanks, not read as a list.
  set names [lassign [regexp -all -inline {\S+} $line] word chain count]
  set cells [lmap name $names { $block findInst $name }]
  set latch [lsearch -glob $names scan_lockup_*]
  set order {}
  if {$latch > 1} {
    lappend order {*}[order_segment [lrange $cells 0 $latch-2] [lindex $cells $latch-1]]
    lappend order {*}[lrange $cells $latch-1 $latch]
  } elseif {$latch >= 0} {
    lappend order {*}[lrange $cells 0 $latch]
  }
  lappend order {*}[order_segment [lrange $cells $latch+1 end-1] [lindex $cells end]] [lindex $cells end]
  if {[llength $order] != [llength $cells]} { error "cts: chain $chain lost cells in the new order" }
  puts $chain_out "chain $chain [llength $order] [join [lmap inst $order { $inst getName }]]"
}
close $chain_in
close $chain_out
puts [format "cts: scan hops between clock leaves %d before the new order, %d after; chain wire %.0f um before, %.0f um after" \
  [lindex $before 1] [lindex $after 1] [lindex $before 0] [lindex $after 0]]

# TIMING ON THE TREE
source flow/reports.tcl
set ::clock_tree_built 1
read_constraints -placement

# LATE GATED BRANCHES
# The tree builder drives many clock gates through a buffer of their own, which
# put their registers 30 to 45 ps behind the mean register arrival at SS and
# asked for hold cells on the paths into them. A gate whose registers are later
# than the mean by more than gate_late takes its clock from that buffer's input
# instead, and the buffer goes, unless that would put them earlier than the mean
# by as much.
proc gate_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend found {*}[gate_sinks [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [$inst getName]/CLK
    }
  }
  return $found
}

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

set mean [mean_clock_arrival core_clk slow]
set bypassed 0
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] ICG*]
foreach gate [lmap item $gates { lindex $item 1 }] {
  set clock_net [[$gate findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  set pins [gate_sinks [[$gate findITerm GCLK] getNet]]
  if {![llength $pins]} continue
  set late [expr {[tcl::mathop::+ {*}[lmap pin $pins { late_arrival $pin }]] / [llength $pins] - $mean}]
  if {$late <= $cts(gate_late)} continue

  set driver ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {[llength [$clock_net getITerms]] != 2} continue
  set gain [expr {[late_arrival [$gate getName]/CLK] - [late_arrival [$driver getName]/A]}]
  if {$late - $gain < -$cts(gate_late)} continue

  set source [[$driver findITerm A] getNet]
  [$gate findITerm CLK] disconnect
  [$driver findITerm A] disconnect
  [$driver findITerm Y] disconnect
  odb::dbNet_destroy $clock_net
  odb::dbInst_destroy $driver
  [$gate findITerm CLK] connect $source
  puts [format "cts: %s registers %.1f ps late at SS, its buffer bypassed for about %.1f ps" [$gate getName] $late $gain]
  incr bypassed
}
estimate_parasitics -placement
puts [format "cts: %d gate buffers bypassed; mean register arrival at SS %.1f ps before, %.1f ps after" \
  $bypassed $mean [mean_clock_arrival core_clk slow]]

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
# Each SRAM clock gate gets a buffer of its own beside it, driven from a net of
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
dict for {sram gate} $srams {
  set pin [$sram findITerm clk]
  set label [string map {. _} [$sram getName]]
  set net [odb::dbNet_create $block ${label}_clock]
  $net setSigType CLOCK
  [$gate findITerm CLK] connect $net
  set buffer [odb::dbInst_create $block [lindex $tap_masters 0] ${label}_clock_tap]
  [$buffer findITerm Y] connect $net
  # Gate beside the macro's clock pin and the buffer beside the gate, on the side
  # of the logic
  lassign [$pin getAvgXY] found x y
  set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  $gate setLocation [expr {$x + $side * round(1.0 * $dbu)}] $y
  $gate setPlacementStatus PLACED
  $buffer setLocation [expr {$x + $side * round(3.0 * $dbu)}] $y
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
      if {$arrival < $target - 130.0 || $arrival > $target - 35.0} continue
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
unset_dont_use [get_lib_cells $repair(hold_cells)]
repair_timing -hold -hold_margin $repair(hold_margin)
set_dont_use [get_lib_cells $repair(hold_cells)]

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_cts -out_file [report_file 7_cts tree]
stage_report 7_cts

save_stage 7_cts
