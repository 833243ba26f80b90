source flow/lib/flow.tcl
source flow/$level/eco.tcl
if {[info exists partitions]} {
  foreach partition $partitions {
    read_partition_views $partition
  }
}
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# parasitics of the routed wires, read at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_routed.spef
}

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
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# edits
# Every placed cell is locked while the edits are legalised, so that only new
# and resized cells move.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
eco_edits
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal -skip_gate_cloning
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
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master ne [$inst getMaster]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
lappend report [format "edits: %d cells added, %d resized, %d moved" $added $resized $moved]

# fill and route
# The routed wires no longer fit the moved pins, and an incremental detailed
# route on this database took every net as new and stopped, so every signal
# wire is removed and the whole block is routed again on fresh guides.
set fill_cells {}
foreach vt $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
connect_supplies
check_placement
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
utl::teeStringBegin
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build_dir/reports/eco_congestion.rpt
set route_log [utl::teeStringEnd]
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
  -output_maze $build_dir/eco_maze.log -drc_report_iter_step 5 -droute_end_iter $route_iterations \
  -verbose 1
lappend report "detailed route violations [drt::detailed_route_num_drvs]"
check_antennas -report_file $build_dir/reports/eco_antennas.txt

save_stage eco
set stream [open $build_dir/reports/eco.txt w]
puts $stream [join $report \n]
set table [string range $route_log [string last "Final congestion report" $route_log] end]
foreach line [split $table \n] {
  if {$line ne ""} {
    puts $stream $line
  }
  if {[string match Total* $line]} {
    break
  }
}
close $stream
save_picture $build_dir/eco.png
