set corners typical
source flow/route_load.tcl
source flow/reports.tcl
open_stage 10_final
set ::clock_tree_built 1
read_constraints -global_routing
read_spef [stage_file 10_final spef]

# CLOCK PIN SLEW
# Sign-off holds every register and macro clock pin to its slew limit at TT.
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "10_final at TT: largest clock pin slew %.1f ps at %s; mean register arrival core_clk %.1f ps, ring_clk %.1f ps" \
  $worst $worst_pin [mean_clock_arrival core_clk typical] [mean_clock_arrival ring_clk typical]]
puts $line
set channel [open [report_file 10_final typical] w]
puts $channel $line
puts $channel [format "setup WNS %.1f ps, hold WNS %.1f ps at TT" [worst_slack -max -scene typical] [worst_slack -min -scene typical]]
close $channel
report_clock_latency -corner typical >> [report_file 10_final typical]
