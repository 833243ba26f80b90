source flow/lib/flow.tcl
source flow/lib/spares.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

foreach partition $partitions {
  read_partition_views $partition
}
load_stage floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# the functional constraints hold scan_en at 0, and port buffering and repair
# pass over a constant net, so the flow frees it and scan_en gets its tree
unset_case_analysis [get_ports scan_en]

# global placement in the strips and channels
remove_buffers
buffer_ports

# update registers at the miss partition's update pins
# Each of them drives the same pins in all five partitions, so placement put
# it at the west end of their span, beside its input port: on route-8
# u_update.base_q[24] stood at x 42 um, and the ordering loop from it to
# u_miss/upd_base[24] crossed 170 um of the south strip (-10.2 ps at global
# route). They are held beside their miss pins in the strip through global
# placement, and legalised with the rest.
set block [ord::get_db_block]
set update_registers {}
foreach cell [get_fanin -to [get_pins u_miss/upd_*] -startpoints_only -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match u_update.* [$inst getName]]} {
    continue
  }
  set xs {}
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
                 -endpoints_only -flat] {
    if {[string match u_miss/* [get_full_name $pin]]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
    }
  }
  lappend update_registers [list $inst [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]]
}
set index 0
foreach entry [lsort -integer -index 1 $update_registers] {
  lassign $entry inst x
  set row [expr {$index % $update_register_rows}]
  set column [expr {$index / $update_register_rows}]
  $inst setLocation [expr {$x + [dbu [expr {($column - 2) * $update_register_pitch_um}]]}] \
    [dbu [expr {$update_register_y_um + $row * $update_register_pitch_um}]]
  $inst setPlacementStatus FIRM
  incr index
}
puts "update registers held at the miss partition's pins: $index"

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach entry $update_registers {
  [lindex $entry 0] setPlacementStatus PLACED
}

# spares
set spares [insert_spares $spare_share $partition_halo_um]
stitch_scan_chains $scan_chains

# the top's scan inputs, and its pclk chain
# The top's own chains are stitched after buffer_ports, so on route-5
# scan_in[3] met its chain's first flop with no buffer between. Each of the
# four gets a buffer at its port. The constraints time scan_in[3] and
# scan_out[3] on pclk, so chain 3 must hold the pclk registers.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set outer [$port getNet]
  set inner [odb::dbNet_create $block scan_in_${chain}_buffered]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block \
    [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt] scan_in_buffer_$chain]
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
set last [[[[$block findInst scan_out_buffer_3] findITerm A] getNet] getFirstOutput]
if {[clock_source [$last getInst]] ne "pclk"} {
  utl::error FLW 30 "scan chain 3 ends on [[$last getInst] getName], which pclk does not clock"
}
connect_supplies

# legalisation and repair
detailed_placement
estimate_parasitics -placement
limit_partition_pin_slew
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies

# checks, with the functional constraints whole again
set_case_analysis 0 [get_ports scan_en]
check_unconstrained
check_supplies
check_macros

report_stage place
report_spares $spares $build_dir/reports/spares.txt
save_stage place
save_picture $build_dir/place.png
