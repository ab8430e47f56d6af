source flow/route_load.tcl
source flow/reports.tcl
open_stage 7_cts
set ::clock_tree_built 1
read_constraints -placement

# GLOBAL ROUTE
foreach {layers adjustment} $route(layer_adjustment) {
  set_global_routing_layer_adjustment $layers $adjustment
}
utl::teeStringBegin
global_route -verbose -congestion_report_file [report_file 8_global_route congestion] \
  -congestion_report_iter_step 0
set messages [utl::teeStringEnd]

# ANTENNAS
# The kit's technology LEF states no antenna rules and its library has no diode,
# so a violation found here ends the stage.
set antennas [check_antennas -report_file [report_file 8_global_route antennas]]
if {$antennas > 0} {
  error "global route: $antennas antenna violations and no diode to repair them"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair(setup_margin)
unset_dont_use [get_lib_cells $repair(hold_cells)]
repair_timing -hold -hold_margin $repair(hold_margin)
set_dont_use [get_lib_cells $repair(hold_cells)]
detailed_placement
utl::teeStringBegin
global_route -end_incremental
append messages [utl::teeStringEnd]
check_placement -verbose
global_connect

# OVERFLOW
# The router stops with an error where gcell edges are left short of real
# tracks. What stays over the capacity left after the adjustments is taken from
# its last congestion table, and detailed routing may still use it.
set over_adjusted ""
foreach line [split $messages \n] {
  regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> over_adjusted
}
if {$over_adjusted eq ""} {
  error "global route: no congestion table found in the router's messages"
}

# REPORTS
estimate_parasitics -global_routing
stage_report 8_global_route "overflow 0, $over_adjusted gcell edges over the adjusted capacity"
save_stage 8_global_route

# Detailed routing follows only with timing nearly met.
lassign [slack_figures] setup_wns setup_tns hold_slow hold_slow_tns hold_fast
lassign [slack_figures shift_] shift_setup shift_tns shift_hold_slow shift_hold_slow_tns shift_hold_fast
set hold_wns [expr {min($hold_slow, $hold_fast, $shift_hold_slow, $shift_hold_fast)}]
if {$setup_wns < $route(worst_setup) || $hold_wns < $route(worst_hold)} {
  error "global route: setup WNS $setup_wns ps, hold WNS $hold_wns ps; not ready for detailed routing"
}
