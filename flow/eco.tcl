source flow/route_load.tcl
source flow/reports.tcl
open_stage 9_route
set ::clock_tree_built 1
read_constraints -global_routing

# TIMING ON THE ROUTES
extract_parasitics -ext_model_file $route(rc_rules)
read_extraction [stage_file 9_eco spef]
lassign [slack_figures] setup_before setup_tns hold_slow hold_slow_tns hold_fast
lassign [slack_figures shift_] shift_setup shift_tns shift_hold_slow shift_hold_slow_tns shift_hold_fast
set hold_before [expr {min($hold_slow, $hold_fast, $shift_hold_slow, $shift_hold_fast)}]
puts [format "9_eco: before the ECO, setup WNS %.1f ps at SS, hold WNS %.1f ps over SS and FF in both modes" \
  $setup_before $hold_before]

if {$hold_before >= $eco(hold_margin)} {
  save_stage 9_eco
  stage_report 9_eco "no ECO, hold above the $eco(hold_margin) ps margin"
  exit
}

# Cells by name with master, location and orientation, and nets by name with
# their pins, to find what the repair touched
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set block [ord::get_db_block]
set places_before [cell_places]
set pins_before [net_pins]

# HOLD REPAIR
# Nets that the repair changes are timed on estimates, the others keep their
# extracted parasitics. One pass mends the ends under the margin. Later passes
# pad ends that already meet it, which took 1,550 buffers for a single failing
# end on this block.
global_route -start_incremental
unset_dont_use [get_lib_cells $repair(hold_cells)]
repair_timing -hold -hold_margin $eco(hold_margin) -setup_margin $repair(setup_margin) -max_passes 1
set_dont_use [get_lib_cells $repair(hold_cells)]

# LEFTOVER ENDS
# The repair leaves some ends under the margin (RSZ-0064), such as a port input
# whose register sits late in the tree. Each gets a buffer at its pin, as long
# as setup keeps the flow's margin.
proc short_hold_ends {margin} {
  set pins {}
  foreach scene $::scenes {
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 \
                        -endpoint_path_count 1 -scenes $scene] {
      set pin [get_full_name [get_property $path_end endpoint]]
      if {$pin ni $pins} { lappend pins $pin }
    }
  }
  return $pins
}

set padded 0
for {set round 0} {$round < $eco(pad_rounds)} {incr round} {
  set pins [short_hold_ends $eco(hold_margin)]
  if {[llength $pins] == 0} break
  foreach pin $pins {
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup < $repair(setup_margin) + 30.0} {
      puts [format "9_eco: %s left under the hold margin, setup slack %.1f ps" $pin $setup]
      continue
    }
    insert_buffer -buffer_cell $eco(pad_buffer) -load_pins [get_pins $pin] \
      -buffer_name hold_pad_$padded -net_name hold_pad_net_$padded
    incr padded
  }
}
puts "9_eco: $padded buffers placed at ends that the repair left under the margin"

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move and the other
# wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# WIRES OF TOUCHED NETS
set touched {}
set changed 0
set places_after [cell_places]
dict for {name where} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $where} continue
  if {[dict exists $places_before $name]} { incr changed }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
set added [expr {[dict size $places_after] - [dict size $places_before]}]
puts "9_eco: $added cells added, $changed resized or moved, [dict size $touched] nets touched, $destroyed of them still wired"

global_route -end_incremental

# DETAILED ROUTE
lassign [split $place(signal_layers) -] bottom top
detailed_route -output_drc [report_file 9_eco drc] \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

set markers 0
set channel [open [report_file 9_eco drc]]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $channel

# Extraction stops on the shorts that violations can leave, so the count is
# judged before it.
save_stage 9_eco
if {$markers > 0} {
  error "eco: $markers router DRC violations in [report_file 9_eco drc]"
}

# REPORTS
extract_parasitics -ext_model_file $route(rc_rules)
read_extraction [stage_file 9_eco spef]
stage_report 9_eco "router DRC $markers; $added cells added for hold"

# Setup must stay within the flow's limit for detailed routing.
set setup_after [lindex [slack_figures] 0]
if {$setup_after < $route(worst_setup)} {
  error [format "eco: setup WNS %.1f ps, under the limit of %.1f ps" $setup_after $route(worst_setup)]
}
