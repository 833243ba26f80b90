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

# the registers that start the ordering loop, found while every sink is
# clocked
set loop_names [lmap cell [get_fanin -to [get_pins u_miss/upd_*] -startpoints_only -only_cells -flat] {
  [sta::sta_to_db_inst $cell] getName
}]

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

# south strip's registers
# The clk pin is at the south edge and the builder roots its tree among the
# north strip's sinks, so the south strip's registers hung on long branches
# around the partitions: their leaves arrived at 490 to 537 ps against 411 to
# 450 ps for most others, on the trial of route-3 before balancing. They get
# a tree of their own, from a buffer beside the clk pin, built after the main
# one.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set partition_bottom [tcl::mathfunc::min {*}[lmap pin $partition_pins {lindex [[$pin getInst] getLocation] 1}]]
set south_root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clktrunk_south]
set south_net [odb::dbNet_create $block clk_south]
$south_net setSigType CLOCK
[$south_root findITerm Y] connect $south_net
$south_root setLocation [dbu $root_x] [dbu $trunk_track_um]
$south_root setPlacementStatus PLACED

# The registers that start the ordering loop join it wherever they stand:
# on route-4's second tree, five of them stood in the channel west of bank 1,
# just above the strip, and hung on the latest leaf of the other tree (568 ps
# at SS with placement parasitics, against 369 ps for the loop's branch), and
# they were the loop's five worst paths at global route (-120.7 to -21.0 ps).
set south_sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ([lindex [[$iterm getInst] getLocation] 1] < $partition_bottom
      || [[$iterm getInst] getName] in $loop_names)} {
    $iterm disconnect
    $iterm connect $south_net
    incr south_sinks
  }
}
puts "south strip: $south_sinks clock sinks on a tree of their own"

# tree of the top's registers
# The registers lie in the strips and channels around the partitions, and a
# tree planned across the partitions left 255 ps of skew, against 172 ps with
# the buffers kept off them and the levels balanced; the leaves are balanced
# further below.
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

# widest extent of a group of sinks, in um
proc span {sinks} {
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  return [microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}

# registers split by halves along their wider extent until each group fits
# a leaf, or once only
proc register_groups {registers {once 0}} {
  if {!$once && ([span $registers] <= $::leaf_span_um || [llength $registers] < 2)} {
    return [list $registers]
  }
  set xs [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $registers]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  if {$once} {
    return [list $low $high]
  }
  return [list {*}[register_groups $low] {*}[register_groups $high]]
}

# south tree
# The builder fails with CTS-0065 when it runs a second time in a session, so
# the strip's tree is split here by halves along the wider extent, with a
# buffer at the centre of each half, down to leaves of at most a cluster's
# size and span.
proc south_tree {sinks net level} {
  set points [lmap iterm $sinks {[$iterm getInst] getLocation}]
  set x [expr {[microns [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]] / [llength $points]}]
  set y [expr {[microns [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]] / [llength $points]}]
  set leaf [expr {[llength $sinks] <= $::clock_cluster_size && [span $sinks] <= $::leaf_span_um}]
  set master [expr {$leaf ? $::south_leaf_buffer : $::trunk_buffer}]
  set inst [add_buffer $master clktrunk_south_${level}_$::south_nodes $x $y $net]
  incr ::south_nodes
  set output [[$inst findITerm Y] getNet]
  if {$leaf} {
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    return $inst
  }
  set halves [register_groups $sinks 1]
  south_tree [lindex $halves 0] $output [expr {$level + 1}]
  south_tree [lindex $halves 1] $output [expr {$level + 1}]
  return $inst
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

# registers left on branch nets
# The builder leaves some registers on a net that also feeds further
# buffers, a stage ahead of the rest: on a trial of route-7, ten of port 3's
# gated registers hung on such a net, spread along its branches, at up to
# 65 ps of slew. Each moves to the nearest buffer below its net that drives
# registers alone, as in the partitions.
proc nearest_leaf {inst leaves} {
  lassign [$inst getLocation] x y
  set found {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$found eq {} || $distance < $best} {
      set found $leaf
      set best $distance
    }
  }
  return $found
}

set branch_moves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set children {}
  set registers {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkbuf* [$load getName]]} {
      set leaf 1
      foreach below [[[$load findITerm Y] getNet] getITerms] {
        set master [[$below getInst] getMaster]
        if {![$below isOutputSignal] && (![$master isSequential] || [string match ICG* [$master getName]])} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend children $load
      }
    } elseif {[[$load getMaster] isSequential] && ![string match ICG* [[$load getMaster] getName]]
        && ![[$load getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {$children eq {}} {
    continue
  }
  foreach iterm $registers {
    set leaf [nearest_leaf [$iterm getInst] $children]
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
    incr branch_moves
  }
}
puts "registers moved from branch nets to leaves: $branch_moves"

# leaf buffers at their registers
# The builder leaves some leaf buffers at a branch point of its tree rather
# than among the registers they drive, and lets the leaves of the clock
# gates' trees span up to 98 um: on route-6, one buffer of 17 of port 3's
# gated registers stood 52 um from their centre, and its far pins read
# 84.4 ps of slew at TT against 60. A buffer that drives registers alone is
# replaced by one buffer of its size for each group of its registers within
# a leaf's span, driven from its input and placed at the group's centre.
# The builder's dummy loads on such a net go with it; the leaves are
# balanced below.
set leaf_moves 0
set leaf_splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set registers {}
  set dummies {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
      set registers {}
      break
    }
    lappend registers $iterm
  }
  if {![llength $registers]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set groups [register_groups $registers]
  foreach group $groups {
    set points [lmap iterm $group {[$iterm getInst] getLocation}]
    set x [expr {[microns [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]] / [llength $points]}]
    set y [expr {[microns [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]] / [llength $points]}]
    set leaf [add_buffer $master ${name}_leaf$leaf_moves $x $y $input]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect [[$leaf findITerm Y] getNet]
    }
    incr leaf_moves
  }
  if {[llength $groups] > 1} {
    incr leaf_splits
  }
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "leaf buffers placed at their registers: $leaf_moves, for $leaf_splits leaves split by place"
detailed_placement

# trunk
# Each partition has a branch of its own from the clk pin, along a track in
# the south strip under the partitions and up to the clock pin.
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

# south tree, below the buffer beside the clk pin
set south_nodes 0
set south_leaf_buffer BUFx8_ASAP7_75t_$primary_vt
[$south_root findITerm A] connect $clock_net
set south_gates {}
foreach iterm [$south_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend south_gates [$iterm getInst]
  }
}
set south_registers [lmap iterm [$south_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ni $south_gates ? $iterm : [continue]}
}]

# The update registers start the top's half of the ordering loop into the
# miss partition, which read -35.8 ps after the first repair on the global
# route of the trial of route-4, so they get a branch of their own that
# arrives a little ahead of the others.
set loop_registers {}
set plain_registers {}
foreach iterm $south_registers {
  if {[[$iterm getInst] getName] in $loop_names} {
    lappend loop_registers $iterm
  } else {
    lappend plain_registers $iterm
  }
}
puts "south strip: [llength $loop_registers] registers start the ordering loop"
set south_branches [list [list after [south_tree $plain_registers $south_net 0] $plain_registers 0.0]]
if {[llength $loop_registers]} {
  lappend south_branches [list after [south_tree $loop_registers $south_net 0] $loop_registers \
    $ordering_loop_lead_ps]
}

# the gated registers of the strip's clock gates, which the builder never
# saw: the buffers that placement put on a gate's output are taken out, and
# its registers get a tree split as above
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[gated_sinks $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
foreach gate $south_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [gated_sinks $gated]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated
  }
  puts "south strip: [llength $sinks] registers behind [$gate getName]"
  south_tree $sinks $gated 0
  lappend south_branches [list before $gate $sinks 0.0]
}
detailed_placement

set delays 0

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# delay stages right after a buffer, ahead of all its loads
proc delay_after {buffer count {master ""}} {
  if {$master eq ""} {
    set master $::trunk_delay_buffer
  }
  lassign [$buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_stage $master clktrunk_delay_$::delays [[$buffer findITerm Y] getNet] \
      [microns $x] [microns $y]
    incr ::delays
  }
}

# the clock input of a leaf's driver: a buffer's A, a clock gate's CLK
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# delay stages ahead of a leaf's driver, so that it still drives its own
# registers and each stage drives one input
proc delay_before {inst count} {
  set input [clock_input $inst]
  lassign [$inst getLocation] x y
  set net [$input getNet]
  $input disconnect
  for {set i 0} {$i < $count} {incr i} {
    set stage [add_buffer $::clock_leaf_buffer clktrunk_leaf_$::delays [microns $x] [microns $y] $net]
    set net [[$stage findITerm Y] getNet]
    incr ::delays
  }
  $input connect $net
}

# south branches to the main tree's mean
# The strip's plain registers and each of its gated groups are delayed as a
# whole, after the plain registers' top buffer or ahead of the gate's clock
# pin, to the mean less the branch's lead. A stage is first taken as 25 ps
# and then measured on each branch.
proc sinks_mean {sinks} {
  return [mean [lmap iterm $sinks {arrival [sta::find_pin [pin_name $iterm]]}]]
}

proc main_mean {} {
  set times {}
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || [[[ord::get_db] findMaster $cell] isBlock]} {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {[lindex [[$iterm getInst] getLocation] 1] >= $::partition_bottom
        && [[$iterm getInst] getName] ni $::loop_names} {
      lappend times [arrival $pin]
    }
  }
  return [mean $times]
}

proc balance_south {label} {
  set south_stages {}
  set south_added {}
  update_arrivals
  for {set round 0} {$round < 4} {incr round} {
    set target [main_mean]
    foreach branch $::south_branches {
      lassign $branch kind inst sinks lead
      set name [$inst getName]
      set time [sinks_mean $sinks]
      if {[dict exists $south_added $name]} {
        lassign [dict get $south_added $name] count before
        dict set south_stages $name [expr {max(5.0, ($time - $before) / $count)}]
      }
      if {![dict exists $south_stages $name]} {
        dict set south_stages $name 25.0
      }
      dict set south_times $name $time
      puts [format "%s round %d: %s, %d registers, %.1f ps, the others %.1f ps on average, %.1f ps a stage" \
        $label $round $name [llength $sinks] $time $target [dict get $south_stages $name]]
    }
    set south_added {}
    foreach branch $::south_branches {
      lassign $branch kind inst sinks lead
      set name [$inst getName]
      set stage [dict get $south_stages $name]
      set deficit [expr {$target - $lead - [dict get $south_times $name]}]
      set count [expr {$round == 0 ? int(floor($deficit / $stage)) : int(round($deficit / $stage))}]
      if {$count <= 0} {
        continue
      }
      if {$kind eq "after" && $lead > 0} {
        delay_after $inst $count $::ordering_loop_stage_buffer
      } elseif {$kind eq "after"} {
        delay_after $inst $count
      } else {
        delay_before $inst $count
      }
      dict set south_added $name [list $count [dict get $south_times $name]]
    }
    if {![dict size $south_added]} {
      break
    }
    detailed_placement
    update_arrivals
  }
}
balance_south south

# leaves
# The builder balances the gated branches and the far sinks of the strips
# only coarsely (358 to 530 ps on the trial of route-2), so each leaf net whose
# registers arrive on average earlier than the latest leaf less a window gets
# delay stages at its driver. The stage delay is measured again each round.
proc register_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell] || [[[ord::get_db] findMaster $cell] isBlock]} {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set net [$iterm getNet]
    dict lappend leaves [$net getName] [arrival $pin]
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a net whose loads are all registers or other sinks, with no buffer or
# clock gate that leads on to other leaves
proc leaf_is_pure {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]
          || [string match {ICG*} [$master getName]]} {
        return 0
      }
    }
  }
  return 1
}

# delay stages between a mixed net and its registers alone, the last stage
# of the leaf's own size
proc delay_registers {net count} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]
          && ![string match {ICG*} [$master getName]]} {
        lappend registers $iterm
      }
    }
  }
  lassign [[net_driver $net] getLocation] x y
  set input $net
  for {set i 0} {$i < $count - 1} {incr i} {
    set stage [add_buffer $::clock_leaf_buffer clktrunk_leaf_$::delays [microns $x] [microns $y] $input]
    set input [[$stage findITerm Y] getNet]
    incr ::delays
  }

  # The last stage is split by place, one buffer for each group of registers
  # within a leaf's span: one BUFx4 drove 17 registers across 115 um on
  # route-5 trial 2, whose far pins read 92 ps of slew at TT.
  foreach group [register_groups $registers] {
    set points [lmap iterm $group {[$iterm getInst] getLocation}]
    set group_x [expr {[microns [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]] / [llength $points]}]
    set group_y [expr {[microns [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]] / [llength $points]}]
    set stage [add_buffer $::clock_leaf_last_buffer clktrunk_leaf_$::delays $group_x $group_y $input]
    incr ::delays
    foreach iterm $group {
      $iterm disconnect
      $iterm connect [[$stage findITerm Y] getNet]
    }
  }
}

# registered leaves below a clock gate's output, through buffers and
# further gates
proc downstream_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {INV*} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match {ICG*} $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      lappend leaves [$net getName]
      continue
    }
    if {$output ne "NULL"} {
      lappend leaves {*}[downstream_leaves $output]
    }
  }
  return [lsort -unique $leaves]
}

# clock gates, the earliest first
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
      set pin [sta::find_pin [$inst getName]/CLK]
      lappend gates [list $inst [arrival $pin]]
    }
  }
  return [lmap entry [lsort -real -index 1 $gates] {lindex $entry 0}]
}

set leaf_stage_ps 20.0
set leaf_delayed {}
update_arrivals
for {set round 0} {$round < 4} {incr round} {
  set leaves [register_leaves]
  set all {}
  set means {}
  dict for {name leaf_times} $leaves {
    lappend all {*}$leaf_times
    lappend means [list $name [mean $leaf_times] [llength $leaf_times]]
  }
  set means [lsort -real -index 1 $means]
  set latest [lindex $means end 1]
  puts [format "leaf round %d: %d leaves, registers %.1f to %.1f ps, latest leaf mean %.1f ps" \
    $round [dict size $leaves] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $latest]
  foreach quantile {0.1 0.25 0.5 0.75 0.9} {
    puts [format "leaf round %d: quantile %.2f of leaf means %.1f ps" $round $quantile \
      [lindex $means [expr {int($quantile * ([llength $means] - 1))}] 1]]
  }
  foreach entry [lrange $means end-7 end] {
    lassign $entry name leaf_time count
    set driver [net_driver [$block findNet $name]]
    set where [expr {$driver eq "" ? "port" : "[[$driver getMaster] getName] at [lmap v [$driver getLocation] {microns $v}]"}]
    puts [format "leaf round %d: late leaf %s, %d registers, %.1f ps, driven by %s" $round $name $count $leaf_time $where]
  }

  # measured stage delay, from the leaves delayed in the last round
  set change 0.0
  set stages 0
  dict for {name count} $leaf_delayed {
    if {[dict exists $leaves $name]} {
      set change [expr {$change + [mean [dict get $leaves $name]] - [dict get $leaf_before $name]}]
      incr stages $count
    }
  }
  if {$stages} {
    set leaf_stage_ps [expr {max(5.0, $change / $stages)}]
    puts [format "leaf round %d: %.1f ps a delay stage" $round $leaf_stage_ps]
  }

  set target [expr {$latest - $leaf_window_ps}]
  set leaf_delayed {}
  set leaf_before {}
  set counts {}
  set leading [lsort -unique [lmap iterm $loop_registers {[$iterm getNet] getName}]]
  foreach entry $means {
    lassign $entry name leaf_time
    dict set counts $name [expr {$name in $leading ? 0 : max(0, int(round(($target - $leaf_time) / $leaf_stage_ps)))}]
  }

  # A clock gate whose leaves all need delay takes the common part ahead of
  # its clock pin, so that its enable keeps the time that the stock tree
  # gave it: delayed below the gate, the port gates' enables missed setup by
  # up to 84 ps on the trial of route-3.
  set hoisted 0
  foreach gate [clock_gates] {
    set below [downstream_leaves [[$gate findITerm GCLK] getNet]]
    set common {}
    foreach name $below {
      if {[dict exists $counts $name]} {
        lappend common [dict get $counts $name]
      } else {
        set common {}
        break
      }
    }
    if {![llength $common]} {
      continue
    }
    set shift [tcl::mathfunc::min {*}$common]
    if {$shift > 0} {
      delay_before $gate $shift
      foreach name $below {
        dict set counts $name [expr {[dict get $counts $name] - $shift}]
        dict set leaf_delayed $name [expr {[dict exists $leaf_delayed $name] ? [dict get $leaf_delayed $name] + $shift : $shift}]
        dict set leaf_before $name [mean [dict get $leaves $name]]
      }
      incr hoisted
    }
  }
  if {$hoisted} {
    puts [format "leaf round %d: %d clock gates delayed at their clock pins" $round $hoisted]
  }

  foreach entry $means {
    lassign $entry name leaf_time
    set count [dict get $counts $name]
    if {$count <= 0} {
      continue
    }
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    if {[leaf_is_pure $net] && [clock_input $driver] ne ""} {
      delay_before $driver $count
    } else {
      delay_registers $net $count
    }
    dict set leaf_delayed $name [expr {[dict exists $leaf_delayed $name] ? [dict get $leaf_delayed $name] + $count : $count}]
    dict set leaf_before $name $leaf_time
  }
  if {![dict size $leaf_delayed]} {
    break
  }
  puts [format "leaf round %d: %d leaves delayed" $round [dict size $leaf_delayed]]
  detailed_placement
  update_arrivals
}

# south branches again
# Leaf balancing raises the other registers' mean, while the ordering
# loop's branch keeps its time: on route-6 its 35 ps lead became 77 ps at
# sign-off against the 50 allowed to a port register. The strip's branches
# are balanced again to the raised mean, each with its lead.
balance_south "south again"

# balance
# The target of a partition's pin is the top's mean register arrival less the
# mean latency of the partition's own flops. Where a branch cannot be that
# early, the registers' tree is delayed instead. A delay stage is first
# taken as 25 ps at the slow corner, and each round measures it again.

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

  # The registers are delayed only where the trunk alone is too slow, in the
  # first round: a partition a little late after a round of stages stays so,
  # because a stage at the registers' root is twice a trunk stage (49 ps on
  # the trial of route-3). The first round takes whole stages below the
  # deficit, while the stage is an estimate, and later rounds the nearest.
  if {$round == 0 && $worst < -max($trunk_tolerance_ps, $stage_ps / 2)} {
    set count [expr {max(1, int(round(-$worst / $stage_ps)))}]
    delay_after $register_root $count
    dict for {name deficit} $deficits {
      dict set previous $name $count
    }
  } else {
    dict for {name deficit} $deficits {
      set count [expr {$round == 0 ? int(floor($deficit / $stage_ps)) : int(round($deficit / $stage_ps))}]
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

# clock nets
# The repairs after the tree leave its nets alone: on a trial of route-9 the
# global route's slew repair split the registers' trunk net with a BUFx6f
# (load_slew10825, 107 ps), and the registers' mean arrival rose against
# the partitions' trunks, which lost 44 ps on every port path of the miss
# partition.
set clock_nets 0
foreach port {clk pclk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$iterm isInputSignal] && ![$master isBlock] && ([string match ICG* $name]
          || (![$master isSequential] && [regexp {^(BUF|INV|HB)} $name]))} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
puts "clock nets kept from repair: $clock_nets"

# propagated clocks and port budgets
# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, once the tree is built. They
# are read again once the wires are estimated, so that the pick sees them.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# clock-gate enables
# The builder moves each gate to the centre of its registers, up to 80 um
# from the logic that drives its enable, and the gate's setup time grows
# with the enable's slew: port 3's head gate read 71.7 ps of it at 105 ps of
# slew on route-8's global route, where its enable missed by 9.1 ps and the
# repair had found no move. A strong buffer beside the driver takes the wire.
set gate_enable_buffers 0
foreach gate [clock_gates] {
  set enable [$gate findITerm ENA]
  set net [$enable getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$enable getAvgXY] found gate_x gate_y
  if {[microns [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]] < $gate_enable_reach_um} {
    continue
  }
  insert_buffer -buffer_cell $gate_enable_buffer -net [$net getName] \
    -load_pins [list [sta::find_pin "[$gate getName]/ENA"]] \
    -location [list [microns $driver_x] [microns $driver_y]] \
    -buffer_name gate_enable_buffer -net_name gate_enable
  incr gate_enable_buffers
}
puts "clock-gate enables buffered at their drivers: $gate_enable_buffers"
detailed_placement

# timing repair
limit_partition_pin_slew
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
