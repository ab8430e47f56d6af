
# ============================================================================
# GRADE 1G2: CORE_CLK AT 833 PS
# ============================================================================
# Read after the flow's own settings, in the grade's copy of them.
set sdc(func) constraints/pdcch_1g2_func.sdc

# VT PLAN
# SLVT twins of the LVT cells are offered to synthesis and to every repair step.
# Synthesis prices them as a little larger than LVT, so it takes them where the
# period asks for speed and not elsewhere. RVT stays barred as before.
lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
proc slvt_libs {corner} {
  set folder $::platform_dir/lib/NLDM
  list \
    $folder/asap7sc7p5t_AO_SLVT_${corner}_nldm_211120.lib.gz \
    $folder/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz \
    $folder/asap7sc7p5t_OA_SLVT_${corner}_nldm_211120.lib.gz \
    $folder/asap7sc7p5t_SIMPLE_SLVT_${corner}_nldm_211120.lib.gz \
    $folder/asap7sc7p5t_SEQ_SLVT_${corner}_nldm_220123.lib
}
lappend slow_libs {*}[slvt_libs SS]

# CLOCK GATES
# Clock gates stay out of the Vt swap with the tree's buffers, so that every
# cell of the tree has one Vt and its delay moves alike from corner to corner.
lappend dont_use ICG*_ASAP7_75t_SL
