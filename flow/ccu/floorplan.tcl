source flow/lib/flow.tcl
source flow/lib/scan.tcl

# partition views
foreach partition $partitions {
  read_partition_views $partition
}

read_verilog $build_dir/synth.v
link_design $design
read_constraints

# scan flops
swap_scan_flops

# partitions in one row, each origin on the sites and on the M4 and M5 tracks
# of the top, so that the partitions' pins stand on tracks the router can
# reach: x on 0.432 um (8 sites, 9 M5 tracks) and y on 2.16 um (8 rows,
# 45 M4 tracks)
set site_height 0.270
set site_width 0.054
set partition_step_x 0.432
set partition_step_y 2.16
# up to the next multiple of step
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set south_edge [snap $south_strip_um $partition_step_y]
set x [snap $side_margin_um $partition_step_x]
set origins {}
set row_height 0.0
foreach name $partition_row {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  lappend origins $x
  set right [expr {$x + [microns [$master getWidth]]}]
  set row_height [expr {max($row_height, [microns [$master getHeight]])}]
  set x [snap [expr {$right + $channel_um}] $partition_step_x]
}
set north_edge [snap [expr {$south_edge + $row_height}] $site_height]
set die_width [snap [expr {$right + $side_margin_um}] [expr {2 * $site_width}]]
set die_height [snap [expr {$north_edge + $north_strip_um}] $site_height]
# The rows stop one row short of the south and north edges: with rows down
# to the die's edge, the bottom VSS rail lay half outside it, pdngen dropped
# its 74 via stacks (PDN-0195), and sign-off found the bottom row's filler,
# tap and end cells (369 pins and shapes) cut off from VSS on route-5.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $site_height $die_width [expr {$die_height - $site_height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, partition row %.3f to %.3f um" \
  $die_width $die_height $south_edge $north_edge]

foreach name $partition_row x $origins {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $south_edge]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - [dbu $partition_halo_um]}] [expr {[$box yMin] - [dbu $partition_halo_um]}] \
    [expr {[$box xMax] + [dbu $partition_halo_um]}] [expr {[$box yMax] + [dbu $partition_halo_um]}]
}

# pins
# Scheduler port p sits above bank p, L2 under the miss partition with clk in
# the middle of the south edge, and the rest on the west edge.
proc span {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box xMax]]]
}
foreach port {0 1 2 3} {
  lassign [span u_bank$port] left right
  set_io_pin_constraint -pin_names [get_ports sched${port}_*] -region top:$left-$right
}
lassign [span u_miss] left right
set centre [snap [expr {$die_width / 2.0}] 0.048]
set_io_pin_constraint -pin_names [get_ports l2_*] -region bottom:$left-$right
place_pin -pin_name clk -layer $vertical_pin_layer -location [list $centre 0] \
  -pin_size {0.024 0.096} -force_to_die_boundary
# The partition row reaches both side edges, so the west pins stand beside
# the strips, the update port beside the south strip where its register is.
set_io_pin_constraint -pin_names [get_ports upd_*] -region left:0-$south_edge
set west {}
foreach pattern {apb_* scan_* pclk rst_n presetn} {
  lappend west {*}[get_ports $pattern]
}
set_io_pin_constraint -pin_names $west -region left:$north_edge-$die_height
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -exclude bottom:[expr {$centre - 1.0}]-[expr {$centre + 1.0}]

# rows, taps and supply
# The top takes the partitions' tap master. Sign-off counts as taps only the
# masters that the top places, and with the top's own flavour every well
# inside the partitions read as untapped (1,076 on route-5 trial 2).
insert_taps $partition_halo_um
source flow/ccu/grid.tcl

save_stage floorplan
