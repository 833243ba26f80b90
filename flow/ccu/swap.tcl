# threshold-voltage swap on the routed top
#
# The ECO stage repairs on the first route's extracted wires and then routes
# every signal net again, and the new wires leave its own setup reading above
# the routed one (19 ps on route-8, 54 ps on route-9). This stage repairs
# what is left on the routed database without touching a wire: it extracts
# the ECO stage's route and swaps cells on the failing paths for the same
# cell at a lower threshold voltage. The platform's three libraries draw each
# cell alike except for its implant layers, so a swap keeps every pin shape
# and every route, and the final stage's extraction stays the one timed here.
# Any other edit would need a route, so the stage stops if the repair makes
# one.
#
# The resizer has the global router open for incremental changes while it
# swaps, and the router drops the routed wires of every net that a swapped
# cell touches (51 nets on the first trial on route-9, which the sign-off
# run's extraction found bare). So this session only chooses the swaps and
# writes them to swap_cells.txt; flow/ccu/swap_apply.tcl makes them on the
# ECO stage's database, which keeps the wires.
source flow/lib/flow.tcl

foreach partition $partitions {
  read_partition_views $partition
}
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/swap_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/swap_routed.spef
}
# the port budgets' reference register, picked on these parasitics
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
limit_partition_pin_slew

# setup margin that the swap aims for, in ps
set swap_setup_margin 10
# the platform's fastest threshold voltage
set fastest_vt SL

proc slack_lines {label} {
  set lines {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-7s %-5s setup wns %7.1f ps, tns %9.1f ps, hold wns %7.1f ps, tns %9.1f ps" \
      $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  return $lines
}

# pins over the slew limit, from the timer's own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# worst hold slack over the corners, in seconds
proc hold_slack {} {
  set worst 1.0
  foreach corner $::corners {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  return $worst
}

proc base_cell {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}

set report [slack_lines routed]
set slew_before [slew_violators]
lappend report "pins over the slew limit: [llength $slew_before]"

set original_cells {}
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The resizer calls the global router for every cell it swaps, so the router
# is opened for incremental changes first; no net is routed again here.
global_route -start_incremental
repair_timing -setup -setup_margin $swap_setup_margin -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp
lappend report {*}[slack_lines setup]

# clock gates whose enables still miss
# The repair leaves clock gates alone, since no repair may pick one, and the
# gates stand at the regular threshold voltage, whose enable setup time is
# some 18 ps longer at the slow corner than the fastest's. A gate whose
# enable misses takes the fastest voltage where that leaves the design's
# worst and total setup slack no worse and hold met. The faster gate also
# clocks its registers earlier, which can cost hold into the next gated
# registers (1.0 ps on route-9's port 3 crossbar gate), so where hold alone
# fails, the buffers that clock that gate alone take the slowest voltage,
# which moves the gate's clock later for both its enable and its registers.
set slowest_vt R

# buffers in a chain ahead of the gate's clock pin that drive nothing else
proc own_clock_buffers {inst {pin CLK}} {
  set buffers {}
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

proc gate_timing {enable} {
  list [get_property $enable slack_max] [sta::worst_slack_cmd max] \
    [sta::total_negative_slack_cmd max] [hold_slack]
}

# the enable gains, setup is no worse and hold no worse than met
proc gate_gains {before after} {
  expr {[lindex $after 0] > [lindex $before 0] && [lindex $after 1] >= [lindex $before 1]
    && [lindex $after 2] >= [lindex $before 2]}
}
proc hold_kept {before after} {
  expr {[lindex $after 3] >= min(0.0, [lindex $before 3])}
}

# The tree's buffers are do-not-touch, which the database's master swap
# obeys, so the mark is lifted for the swap alone.
proc swap_master {inst name} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $name]
  $inst setDoNotTouch $kept
}

proc swap_vt {inst vt} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt" name
  swap_master $inst $name
  return $master
}

set gate_swaps 0
set gates_tried 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICG.*_ASAP7_75t_([A-Z]+)$} $master -> vt] || $vt eq $fastest_vt
      || [$inst isDoNotTouch]} {
    continue
  }
  set enable [sta::find_pin "[$inst getName]/ENA"]
  set slack [get_property $enable slack_max]
  if {$slack >= $swap_setup_margin} {
    continue
  }
  incr gates_tried
  set gate_before [gate_timing $enable]
  swap_vt $inst $fastest_vt
  set gate_after [gate_timing $enable]
  set slowed {}
  if {[gate_gains $gate_before $gate_after] && ![hold_kept $gate_before $gate_after]} {
    foreach buffer [own_clock_buffers $inst] {
      if {![string match *_$slowest_vt [[$buffer getMaster] getName]]} {
        lappend slowed $buffer [swap_vt $buffer $slowest_vt]
      }
    }
    set gate_after [gate_timing $enable]
  }
  if {[gate_gains $gate_before $gate_after] && [hold_kept $gate_before $gate_after]} {
    set verdict "swapped, with [expr {[llength $slowed] / 2}] clock buffers slowed"
    incr gate_swaps
  } else {
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach {buffer old} $slowed {
      swap_master $buffer $old
    }
    set verdict kept
  }
  lappend report [format "clock gate %s %s: enable %.1f to %.1f ps, worst %.1f to %.1f ps, total %.1f to %.1f ps, hold %.1f to %.1f ps" \
    [$inst getName] $verdict $slack [lindex $gate_after 0] \
    {*}[concat {*}[lmap i {1 2 3} {list [expr {[lindex $gate_before $i] * 1e12}] [expr {[lindex $gate_after $i] * 1e12}]}]]]
}
lappend report "clock gates tried: $gates_tried, swapped: $gate_swaps"
lappend report {*}[slack_lines gates]

# partitions clocked early
# The clock skew over all flops of the block, the top's and the
# partitions', is held to 100 ps. A partition's flops stand at its clock
# pin's arrival plus their latency inside it, which its timing view's
# latency file gives; the earliest of them set route-11's skew (117.2 ps,
# u_bank0's flops at 431.4 ps against a spare flop at 548.6 ps). Each
# partition whose earliest flops stand more than the skew limit less the
# margin before the latest flop of the block gets the buffers that clock
# it alone at the slowest voltage, one at a time from its pin back, each
# kept where setup and hold stay met, or no worse where they miss, until
# its flops are late enough. Arrivals are read as the skew check reads
# them, without derates: the derated arrivals are scaled by the ratio that
# the partition's pin shows between the two.
set skew_limit_ps 100.0
set skew_margin_ps 4.0

# clock arrival in ps from the clk port, derated as the constraints say
proc clock_arrival_ps {pin} {
  expr {([get_property $pin arrival_max_rise] - [get_property [sta::find_pin clk] arrival_max_rise])}
}

# the latest flop of the top itself, in ps, derated
proc latest_top_flop_ps {} {
  set latest 0.0
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match ICG* $cell] && ![[[ord::get_db] findMaster $cell] isBlock]} {
      set latest [expr {max($latest, [clock_arrival_ps $pin])}]
    }
  }
  return $latest
}

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    dict set partition_pins [$inst getName] [list $inst [sta::find_pin [$inst getName]/clk]]
  }
}
# derated arrivals against arrivals without derates
set derated {}
dict for {name entry} $partition_pins {
  dict set derated $name [clock_arrival_ps [lindex $entry 1]]
}
set derated_latest [latest_top_flop_ps]
unset_timing_derate
set scale {}
dict for {name entry} $partition_pins {
  dict set scale $name [expr {[clock_arrival_ps [lindex $entry 1]] / [dict get $derated $name]}]
}
set latest [latest_top_flop_ps]
set latest_scale [expr {$latest / $derated_latest}]
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
limit_partition_pin_slew

# the latest flop of the block, partitions' flops counted, without derates
set latest [expr {[latest_top_flop_ps] * $latest_scale}]
dict for {name entry} $partition_pins {
  lassign $entry inst pin
  lassign [partition_latency [[$inst getMaster] getName] slow] early mean late
  set latest [expr {max($latest, [clock_arrival_ps $pin] * [dict get $scale $name] + $late)}]
}
set partition_swaps 0
dict for {name entry} $partition_pins {
  lassign $entry inst pin
  lassign [partition_latency [[$inst getMaster] getName] slow] early mean late
  set goal [expr {$latest - ($skew_limit_ps - $skew_margin_ps) - $early}]
  set start [expr {[clock_arrival_ps $pin] * [dict get $scale $name]}]
  set swapped 0
  foreach buffer [own_clock_buffers $inst clk] {
    if {[clock_arrival_ps $pin] * [dict get $scale $name] >= $goal} {
      break
    }
    if {[string match *_$slowest_vt [[$buffer getMaster] getName]]} {
      continue
    }
    set before [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [hold_slack]]
    set old [swap_vt $buffer $slowest_vt]
    set after [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [hold_slack]]
    if {[lindex $after 0] < min(0.0, [lindex $before 0])
        || [lindex $after 1] < [lindex $before 1]
        || [lindex $after 2] < min(0.0, [lindex $before 2])} {
      swap_master $buffer $old
    } else {
      incr swapped
    }
  }
  incr partition_swaps $swapped
  lappend report [format "partition %s: flops from %.1f ps, goal %.1f ps, %d clock buffers slowed, now from %.1f ps" \
    $name [expr {$start + $early}] [expr {$goal + $early}] $swapped \
    [expr {[clock_arrival_ps $pin] * [dict get $scale $name] + $early}]]
}
lappend report [format "latest flop of the block %.1f ps; partition clock buffers slowed: %d" \
  $latest $partition_swaps]
lappend report {*}[slack_lines partitions]

# Where a partition can't be clocked later without a setup miss (route-11's
# u_bank3, whose responses feed port 3's crossbar on the worst path), the
# top's latest flops are clocked earlier instead: the leaf buffers of flops
# later than the earliest flop of the block plus the limit less the margin
# take the fastest voltage, and then the buffers that drive them alone,
# each kept where setup and hold stay met, or no worse where they miss.
set earliest 1e9
dict for {name entry} $partition_pins {
  lassign $entry inst pin
  lassign [partition_latency [[$inst getMaster] getName] slow] early mean late
  set earliest [expr {min($earliest, [clock_arrival_ps $pin] * [dict get $scale $name] + $early)}]
}
set top_flops {}
foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
  set cell [get_property [$pin instance] ref_name]
  if {![string match ICG* $cell] && ![[[ord::get_db] findMaster $cell] isBlock]} {
    lappend top_flops $pin
    set earliest [expr {min($earliest, [clock_arrival_ps $pin] * $latest_scale)}]
  }
}
set late_goal [expr {$earliest + $skew_limit_ps - $skew_margin_ps}]
set late_leaves {}
foreach pin $top_flops {
  if {[clock_arrival_ps $pin] * $latest_scale > $late_goal} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set late_leaves [[$iterm getInst] getName] 1
      }
    }
  }
}
set late_swaps 0
foreach name [dict keys $late_leaves] {
  set leaf [$block findInst $name]
  foreach buffer [list $leaf {*}[own_clock_buffers $leaf A]] {
    if {[string match *_$fastest_vt [[$buffer getMaster] getName]]} {
      continue
    }
    set before [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [hold_slack]]
    set old [swap_vt $buffer $fastest_vt]
    set after [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [hold_slack]]
    if {[lindex $after 0] < min(0.0, [lindex $before 0])
        || [lindex $after 1] < [lindex $before 1]
        || [lindex $after 2] < min(0.0, [lindex $before 2])} {
      swap_master $buffer $old
    } else {
      incr late_swaps
    }
  }
}
set latest 0.0
foreach pin $top_flops {
  set latest [expr {max($latest, [clock_arrival_ps $pin] * $latest_scale)}]
}
lappend report [format "earliest flop of the block %.1f ps, goal for the latest %.1f ps: %d leaves, %d clock buffers sped up, latest top flop now %.1f ps" \
  $earliest $late_goal [dict size $late_leaves] $late_swaps $latest]
lappend report {*}[slack_lines late]

# port registers far from the clock's mean arrival
# Sign-off holds every register that a port reaches, or that reaches a
# port, within the port budget's window of the mean clock arrival over all
# registers, at every corner. The mean is the one the constraints' port
# budgets use (the sign-off tool's own procedure, which the constraints
# source). A leaf buffer of the tree whose port registers stand more than
# the window less the margin before the mean takes the slowest voltage, one
# after the mean the fastest, and then the buffers that drive it alone,
# each kept where setup and hold stay met, or no worse where they miss.
set port_window_ps 50.0
set port_margin_ps 5.0

# registers that a port reaches, or that reach a port, through logic alone;
# scan_en, which reaches every flop's scan enable, is held constant in
# functional mode and left out
proc port_registers {} {
  set clocks {scan_en 1}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] 1
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[dict exists $clocks [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list [$bterm getNet]]
    set seen {}
    while {[llength $todo]} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        if {[$master isSequential]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# {leaf {corner worst-offset-ps}} over the port registers that each leaf
# buffer clocks, the offset signed: negative before the mean
proc port_leaf_offsets {ports} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $ports $inst]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set leaf NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    dict for {corner time} $corners {
      set off [expr {($time - [dict get $means $corner]) * 1e12}]
      set key [list [$leaf getName] $corner]
      if {![dict exists $offsets $key] || abs($off) > abs([dict get $offsets $key])} {
        dict set offsets $key $off
      }
    }
  }
  return $offsets
}

set ports [port_registers]
set offsets [port_leaf_offsets $ports]
set worst_offset 0.0
dict for {key off} $offsets {
  set worst_offset [expr {max($worst_offset, abs($off))}]
}
lappend report [format "port registers: %d, worst offset from the mean clock arrival %.1f ps" \
  [dict size $ports] $worst_offset]
set leaves {}
dict for {key off} $offsets {
  if {abs($off) > $port_window_ps - $port_margin_ps} {
    dict set leaves [lindex $key 0] [expr {$off < 0 ? $slowest_vt : $fastest_vt}]
  }
}
set leaf_swaps 0
dict for {name vt} $leaves {
  set leaf [$block findInst $name]
  set chain [list $leaf {*}[own_clock_buffers $leaf A]]
  foreach buffer $chain {
    if {[string match *_$vt [[$buffer getMaster] getName]]} {
      continue
    }
    set leaf_before [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [hold_slack]]
    set old [swap_vt $buffer $vt]
    set leaf_after [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [hold_slack]]
    if {[lindex $leaf_after 0] < min(0.0, [lindex $leaf_before 0])
        || [lindex $leaf_after 1] < [lindex $leaf_before 1]
        || [lindex $leaf_after 2] < min(0.0, [lindex $leaf_before 2])} {
      swap_master $buffer $old
    } else {
      incr leaf_swaps
    }
  }
}
set offsets [port_leaf_offsets $ports]
set worst_offset 0.0
dict for {key off} $offsets {
  set worst_offset [expr {max($worst_offset, abs($off))}]
}
lappend report [format "clock buffers swapped for port registers: %d of %d leaves' chains; worst offset now %.1f ps" \
  $leaf_swaps [dict size $leaves] $worst_offset]
lappend report {*}[slack_lines ports]

# drivers of the pins still over the slew limit, at the fastest voltage
set slew_swaps 0
foreach name [slew_violators] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    utl::error FLW 57 "the slew report names $name, which the timer can't find"
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    # a tie cell's net never switches
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || $vt eq $fastest_vt
        || [$inst isDoNotTouch] || [string match TIE* $master]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${stem}$fastest_vt]
    incr slew_swaps
  }
}
lappend report "drivers swapped for slew: $slew_swaps"
lappend report {*}[slack_lines slew]
lappend report "pins over the slew limit: [llength [slew_violators]]"

# A faster cell moves its paths' hold slack too; the stage does not trade a
# setup miss for a hold miss.
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  if {$hold < 0} {
    utl::error FLW 52 [format "the swaps leave hold at %.1f ps at the %s corner" $hold $corner]
  }
}

# every edit a swap in place, or the stage stops
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name]} {
    utl::error FLW 50 "the swap stage added $name, which would need a route"
  }
  lassign [dict get $original_cells $name] old x y
  set master [[$inst getMaster] getName]
  if {[list $x $y] ne [$inst getLocation] || [base_cell $master] ne [base_cell $old]} {
    utl::error FLW 51 "the swap stage moved or resized $name ($old to $master)"
  }
  if {$master ne $old} {
    lappend swaps [list $name $old $master]
  }
}
lappend report "cells swapped: [llength $swaps]"

set stream [open $build_dir/swap_cells.txt w]
# tab-separated, since database names carry backslashes
foreach swap $swaps {
  puts $stream [join $swap \t]
}
close $stream
set stream [open $build_dir/reports/swap.txt w]
puts $stream [join $report \n]
foreach swap $swaps {
  puts $stream [join $swap " "]
}
close $stream
sta::redirect_file_append_begin $build_dir/reports/swap.txt
foreach corner $corners {
  puts "\n$corner corner"
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
