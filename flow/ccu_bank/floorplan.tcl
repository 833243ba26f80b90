set tags [instances_of fakeram_32x46]
set rams [instances_of fakeram_256x64]
set tag_master [[lindex $tags 0] getMaster]
set ram_master [[lindex $rams 0] getMaster]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

# core size
# utilization = standard-cell area / (core area - macro area with halos)
set column_area [expr {($ram_width + $macro_halo) * (2 * $ram_height + 2.16 + $macro_halo)}]
set tag_area [expr {(2 * $tag_width + 2 * $macro_halo) * (2 * $tag_height + $macro_halo)}]
set macro_area [expr {2 * $column_area + $tag_area}]
set cell_area [standard_cell_area]
set core_width [expr {($cell_area / $utilization + $macro_area) / $core_height}]

# floor set by the macros, with 5 um of logic between facing pin sides
set pin_room 5.0
set least_width [expr {2 * ($ram_width + $macro_halo + $pin_room) + 2 * ($tag_width + $macro_halo)}]
if {$core_width < $least_width} {
  puts [format "core width raised from %.2f to %.2f um to fit the macros" $core_width $least_width]
  set core_width $least_width
}
set site_width 0.054
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts [format "core %.2f x %.2f um, cells %.1f um2, macros with halos %.1f um2" \
  $core_width $core_height $cell_area $macro_area]

# the die margin keeps the outer rails and their vias inside the die, and at
# 2.16 um it is a whole number of rows, sites and M4 and M5 tracks
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# data srams
# fakeram pins are all on the west side in R0, so the west column is mirrored
# to face the centre. The lowest read pin of an sram lies 0.048 um above its
# edge, too close for a via beside an sram abutting below, so the srams of a
# column stand 2.16 um apart (a whole number of rows and M4 tracks).
set top_row [expr {$margin + $core_height - $ram_height}]
set bottom_row [expr {$top_row - $ram_height - 2.16}]
set east_x [expr {$margin + $core_width - $ram_width}]
foreach inst $rams location [list \
    [list $margin $top_row] [list $margin $bottom_row] [list $east_x $top_row] [list $east_x $bottom_row]] \
    orient {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
}

# tag srams
# two back-to-back pairs, one above the other, lowered a few nm from the edge
# onto the M4 tracks
set centre [expr {$margin + $core_width / 2}]
set upper_row [expr {floor(($margin + $core_height - $tag_height) / 0.048) * 0.048}]
set lower_row [expr {floor(($upper_row - $tag_height) / 0.048) * 0.048}]
set tag_left [expr {$centre - $tag_width}]
foreach inst $tags \
    location [list [list $tag_left $upper_row] [list $centre $upper_row] \
      [list $tag_left $lower_row] [list $centre $lower_row]] \
    orient {R0 MY R0 MY} {
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
}

# halos and taps
insert_taps $macro_halo

# pins
set low_half {}
set high_half {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend low_half "rsp_data\[$bit\]"
  lappend high_half "rsp_data\[[expr {$bit + 128}]\]"
}
set west_edge $margin
set east_edge [expr {$margin + $core_width}]
set tag_west [expr {$centre - $tag_width - 1}]
set tag_east [expr {$centre + $tag_width + 1}]
set_io_pin_constraint -region top:$tag_west-$tag_east \
  -pin_names [get_ports {req_* slot_* rsp_valid rsp_port* rsp_hit}]
set_io_pin_constraint -region top:$west_edge-$tag_west -pin_names $low_half
set_io_pin_constraint -region top:$tag_east-$east_edge -pin_names $high_half
set_io_pin_constraint -region bottom:$west_edge-[expr {$centre - 1}] \
  -pin_names [get_ports {fill_*}]
set_io_pin_constraint -region bottom:[expr {$centre + 1}]-$east_edge \
  -pin_names [get_ports {miss_* retry_* upd_* sweep_* scan_* rst_n bank_id*}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.438} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

build_power_grid $macro_halo
