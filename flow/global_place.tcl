source flow/load.tcl
open_stage 3_scan_swap
read_constraints

# PORT BUFFERS
buffer_ports

global_placement -timing_driven -routability_driven -density $place(density) \
  -random_seed $place(seed)

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_global_place
