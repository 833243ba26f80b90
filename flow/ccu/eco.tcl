source flow/lib/flow.tcl
source flow/ccu/estimate.tcl

foreach partition $partitions {
  read_partition_views $partition
}
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# parasitics of the routed wires
# The port budgets' reference register is picked again on them. The scan
# enable is left free, so that the repair sees the scan inputs' hold and the
# enable's slew.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
limit_partition_pin_slew

proc slack_lines {label} {
  set lines {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-6s %-5s setup wns %7.1f ps, tns %9.1f ps, hold wns %7.1f ps, tns %9.1f ps" \
      $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  return $lines
}
set report [slack_lines routed]
sta::redirect_file_begin $build_dir/reports/eco_routed.txt
foreach corner $corners {
  puts "\n$corner corner"
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# cells and nets before the edits
remove_fillers
global_route -start_incremental
set signatures [net_signatures]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# repair
# The hold repair keeps setup slack on the paths that it lengthens, so that
# it puts no buffer ahead of a clock gate's enable that the setup repair has
# just mended.
# A net that the repair adds or changes loses its extracted parasitics, and
# the repair then reads it as bare pins: on route-6 a buffer that it added
# (wire15315) drove 42.6 fF once routed, on a path that then missed setup by
# 24.5 ps, and setup read +10.4 ps after the repair against -38.7 ps on the
# final wires. The global route's estimates can't stand in for those nets
# alone (the repair stopped with EST-0104 on a probe that read the extracted
# parasitics over them), so setup is repaired by sizing alone, as in the
# partitions, which leaves every net's wires as extracted, and to twice the
# old margin; the nets that the slew and hold repairs change get wires
# estimated from their pins before the repairs that follow them read them
# (route-7's slew repair changed 147 nets). Slew too: at a margin of 10%,
# sign-off read six pins of route-6 between 320 and 330 ps on long nets that
# the repair had left alone.
#
# The slew repair itself reads the nets that it adds by the library's wire
# load (EST-0027: the routed top has no placement estimate, and one would
# replace the extracted wires), that is as bare pins. On route-10 it drove
# 110 um of new wire with a BUFx2 (wire18144), which sign-off read at 41 fF
# and 383 ps at the slow corner. Its two smallest buffers are therefore kept
# from it, and it runs twice: the second round reads the first round's nets
# through their estimates and mends what they break.
#
# Estimates of new nets over 20 um are scaled at the slow corner by the
# routed-to-estimated wire ratio that route-9 and route-10 gave those nets:
# about 1.3 over all of them and up to 2.0 on the repair's long two-pin
# nets, routed around the old wires (the three nets of route-10's slew
# misses read 1.7 to 2.0 times their estimate). Slew and setup are judged at the slow
# corner, so the largest ratio, 2, stands there; hold is judged on the
# estimates unscaled at the fast corner, where a shorter wire is the
# pessimistic reading.
set eco_slew_margin 20
set eco_setup_margin 20
set eco_hold_margin 4
set eco_hold_setup_margin 10
set eco_wire_factors {slow 2.0}
set eco_slew_dont_use {}
foreach vt $vt_tags {
  lappend eco_slew_dont_use BUFx2_ASAP7_75t_$vt BUFx3_ASAP7_75t_$vt
}
set split [split_wire_limited_nets $partition_pin_slew_ps $eco_slew_margin 80 40 \
  BUFx4f_ASAP7_75t_$primary_vt]
lappend report "nets split half way for the slew lost in their wires: $split"
set_dont_use [get_lib_cells $eco_slew_dont_use]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set estimated [estimate_changed_nets $signatures $eco_wire_factors]
lappend report {*}[slack_lines slew]
lappend report "nets estimated after the slew repair: $estimated"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
unset_dont_use [get_lib_cells $eco_slew_dont_use]
set estimated [estimate_changed_nets $signatures $eco_wire_factors]
lappend report {*}[slack_lines slew2]
lappend report "nets estimated after the second slew repair: $estimated"
sta::redirect_file_begin $build_dir/reports/eco_estimated.txt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin \
  -skip_buffer_removal -skip_gate_cloning
set estimated [estimate_changed_nets $signatures $eco_wire_factors]
lappend report "nets estimated after the hold repair: $estimated"
sta::redirect_file_append_begin $build_dir/reports/eco_estimated.txt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# legalisation of new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# changed cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [$inst getMaster]} {
    incr resized
  }
}
lappend report {*}[slack_lines repaired]
lappend report [format "edits: %d cells added, %d resized" $added $resized]

# fill and route
set fill_cells {}
foreach vt $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
connect_supplies
check_placement

# Every signal wire is removed and the top routed again, on the first
# route's guides for the nets that the edits left alone: an incremental
# detailed route that kept the other wires routed every net anyway at the
# same memory (29 GB) on a trial of route-5 trial 2's layout.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -end_incremental -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
  -output_maze $build_dir/eco_maze.log -drc_report_iter_step 5 -droute_end_iter $route_iterations \
  -verbose 1
lappend report "detailed route violations [drt::detailed_route_num_drvs]"
check_antennas -report_file $build_dir/reports/eco_antennas.txt

save_stage eco
set stream [open $build_dir/reports/eco.txt w]
puts $stream [join $report \n]
close $stream
save_picture $build_dir/eco.png
