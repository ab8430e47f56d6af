
# ============================================================================
# GRADE 1G2: SCAN ENABLE ON THE TREE
# ============================================================================
# Read after the flow's own procedures, in the grade's copy of them.
# Func mode holds scan_en low, as sign-off does. The scenes of shift mode read
# the shift constraints with scan_en free, so that the tester's change between
# shift and capture is timed at 10 ns and its hold at the scan enable pins is
# repaired there.
proc read_constraints {source} {
  set_routing_layers -signal $::place(signal_layers) -clock $::place(clock_layers)
  set_mode func
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  for {set read 0} {$read <= $built} {incr read} {
    read_sdc $::sdc(func)
    read_parasitics $source
  }
  if {$built && [llength $::scenes] == [llength $::corners]} {
    read_sdc -mode shift $::sdc(shift)
    set_mode shift
    unset_case_analysis [get_ports $::scan(enable)]
    foreach corner $::corners {
      define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner]
      lappend ::scenes shift_$corner
    }
    set_mode func
    read_parasitics $source
  }
}

# ============================================================================
# GRADE 1G2: HOLD ON THE SHORT BRANCH
# ============================================================================
# The hold repair puts an end's delay where inserting it is cheapest, often
# right in front of the end, so that a long path into the same end pays for it
# too. The worst setup path of the grade's first layout ended in two delay
# cells (58 ps at SS) that only a path from one register into its last gate
# asked for. So before each hold repair, an end under grade(branch_setup) of
# setup slack gives up the delay cells in front of it, and the delay goes on
# the last pin of its short path that has the setup slack to carry it.

# Delay cells that stand alone between an end and its driver
proc end_delay_cells {end} {
  set cells {}
  set iterm [[ord::get_db_block] findITerm $end]
  if {$iterm eq "NULL"} { return $cells }
  while {true} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::repair(hold_cells)} break
    lappend cells [$inst getName]
    set iterm [$inst findITerm A]
  }
  return $cells
}

# Input pins of an end's worst hold path, nearest the end first, as far back
# as its launching register or input port
proc branch_pins {end} {
  set pins {}
  set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0]
  foreach point [lrange [lreverse [get_property $path_end points]] 1 end] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]] > 0 || [get_property [$pin instance] is_sequential]} break
    if {[get_property $pin direction] eq "input"} { lappend pins $name }
  }
  return $pins
}

# The driver of a pin's net
proc pin_driver {pin} {
  set net [[[ord::get_db_block] findITerm $pin] getNet]
  return [[[$net getFirstOutput] getInst] getName]
}

proc hold_on_branches {margin} {
  set ends {}
  set setup {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::grade(branch_setup) \
                      -group_path_count 5000 -endpoint_path_count 1 -scenes slow] {
    set end [get_full_name [get_property $path_end endpoint]]
    set cells [end_delay_cells $end]
    if {[llength $cells] == 0} continue
    dict set ends $end $cells
    dict set setup $end [get_property $path_end slack]
  }
  set removed [concat {*}[dict values $ends]]
  if {[llength $removed] == 0} {
    puts "hold on branches: no delay cell in front of an end under $::grade(branch_setup) ps of setup slack"
    return
  }
  # remove_buffers with no name strips every buffer, so the list is never empty here
  remove_buffers {*}$removed

  # A delay cell stays on a branch only if every path through it keeps the
  # setup slack that the end had with the cells in front of it. Its delay at SS
  # is three to six times that at FF, so the first pin that looks wide enough
  # may not be.
  set placed 0
  set left 0
  dict for {end cells} $ends {
    set floor [expr {max([dict get $setup $end], $::repair(setup_margin))}]
    set pins [branch_pins $end]
    set count 0
    while {[get_property [get_pins $end] slack_min] < $margin} {
      if {$count >= $::grade(branch_cells) || [llength $pins] == 0} {
        incr left
        break
      }
      set pin [lindex $pins 0]
      if {[get_property [get_pins $pin] slack_max] < $floor + $::grade(branch_reserve)} {
        set pins [lrange $pins 1 end]
        continue
      }
      set need [expr {$margin - [get_property [get_pins $end] slack_min]}]
      set cell [lindex $::repair(hold_cells) [expr {$need > 12.0 ? 1 : 0}]]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -buffer_name hold_branch -net_name hold_branch_net
      if {[get_property [get_pins $pin] slack_max] < $floor} {
        remove_buffers [pin_driver $pin]
        set pins [lrange $pins 1 end]
        continue
      }
      incr count
      incr placed
    }
  }
  puts [format "hold on branches: %d ends gave up %d delay cells, %d placed on short branches, %d ends left to the repair" \
    [dict size $ends] [llength $removed] $placed $left]
}

if {[info commands flow_repair_timing] eq ""} {
  rename repair_timing flow_repair_timing
  proc repair_timing {args} {
    set at [lsearch -exact $args -hold_margin]
    if {"-hold" in $args && $at >= 0} {
      hold_on_branches [lindex $args [expr {$at + 1}]]
    }
    flow_repair_timing {*}$args
  }
}
