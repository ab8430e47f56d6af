proc report_file {stage kind} {
  set folder [file join $::route_dir reports]
  file mkdir $folder
  return [file join $folder ${stage}_$kind.rpt]
}

# Cell area counts every instance but fillers, macros and taps included, as the
# placement's figure does. Utilization is that area over the core.
proc cell_area {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $units}]
  list [expr {$area / $units}] [expr {100.0 * $area / $units / $core_area}]
}

# Buffers, depth and widest fanout of the tree under a net
proc buffer_tree {net {depth 0}} {
  set buffers 0
  set deepest $depth
  set widest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    incr buffers
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [buffer_tree [$output getNet] [expr {$depth + 1}]] more below wide
      incr buffers $more
      set deepest [expr {max($deepest, $below)}]
      set widest [expr {max($widest, $wide)}]
    }
  }
  list $buffers $deepest [expr {max($widest, $loads)}]
}

# The rising clock's arrival at a pin, midway between early and late, as the
# port budgets take it
proc pin_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Each SRAM's clock pin ahead of the mean register arrival, at each corner
proc sram_leads {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set leads {}
    foreach corner {slow fast} {
      set lead [expr {[mean_clock_arrival core_clk $corner] - [pin_arrival [$inst getName]/clk core_clk $corner]}]
      lappend leads [format "%s %.1f ps" $corner $lead]
    }
    lappend lines "[$inst getName] clock ahead of the register mean: [join $leads {, }]"
  }
  return $lines
}

# Extracted parasitics reach the timer through a SPEF file, one read a corner
proc read_extraction {spef} {
  write_spef $spef
  read_corner_spef $spef
}

proc read_corner_spef {spef} {
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

# Setup at SS and hold at SS and FF, in ps, in func mode under the flow's
# constraints or in shift mode
proc slack_figures {{prefix ""}} {
  list [worst_slack -max -scene ${prefix}slow] [total_negative_slack -max -scene ${prefix}slow] \
    [worst_slack -min -scene ${prefix}slow] [total_negative_slack -min -scene ${prefix}slow] \
    [worst_slack -min -scene ${prefix}fast] [total_negative_slack -min -scene ${prefix}fast]
}

# The summary of a stage: one line of figures, also printed, then clocks, the
# scan enable tree and the worst paths. extra adds words to the line.
proc stage_report {stage {extra ""}} {
  lassign [slack_figures] setup_wns setup_tns hold_slow hold_slow_tns hold_fast hold_fast_tns
  lassign [cell_area] area utilization
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at SS, %.1f ps at FF (TNS %.1f, %.1f); cell area %.0f um2, utilization %.1f%%" \
    $stage $setup_wns $setup_tns $hold_slow $hold_fast $hold_slow_tns $hold_fast_tns $area $utilization]
  if {"shift_fast" in $::scenes} {
    lassign [slack_figures shift_] shift_setup shift_tns shift_hold_slow shift_hold_slow_tns shift_hold_fast
    append line [format "; shift mode setup WNS %.1f ps, hold WNS %.1f ps at SS, %.1f ps at FF" \
      $shift_setup $shift_hold_slow $shift_hold_fast]
  }
  if {$extra ne ""} { append line "; $extra" }
  puts $line

  set channel [open [report_file $stage summary] w]
  puts $channel $line
  puts $channel ""
  set enable [[[ord::get_db_block] findBTerm $::scan(enable)] getNet]
  lassign [buffer_tree $enable] buffers depth fanout
  puts $channel "$::scan(enable) tree: $buffers buffers and inverters, $depth levels, largest fanout $fanout"
  foreach corner {slow fast} {
    puts $channel [format "mean register arrival at %s: core_clk %.1f ps, ring_clk %.1f ps" $corner \
      [mean_clock_arrival core_clk $corner] [mean_clock_arrival ring_clk $corner]]
  }
  puts $channel [join [sram_leads] \n]
  close $channel

  foreach corner {slow fast} {
    report_clock_latency -corner $corner >> [report_file $stage summary]
  }
  report_clock_skew >> [report_file $stage summary]
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} > [report_file $stage setup]
  file delete [report_file $stage hold]
  foreach scene $::scenes {
    report_checks -path_delay min -corner $scene -group_path_count 10 -endpoint_path_count 1 \
      >> [report_file $stage hold]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file $stage limits]
}
