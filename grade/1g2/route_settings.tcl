
# ============================================================================
# GRADE 1G2: CORNERS
# ============================================================================
# Every corner reads the SLVT twins beside the LVT cells.
set corner_libs [dict create \
  slow [concat [kit_libs SS] [slvt_libs SS] $macro_libs] \
  fast [concat [kit_libs FF] [slvt_libs FF] $macro_libs] \
  typical [concat [kit_libs TT] [slvt_libs TT] $macro_libs]]

# FILL
# SLVT cells take SLVT fillers beside them.
lappend route(fillers) FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# HOLD ECO
# The grade's first sign-off read 2.7 ps less hold than the flow at an SRAM data
# pin at FF (9.4 against 12.1 ps), so the ECO aims further past the 10 ps kept.
set eco(hold_margin) 15.0

# HOLD ON THE SHORT BRANCH
set grade(branch_setup) 40.0             ;# ps at SS; ends under it keep no delay cell in front
set grade(branch_reserve) 20.0           ;# ps of setup slack left on the branch beyond the delay
set grade(branch_cells) 4                ;# delay cells at most for one end
