set route_dir build/route

# CORNERS
# The SRAM views are typical only and serve every corner.
proc kit_libs {corner} {
  set folder $::platform_dir/lib/NLDM
  list \
    $folder/asap7sc7p5t_AO_${::vt}VT_${corner}_nldm_211120.lib.gz \
    $folder/asap7sc7p5t_INVBUF_${::vt}VT_${corner}_nldm_220122.lib.gz \
    $folder/asap7sc7p5t_OA_${::vt}VT_${corner}_nldm_211120.lib.gz \
    $folder/asap7sc7p5t_SIMPLE_${::vt}VT_${corner}_nldm_211120.lib.gz \
    $folder/asap7sc7p5t_SEQ_${::vt}VT_${corner}_nldm_220123.lib \
    $folder/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
}
set corner_libs [dict create \
  slow [concat [kit_libs SS] $macro_libs] \
  fast [concat [kit_libs FF] $macro_libs] \
  typical [concat [kit_libs TT] $macro_libs]]

# CLOCK TREE
set cts(wire_layer) M5                   ;# estimates of clock wires
set cts(buffers) {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts(root_buffer) BUFx24_ASAP7_75t_L
set cts(max_skew) 40
set cts(gate_late) 15                    ;# ps at SS, registers behind a clock gate against the mean
set cts(max_slew) 50                     ;# SS; sign-off allows 60 ps at TT
set cts(sram_lead) 60                    ;# SRAM clock pins ahead of the register leaves
set cts(ring_delay_buffer) BUFx4_ASAP7_75t_L
set cts(tap_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(sram_gate) ICGx5_ASAP7_75t_L     ;# each drives one 25 fF macro clock pin

# REPAIR
set repair(setup_margin) 10
set repair(hold_margin) 15                ;# ps; see the hold ECO below
# The kit's delay cells give a hold delay in one cell where a chain of buffers
# would take several. They are kept out of every other step.
set repair(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# GLOBAL ROUTE
# Reserve on each layer for detailed routing. M2 takes the cells' pin access.
# The first routes crowd the vertical tracks east of the LLR banks and over LLR
# bank 2, so M3 keeps more than the layers above.
set route(layer_adjustment) {M2 0.5 M3 0.3 M4-M7 0.2}
set route(worst_setup) -10.0             ;# least slack at SS, in ps, for detailed routing
set route(worst_hold) -5.0               ;# at SS and FF, in both modes

# HOLD ECO
# The chip times four instances flat, where hold inside a block reads 4 to 6 ps
# worse than in the block alone, so the block keeps at least 10 ps at SS and FF.
set eco(hold_margin) 12.0                ;# least hold slack at SS and FF, both modes, after detailed routing
set eco(pad_buffer) BUFx2_ASAP7_75t_L    ;# at ends that the repair leaves under the margin
set eco(pad_rounds) 3

# DETAILED ROUTE AND FILL
# The clock-gate wrapper's RVT gate needs RVT fillers beside it.
set route(fillers) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set route(rc_rules) $platform_dir/rcx_patterns.rules
