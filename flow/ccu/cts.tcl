source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/ccu/clock.tcl

foreach partition $partitions {
  read_partition_views $partition
}
load_stage place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# partition clock pins
# The builder cannot see the flops behind a partition's pin, so the pins
# leave the net here and are driven by the trunk below.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend partition_pins $pin
  }
}

# tree of the top's registers
# The registers lie in the strips and channels around the partitions, and a
# tree planned across the partitions left 255 ps of skew, against 172 ps with
# the buffers kept off them and the levels balanced.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -obstruction_aware -balance_levels \
  -repair_clock_nets
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}

# arrivals
# Clock arrivals are read at the slow corner without derates, from the clk
# pin, with wires estimated from the placement.
proc update_arrivals {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  unset_timing_derate
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] - [get_property [sta::find_pin clk] arrival_max_rise]}]
}

proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match ICG* $cell] && ![[[ord::get_db] findMaster $cell] isBlock]} {
      set sum [expr {$sum + [arrival $pin]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc add_buffer {master name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# a stage ahead of the loads of a net: the loads move to the new buffer
proc insert_stage {master name net x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set inst [add_buffer $master $name $x $y $net]
  set output [[$inst findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

# trunk
# Each partition has a branch of its own from the clk pin, along a track in
# the south strip under the partitions and up to the clock pin.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set branch_roots {}
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  set box [$pin getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [microns [$box yMin]]
  set points {}
  set run [expr {abs($pin_x - $root_x)}]
  set steps [expr {max(1, int(ceil($run / $trunk_step_um)))}]
  for {set step 0} {$step < $steps} {incr step} {
    lappend points [list [expr {$root_x + ($pin_x - $root_x) * $step / $steps}] $trunk_track_um]
  }
  lappend points [list $pin_x [expr {$pin_y - 2.0}]]
  set net $clock_net
  set index 0
  foreach point $points {
    set buffer [add_buffer $trunk_buffer clktrunk_${name}_$index {*}$point $net]
    if {$index == 0} {
      dict set branch_roots $name [list $buffer {*}$point]
    }
    set net [[$buffer findITerm Y] getNet]
    incr index
  }
  $pin connect $net
}
detailed_placement

# root of the registers' tree
# The tree's root buffers move behind a buffer of their own beside the
# trunk's, so that the registers can be delayed as a whole.
set register_root [add_buffer $trunk_buffer clktrunk_registers $root_x $trunk_track_um $clock_net]
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect [[$register_root findITerm Y] getNet]
}
detailed_placement

# balance
# The target of a partition's pin is the top's mean register arrival less the
# mean latency of the partition's own flops. Where a branch cannot be that
# early, the registers' tree is delayed instead. A delay stage is first
# taken as 25 ps at the slow corner, and each round measures it again.
set delays 0
proc delay_after {buffer count} {
  lassign [$buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_stage $::trunk_delay_buffer clktrunk_delay_$::delays [[$buffer findITerm Y] getNet] \
      [microns $x] [microns $y]
    incr ::delays
  }
}

set stage_ps 25.0
set previous {}
update_arrivals
for {set round 0} {$round < 8} {incr round} {
  set mean [register_mean]
  set deficits {}
  set worst 0.0
  foreach pin $partition_pins {
    set name [[$pin getInst] getName]
    lassign [partition_latency [[[$pin getInst] getMaster] getName] slow] early inner late
    set time [arrival [sta::find_pin [pin_name $pin]]]
    set deficit [expr {$mean - $inner - $time}]
    dict set deficits $name $deficit
    dict set times $name [expr {$time - $mean}]
    set worst [expr {min($worst, $deficit)}]
    puts [format "trunk round %d: %s %+.1f ps from its target (registers' mean %.1f ps, inside %.1f ps)" \
      $round $name $deficit $mean $inner]
  }

  # measured delay of a stage, from the last round's change
  set change 0.0
  set stages 0
  dict for {name count} $previous {
    set change [expr {$change + abs([dict get $times $name] - [dict get $before $name])}]
    incr stages $count
  }
  if {$stages} {
    set stage_ps [expr {$change / $stages}]
    puts [format "trunk round %d: %.1f ps a delay stage" $round $stage_ps]
  }
  set before $times
  set previous {}

  if {$worst < -max($trunk_tolerance_ps, $stage_ps / 2)} {
    set count [expr {max(1, int(round(-$worst / $stage_ps)))}]
    delay_after $register_root $count
    dict for {name deficit} $deficits {
      dict set previous $name $count
    }
  } else {
    dict for {name deficit} $deficits {
      set count [expr {int(round($deficit / $stage_ps))}]
      if {$deficit > $trunk_tolerance_ps && $count > 0} {
        delay_after [lindex [dict get $branch_roots $name] 0] $count
        dict set previous $name $count
      }
    }
  }
  if {![dict size $previous]} {
    break
  }
  detailed_placement
  update_arrivals
}
set_dont_touch [get_cells clktrunk_*]

# propagated clocks and port budgets
# The port delays count from the mean arrival at the registers, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement

# checks
check_supplies
check_macros

report_stage cts
save_stage cts
save_picture $build_dir/cts.png

# insertion delay and skew
sta::redirect_file_append_begin $build_dir/reports/cts.txt
foreach corner $corners {
  puts "\ninsertion delay and skew at the $corner corner"
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
sta::redirect_file_end
