# Writes the pin shapes of a layout as a settings line, so that another build's
# floorplan can place every pin exactly where this one has it.
read_db $::env(PIN_TABLE_DB)
set block [ord::get_db_block]

set rows {}
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rows [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$bpin getPlacementStatus]]
    }
  }
}
if {[llength $rows] == 0} { error "pin table: no pin shapes in $::env(PIN_TABLE_DB)" }

set channel [open $::env(PIN_TABLE_OUT) w]
puts $channel "\n# PINS OF [file tail $::env(PIN_TABLE_DB)], in database units"
puts $channel "set floorplan(pins) {"
foreach row $rows { puts $channel "  [list $row]" }
puts $channel "}"
close $channel
puts "pin table: [llength $rows] shapes written to $::env(PIN_TABLE_OUT)"
