source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $place_dir 6_place.def]

# Cells, macros and pins only, as the supply grid would cover them.
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  doc/images/pdcch_placed.png
