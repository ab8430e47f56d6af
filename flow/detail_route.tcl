source flow/route_load.tcl
source flow/reports.tcl
open_stage 8_global_route
set ::clock_tree_built 1
read_constraints -global_routing

# DETAILED ROUTE
lassign [split $place(signal_layers) -] bottom top
detailed_route -output_drc [report_file 9_route drc] \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# VIOLATIONS
# The router's report lists each marker left, or is empty when none is.
set markers 0
set channel [open [report_file 9_route drc]]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $channel

save_stage 9_route

# REPORTS
# The database and DEF are written first, since extraction drops the router's
# patches.
extract_parasitics -ext_model_file $route(rc_rules)
read_extraction [stage_file 9_route spef]
stage_report 9_route "router DRC $markers"
