source flow/settings.tcl

set file_list rtl/files.f
if {[info exists ::env(RTL_FILE_LIST)]} { set file_list $::env(RTL_FILE_LIST) }
set out_dir build/synth

set_thread_count $threads

# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the SRAM views come last.
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_dont_use [concat $dont_use {SDF*_ASAP7*}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# SOURCES
proc list_words {path} {
  set folder [file dirname $path]
  set channel [open $path]
  set words {}
  foreach line [split [read $channel] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
      if {[string match +incdir+* $word]} {
        lappend words -include [string range $word 8 end]
      } elseif {[file pathtype $word] eq "relative" && ![file exists $word]} {
        lappend words [file join $folder $word]
      } else {
        lappend words $word
      }
    }
  }
  close $channel
  return $words
}
read_rtl -top $top {*}[list_words $file_list]

# SETTINGS
# Registers stay as written, constant and equal ones too, so that sign-off's check
# against the RTL can pair them before the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -min_bits 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc(func)

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

# RESULTS
write_netlist $out_dir/pdcch.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
