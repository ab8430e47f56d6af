source flow/load.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $synth_netlist
link_design $top
set_dont_use $dont_use
tool_hooks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# OUTLINE
# The core holds the synthesized cells and the macros at the planned utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $floorplan(utilization)}]

# Height in steps of 2.16 um (8 rows): the core's top then lies on the M4 track
# grid, so macros flush with it keep their pins on tracks.
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} { set site_master $found }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set height_step [expr {8 * $row_height}]
set core_height [expr {$height_step * round(sqrt($core_target / $floorplan(aspect)) / $height_step)}]
set core_width [expr {$site_width * round($core_target / $core_height / $site_width)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.0f%% gives a core of %.2f x %.2f um" \
  $cell_area $macro_area [expr {100 * $floorplan(utilization)}] $core_width $core_height]

# The outline was fixed at RTL freeze and no longer follows the netlist.
lassign $floorplan(core_size) core_width core_height
set margin $floorplan(core_margin)
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_script
read_constraints
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height [expr {$core_urx + $margin}] [expr {$core_ury + $margin}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} { um [[$inst getMaster] getWidth] }
proc macro_height {inst} { um [[$inst getMaster] getHeight] }

# Pins of every macro are on the west edge in R0, so MY turns them east. The y of
# each macro is a multiple of the M4 track pitch, so its pins stay on tracks.
proc on_sites {x} { expr {$::site_width * ceil($x / $::site_width - 1e-6)} }
set track_pitch [um [[[ord::get_db_tech] findLayer $floorplan(pin_layer)] getPitch]]
proc put_macro {inst x y orient} {
  set y [expr {$::track_pitch * round($y / $::track_pitch)}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  return [expr {$x + [macro_width $inst]}]
}

set re_buf [lmap bank {0 1 2 3} { find_macro u_re_buf_${bank}* }]
set est_mem [find_macro u_est_mem*]
set llr_bank [lmap bank {0 1 2} { find_macro u_llr_bank_${bank}* }]

# COLUMNS
# A column between macros or beside a core edge keeps the least macro gap. The
# equalizer column also holds the estimate memory beside that gap.
set macro_span 0.0
foreach inst [concat $re_buf [list [lindex $llr_bank 0] [lindex $llr_bank 2]]] {
  set macro_span [expr {$macro_span + [macro_width $inst]}]
}
set least [dict create]
foreach column $floorplan(columns) {
  dict set least $column $floorplan(macro_gap)
}
dict set least equalizer [expr {[macro_width $est_mem] + $floorplan(macro_gap)}]
set spare [expr {$core_width - $macro_span - [tcl::mathop::+ {*}[dict values $least]]}]
if {$spare < 0} {
  error [format "floorplan: the core is %.1f um too narrow for the macro columns" [expr {-$spare}]]
}
set width [dict create]
foreach column $floorplan(columns) {
  dict set width $column [expr {[dict get $least $column] + $spare * [dict get $floorplan(share) $column]}]
  puts [format "floorplan: %s column %.1f um" $column [dict get $width $column]]
}

# MACRO PLACEMENT
# RE buffer in back-to-back pairs, flush north: bank 0 faces the ingest band, banks
# 1 and 2 face each other across the write channel, bank 3 faces the equalizer.
set x [on_sites [expr {$core_llx + [dict get $width io_band]}]]
foreach {bank orient} {0 R0 1 MY} {
  set inst [lindex $re_buf $bank]
  set x [put_macro $inst $x [expr {$core_ury - [macro_height $inst]}] $orient]
}
set x [on_sites [expr {$x + [dict get $width re_channel]}]]
foreach {bank orient} {2 R0 3 MY} {
  set inst [lindex $re_buf $bank]
  set x [put_macro $inst $x [expr {$core_ury - [macro_height $inst]}] $orient]
}

# Estimate memory flush south at the west side of the equalizer, pins east. Its
# corner meets bank 3's, and the rows between them run on east and west.
put_macro $est_mem [on_sites $x] $core_lly MY

# LLR bank 2 stands in the middle of the height ahead of the east band, pins west.
set bank2 [lindex $llr_bank 2]
set x [on_sites [expr {$core_urx - [dict get $width east_band] - [macro_width $bank2]}]]
put_macro $bank2 $x [expr {$core_lly + ($core_height - [macro_height $bank2]) / 2}] R0

# LLR banks 0 and 1 share a column across the crossbar, flush north and south, pins east.
set bank0 [lindex $llr_bank 0]
set bank1 [lindex $llr_bank 1]
set x [on_sites [expr {$x - [dict get $width crossbar] - [macro_width $bank0]}]]
put_macro $bank0 $x [expr {$core_ury - [macro_height $bank0]}] MY
put_macro $bank1 $x $core_lly MY

# KEEP-OUTS
# Macros abut, stand flush with a core edge, or keep the least gap. A narrower gap
# gets a hard blockage, since its rows would be too short for taps and routes.
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc block_gap {x0 y0 x1 y1} {
  if {$x1 - $x0 > 0 && $y1 - $y0 > 0} {
    odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    puts [format "floorplan: blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
  }
}
set gap $floorplan(macro_gap)
foreach inst $macros {
  lassign [box_of $inst] ax0 ay0 ax1 ay1
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] bx0 by0 bx1 by1
    set overlap_y [expr {min($ay1, $by1) > max($ay0, $by0)}]
    set overlap_x [expr {min($ax1, $bx1) > max($ax0, $bx0)}]
    if {$overlap_y && $bx0 > $ax1 && $bx0 - $ax1 < $gap} {
      block_gap $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
    }
    if {$overlap_x && $by0 > $ay1 && $by0 - $ay1 < $gap} {
      block_gap [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
    }
  }
  if {$ax0 - $core_llx < $gap} { block_gap $core_llx $ay0 $ax0 $ay1 }
  if {$core_urx - $ax1 < $gap} { block_gap $ax1 $ay0 $core_urx $ay1 }
  if {$ay0 - $core_lly < $gap} { block_gap $ax0 $core_lly $ax1 $ay0 }
  if {$core_ury - $ay1 < $gap} { block_gap $ax0 $ay1 $ax1 $core_ury }
}

# ROWS AND TAPS
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $floorplan(row_halo) -halo_width_y $floorplan(row_halo)

# PINS
# CCE pins follow slot order from south to north over the whole east edge, with the
# handshake and tag in the middle between slots 2 and 3.
proc bus_bits {bus} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> name bit] && $name eq $bus} { lappend bits $bit }
  }
  lmap bit [lsort -integer $bits] { string cat $bus "\[$bit\]" }
}
set die_urx [expr {$core_urx + $margin}]
set data [bus_bits cce_data]
set half [expr {[llength $data] / 2}]
set cce_pins [concat [lrange $data 0 [expr {$half - 1}]] {cce_valid cce_ready cce_last} \
  [bus_bits cce_tag] [lrange $data $half end]]
set pitch [expr {$core_height / [llength $cce_pins]}]
set y [expr {$core_lly + $pitch / 2}]
foreach pin $cce_pins {
  place_pin -pin_name $pin -layer $floorplan(pin_layer) -location [list $die_urx $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# Each scan chain serves one band of the height, so its ports sit at that band.
set band [expr {$core_height / $scan(chains)}]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set y [expr {$core_lly + ($chain + 0.25) * $band}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $floorplan(pin_layer) -location [list 0 $y] -force_to_die_boundary
  set y [expr {$core_lly + ($chain + 0.75) * $band}]
  place_pin -pin_name "scan_out\[$chain\]" -layer $floorplan(pin_layer) -location [list 0 $y] -force_to_die_boundary
}

set west_pins [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match cce_* $name] || [string match scan_in* $name] || [string match scan_out* $name]} continue
  set name
}]
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers $floorplan(pin_layer) -ver_layers M5 -exclude top:* -exclude bottom:*

# A build that must fit another's slot takes that build's pin shapes instead, one
# for one, and fails on a port that the table leaves out.
if {[info exists floorplan(pins)]} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
  foreach row $floorplan(pins) {
    lassign $row name layer x_min y_min x_max y_max status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: the pin table names $name, which the design lacks" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus $status
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "floorplan: the pin table leaves out [$bterm getName]"
    }
  }
  puts "floorplan: [llength $floorplan(pins)] pin shapes taken from the pin table"
}

save_stage 1_floorplan
