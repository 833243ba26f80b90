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
