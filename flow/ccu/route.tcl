source flow/lib/flow.tcl
source flow/lib/checks.tcl

foreach partition $partitions {
  read_partition_views $partition
}
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# global route and repair on its parasitics
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so they are read again on
# each global route's parasitics. The incremental global route around the
# repair stopped with GRT-0229 (an edge usage of 65534 against a limit of
# 3400) on the trial of route-3, so every net is routed again after each
# repair. On the trial of route-4 the second route moved long nets enough to
# open a slew of 1.3 ns on a scan input and 30 ps more on the ordering loop,
# so the repair runs twice. The scan enable is left free in the repair,
# because held at zero it hid the enable's own nets, which sign-off read up
# to 411 ps of slew on route-5 trial 2.
proc repair_on_global_route {round} {
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::build_dir/reports/congestion_$round.rpt
  estimate_parasitics -global_routing
  read_constraints
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  limit_partition_pin_slew
  repair_design -slew_margin $::route_slew_margin -cap_margin $::route_slew_margin
  repair_timing -setup -setup_margin $::route_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $::hold_margin
  connect_supplies
  detailed_placement
  check_placement
}
# The margin covers most of the detailed route's loss, which was 42 ps on
# route-5 trial 2 (-15.1 ps at global route, -57.1 ps at sign-off); the
# top's ECO stage repairs the rest on extracted wires.
set route_setup_margin 25
# Slew and load take the ECO stage's margin here. Repaired to the limit on
# these estimates, 157 nets of route-7's first route were within 20% of it
# once extracted, and the ECO stage's 220 slew buffers on them were then read
# without wires by its setup repair.
set route_slew_margin 20
repair_on_global_route 1
repair_on_global_route 2

# the last global route, on the repaired placement
# Overflow here is an error: detailed routing starts only without it.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt
check_antennas

report_stage route_global -global_routing
save_stage route_global
save_picture $build_dir/route_global.png
