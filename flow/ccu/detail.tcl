source flow/lib/flow.tcl
source flow/lib/checks.tcl

foreach partition $partitions {
  read_partition_views $partition
}
set ::clock_tree_built 1
load_stage route_global
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# fill
set fill_cells {}
foreach vt $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
connect_supplies
check_placement

# detailed route
# This route feeds the ECO stage's extraction only, and the ECO routes every
# net again, so it stops after the first pass, which lays out every net's
# wires: on route-5 trial 2 that pass took 21 of the route's 93 minutes, and
# the later passes only cleared its markers locally.
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -output_maze $build_dir/maze.log -drc_report_iter_step 5 -droute_end_iter 1 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $build_dir/reports/route_antennas.txt

save_stage route
report_stage route -global_routing
set stream [open $build_dir/reports/route.txt a]
puts $stream "detailed route violations $violations"
close $stream
save_picture $build_dir/route.png
