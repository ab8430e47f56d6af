source flow/route_load.tcl
source flow/reports.tcl

# Release 1.1's routed layout, with its extraction
open_stage 10_final
set base_spef [stage_file 10_final spef]
set ::route_dir $::env(ECO_DIR)/route
file mkdir $::route_dir
set ::clock_tree_built 1
read_constraints -global_routing
read_corner_spef $base_spef
lassign [slack_figures] setup_before
puts [format "eco: release 1.1 setup WNS %.1f ps at SS" $setup_before]

set block [ord::get_db_block]
source $::env(ECO_MAPPING)
source $::env(ECO_HOOKS)

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# EDITS
# Each used spare's inputs leave its tie net for the nets that the mapping names,
# and its output drives a net of its own or one that its old driver has released.
# A rewired pin leaves the net that the mapping expects it on.
global_route -start_incremental
set touched {}
set lost {}
set spares_used {}
foreach edit $eco_edits {
  switch [lindex $edit 0] {
    spare {
      lassign $edit kind name connections output
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no spare $name" }
      $inst setDoNotTouch 0
      foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} {
          error "eco: $name/$pin is not on a tie net"
        }
        dict set touched [$tie getName] 1
        dict set lost [$tie getName] 1
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect [find_net $net_name]
        dict set touched $net_name 1
      }
      set net [$block findNet $output]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $output]
        $net setSigType SIGNAL
      } else {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { error "eco: $output is still driven by [[$iterm getInst] getName]" }
        }
      }
      [$inst findITerm Y] connect $net
      $inst setDoNotTouch 1
      dict set touched $output 1
      lappend spares_used $name
    }
    release {
      lassign $edit kind name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      if {[[$iterm getNet] getName] ne $net_name} {
        error "eco: $name/$pin drives [[$iterm getNet] getName], not $net_name"
      }
      $iterm disconnect
      dict set touched $net_name 1
      dict set lost $net_name 1
    }
    split {
      lassign $edit kind name pin net_name split_name
      set iterm [[$block findInst $name] findITerm $pin]
      if {[[$iterm getNet] getName] ne $net_name} {
        error "eco: $name/$pin drives [[$iterm getNet] getName], not $net_name"
      }
      $iterm disconnect
      set net [odb::dbNet_create $block $split_name]
      $net setSigType SIGNAL
      $iterm connect $net
      dict set touched $net_name 1
      dict set touched $split_name 1
      dict set lost $net_name 1
    }
    rewire {
      lassign $edit kind name pin old_name new_name
      set iterm [[$block findInst $name] findITerm $pin]
      if {[[$iterm getNet] getName] ne $old_name} {
        error "eco: $name/$pin is on [[$iterm getNet] getName], not $old_name"
      }
      $iterm disconnect
      $iterm connect [find_net $new_name]
      dict set touched $old_name 1
      dict set lost $old_name 1
      dict set touched $new_name 1
    }
    default { error "eco: unknown edit [lindex $edit 0]" }
  }
}

foreach name $spares_used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_low [[$iterm getNet] getName]]} {
      error "eco: [$iterm getName] is still tied"
    }
  }
}

# WIRES
# Nets that lost a pin lose their wires. Nets that only gained pins keep theirs,
# and the router adds the new branches. Touched nets are kept to M2 to M4, so that
# the layers above keep release 1.1's masks, except those that the mapping could
# not avoid with wires above M4, which a layer range would have routed anew.
set destroyed 0
foreach name [dict keys $lost] {
  set wire [[find_net $name] getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
set low_nets {}
foreach name [dict keys $touched] {
  if {$name ni $eco_held_nets} { lappend low_nets $name }
}
net_layer_range [get_nets $low_nets] M2 M4
puts "eco: [llength $spares_used] spares used, [dict size $touched] nets touched, $destroyed of them were wired"
global_route -end_incremental

lassign [split $place(signal_layers) -] bottom top
detailed_route -output_drc [report_file 10_final drc] \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

set markers 0
set channel [open [report_file 10_final drc]]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $channel

# Nothing may be added, removed, moved or resized.
set places_after [cell_places]
if {$places_after ne $places_before} {
  error "eco: cells changed in number, master or place"
}

# FINAL VIEWS
global_connect
save_stage 10_final
write_verilog -remove_cells [concat $tap_master $route(fillers)] [stage_file 10_final v]
if {$markers > 0} {
  error "eco: $markers router DRC violations in [report_file 10_final drc]"
}

# REPORTS
extract_parasitics -ext_model_file $route(rc_rules)
read_extraction [stage_file 10_final spef]
stage_report 10_final "router DRC $markers; [llength $spares_used] spares used, [dict size $touched] nets rerouted"

# Paths through the new logic, worst setup at SS and worst hold at SS and FF in each mode
set channel [open [report_file 10_final eco_paths] w]
set new_nets [get_nets eco_*]
foreach scene $::scenes {
  foreach {kind delay} {setup max hold min} {
    if {$kind eq "setup" && ![string match *slow $scene]} continue
    foreach path [find_timing_paths -through $new_nets -path_delay $delay -scenes $scene \
                    -group_path_count 20 -endpoint_path_count 1] {
      set line [format "%-11s %-5s %8.1f ps  %s -> %s" $scene $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts $channel $line
    }
  }
}
close $channel
puts "eco: paths through the new logic in [report_file 10_final eco_paths]"
