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
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# spares
set spares [insert_spares $spare_share $partition_halo_um]
stitch_scan_chains $scan_chains

# the top's scan inputs, and its pclk chain
# The top's own chains are stitched after buffer_ports, so on route-5
# scan_in[3] met its chain's first flop with no buffer between. Each of the
# four gets a buffer at its port. The constraints time scan_in[3] and
# scan_out[3] on pclk, so chain 3 must hold the pclk registers.
set block [ord::get_db_block]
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
