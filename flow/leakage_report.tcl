# Leakage of a routed layout at one corner, in total and by Vt, in a session of
# that corner alone. Leakage does not depend on activity, so none is read.
set corner $::env(LEAKAGE_CORNER)
set corners [list $corner]
source flow/route_load.tcl

read_db $::env(LEAKAGE_DB)
set ::clock_tree_built 1
read_sdc $sdc(func)

# A cell without its Liberty would count as no leakage.
set unread {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {[llength [get_lib_cells -quiet */$master]] == 0} { lappend unread $master }
}
if {[llength $unread]} { error "leakage: no Liberty for [llength $unread] masters, such as [lrange $unread 0 4]" }

set by_vt [dict create]
set total 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} { set vt macro }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {![dict exists $by_vt $vt]} { dict set by_vt $vt 0.0 }
  dict set by_vt $vt [expr {[dict get $by_vt $vt] + $leakage}]
  set total [expr {$total + $leakage}]
}
puts [format "leakage: %s at %s, %.3f mW in all" [file tail $::env(LEAKAGE_DB)] $corner [expr {$total * 1e3}]]
dict for {vt leakage} $by_vt {
  puts [format "leakage: %-6s %.3f mW" $vt [expr {$leakage * 1e3}]]
}
