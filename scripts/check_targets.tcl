# LEVEL=ccu_bank [DB=build/ccu_bank/final.odb] [SPEF=...] [CORNER=slow] [VIEWS_ROOT=...] openroad -no_init -exit scripts/check_targets.tcl

set level $::env(LEVEL)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/final.odb"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_func.sdc"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# targets
set slvt_share_max 0.25
set spare_share_min 0.02
set spare_reach_um 20.0
set reach_step_um 0.5
set insertion_max_ps [dict get {ccu 595 ccu_bank 350 ccu_miss 350} $level]
set skew_max_ps 100
set spare_families {nand NAND* nor NOR* inverter INV* buffer BUF* aoi AOI* oai OAI* mux AO22* flop SDF*}
set physical_only {TAPCELL* FILLER* DECAP*}

set passed 0
set failed 0
set verdicts {}
proc verdict {ok item text} {
  dict set ::verdicts $item [list $ok $text]
  if {$ok} {
    incr ::passed
    puts "PASS $item: $text"
  } else {
    incr ::failed
    puts "FAIL $item: $text"
  }
  return $ok
}

proc finish {} {
  puts "target check of $::level, [file tail $::db_file]: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# standard cells of this level, without macros, partitions and physical-only cells
proc level_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set physical 0
    foreach pattern $::physical_only {
      if {[string match $pattern [$master getName]]} {
        set physical 1
      }
    }
    if {!$physical} {
      lappend cells $inst
    }
  }
  return $cells
}

proc spare_family {inst} {
  if {![string match spare_* [$inst getName]]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  foreach {family pattern} $::spare_families {
    if {[string match $pattern $master]} {
      return $family
    }
  }
  return ""
}

# threshold voltage
proc check_vt {} {
  set counts {}
  set cells [level_cells]
  foreach inst $cells {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts unknown
    }
  }
  set total [llength $cells]
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set share [expr {$total ? double($slvt) / $total : 1.0}]
  return [verdict [expr {$total && $share <= $::slvt_share_max}] vt/slvt \
    [format "%d of %d cells SLVT (%.1f%%), at most %.0f%%; %s" $slvt $total [expr {100 * $share}] \
      [expr {100 * $::slvt_share_max}] $counts]]
}

# spare share
proc check_spare_share {} {
  set cells [level_cells]
  set spares 0
  foreach inst $cells {
    if {[spare_family $inst] ne ""} {
      incr spares
    }
  }
  set share [expr {[llength $cells] ? double($spares) / [llength $cells] : 0.0}]
  return [verdict [expr {$share >= $::spare_share_min}] spares/share \
    [format "%d spares in %d cells (%.2f%%), at least %.0f%%" $spares [llength $cells] \
      [expr {100 * $share}] [expr {100 * $::spare_share_min}]]]
}

# spare reach
# The core is sampled on a grid that ends on its edges. Each spare marks the
# points within the reach around its centre with their nearest distance, and
# a point that no spare of a family marks is out of that family's reach.
proc check_spare_reach {} {
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
  set columns [expr {int(ceil(($cx1 - $cx0) / $::reach_step_um))}]
  set lines [expr {int(ceil(($cy1 - $cy0) / $::reach_step_um))}]
  set step_x [expr {($cx1 - $cx0) / $columns}]
  set step_y [expr {($cy1 - $cy0) / $lines}]

  # at the top, points inside a partition or under a hard blockage are the
  # partitions' to cover
  array set skip {}
  if {$::level eq "ccu"} {
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $::partitions} {
        lappend boxes [box_um [$inst getBBox]]
      }
    }
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lappend boxes [box_um [$blockage getBBox]]
      }
    }
    foreach box $boxes {
      lassign $box lx ly ux uy
      set i0 [expr {max(0, int(floor(($lx - $cx0) / $step_x)) + 1)}]
      set i1 [expr {min($columns, int(ceil(($ux - $cx0) / $step_x)) - 1)}]
      set j0 [expr {max(0, int(floor(($ly - $cy0) / $step_y)) + 1)}]
      set j1 [expr {min($lines, int(ceil(($uy - $cy0) / $step_y)) - 1)}]
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          set skip($i,$j) 1
        }
      }
    }
  }

  set centres {}
  foreach inst [$block getInsts] {
    set family [spare_family $inst]
    if {$family ne ""} {
      lassign [box_um [$inst getBBox]] lx ly ux uy
      dict lappend centres $family [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
    }
  }

  set reach $::spare_reach_um
  set all_ok 1
  foreach {family pattern} $::spare_families {
    array unset nearest
    set count 0
    if {[dict exists $centres $family]} {
      set count [llength [dict get $centres $family]]
      foreach centre [dict get $centres $family] {
        lassign $centre sx sy
        set i0 [expr {max(0, int(ceil(($sx - $reach - $cx0) / $step_x)))}]
        set i1 [expr {min($columns, int(floor(($sx + $reach - $cx0) / $step_x)))}]
        set j0 [expr {max(0, int(ceil(($sy - $reach - $cy0) / $step_y)))}]
        set j1 [expr {min($lines, int(floor(($sy + $reach - $cy0) / $step_y)))}]
        for {set i $i0} {$i <= $i1} {incr i} {
          set dx [expr {$cx0 + $i * $step_x - $sx}]
          for {set j $j0} {$j <= $j1} {incr j} {
            set distance [expr {hypot($dx, $cy0 + $j * $step_y - $sy)}]
            if {$distance <= $reach && (![info exists nearest($i,$j)] || $distance < $nearest($i,$j))} {
              set nearest($i,$j) $distance
            }
          }
        }
      }
    }
    set worst 0.0
    set where ""
    set outside 0
    for {set i 0} {$i <= $columns} {incr i} {
      for {set j 0} {$j <= $lines} {incr j} {
        if {[info exists skip($i,$j)]} continue
        if {![info exists nearest($i,$j)]} {
          if {!$outside} {
            set where [format "(%.1f, %.1f)" [expr {$cx0 + $i * $step_x}] [expr {$cy0 + $j * $step_y}]]
          }
          incr outside
        } elseif {!$outside && $nearest($i,$j) > $worst} {
          set worst $nearest($i,$j)
          set where [format "(%.1f, %.1f)" [expr {$cx0 + $i * $step_x}] [expr {$cy0 + $j * $step_y}]]
        }
      }
    }
    if {$outside} {
      set text [format "%d spares, %d core points beyond %.0f um, first at %s" $count $outside $reach $where]
    } else {
      set text [format "%d spares, farthest core point %.2f um away at %s, at most %.0f" $count $worst $where $reach]
    }
    set all_ok [expr {[verdict [expr {$count && !$outside}] spares/reach/$family $text] && $all_ok}]
  }
  return $all_ok
}

# clock tree
# The tree is taken as built when the clk port reaches no register, sram or
# partition clock pin through buffers alone.
proc clock_tree_missing {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return "no clk port"
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set sinks 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr sinks
      }
    }
    if {$sinks} {
      return "clk reaches $sinks clock pins through [expr {$depth ? "$depth buffers" : "its port net"}] alone"
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return ""
}

# the clock latency of a partition's flops, {min max} in ps, which the
# routed partition's views stage writes beside its timing view
proc view_latency {partition} {
  set views [expr {[info exists ::env(VIEWS_ROOT)] ? "$::env(VIEWS_ROOT)/$partition" : "build/$partition/views_final"}]
  set file $views/${partition}_$::corner.latency
  if {![file exists $file]} {
    error "$file does not exist"
  }
  set stream [open $file]
  set line [gets $stream]
  close $stream
  if {![regexp {^flops \d+ min (\S+) mean \S+ max (\S+)$} $line -> early late]} {
    error "$file: unreadable line '$line'"
  }
  return [list $early $late]
}

# Arrivals count from the clk port, with the constraints' driver for its
# slew, and without the derates, which would count the same tree twice in the
# skew. At the top a partition's flops are its clock pin's arrival plus the
# range of their latency inside the partition.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $time
}

proc check_clock {} {
  set missing [clock_tree_missing]
  if {$missing ne ""} {
    set text "no clock tree: $missing"
    verdict 0 clock/insertion $text
    verdict 0 clock/skew $text
    return 0
  }
  set_propagated_clock [all_clocks]
  unset_timing_derate
  set origin [arrival [sta::find_pin clk]]

  set arrivals {}
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match ICG* $cell] && ![[[ord::get_db] findMaster $cell] isBlock]} {
      lappend arrivals [list [expr {[arrival $pin] - $origin}] [get_full_name $pin]]
    }
  }
  set flops [llength $arrivals]
  set copies 0
  foreach inst [[ord::get_db_block] getInsts] {
    set partition [[$inst getMaster] getName]
    if {$partition ni $::partitions} continue
    set pin [get_pins [$inst getName]/clk]
    lassign [view_latency $partition] early late
    set time [expr {[arrival $pin] - $origin}]
    lappend arrivals [list [expr {$time + $early}] "[get_full_name $pin] + [format %.1f $early] in the view"]
    lappend arrivals [list [expr {$time + $late}] "[get_full_name $pin] + [format %.1f $late] in the view"]
    incr copies
  }
  if {![llength $arrivals]} {
    verdict 0 clock/insertion "no flop found"
    return 0
  }

  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set counted [expr {$copies ? "$flops flops and $copies partitions" : "$flops flops"}]
  set ok [verdict [expr {$latest <= $::insertion_max_ps}] clock/insertion \
    [format "%.1f ps at %s, at most %d (%s, %s corner)" $latest $latest_pin \
      $::insertion_max_ps $counted $::corner]]
  set skew [expr {$latest - $earliest}]
  set ok [expr {[verdict [expr {$skew <= $::skew_max_ps}] clock/skew \
    [format "%.1f ps, earliest %.1f at %s, at most %d" $skew $earliest $earliest_pin $::skew_max_ps]] && $ok}]
  return $ok
}

# database
proc load_level {} {
  global level corner db_file sdc_file
  set ::env(CORNER) $corner
  # The top is laid out on the routed partitions' views. The placed ones
  # give a partition's clock pin the load of all its flops (654 fF on
  # route-5), which put 310 ps on the last trunk buffer.
  if {![info exists ::env(VIEWS)]} {
    set ::env(VIEWS) views_final
  }
  uplevel #0 [list source flow/$level/setup.tcl]
  uplevel #0 [list source flow/lib/platform.tcl]
  if {![info exists ::partitions]} {
    set ::partitions {}
  }
  foreach partition $::partitions {
    read_partition_views $partition
  }
  read_db $db_file

  # parasitics: the final database's own extraction, else estimated from the
  # placement with the tree's wires on M5, as the clock tree stage does
  set ::parasitics ""
  set base [file rootname $db_file]
  if {[info exists ::env(SPEF)]} {
    set ::parasitics $::env(SPEF)
  } elseif {[file tail $base] eq "final"} {
    set ::parasitics [expr {[file exists ${base}_$corner.spef] ? "${base}_$corner.spef" : "$base.spef"}]
  }
  if {[clock_tree_missing] eq ""} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc_file
  source $::platform/setRC.tcl
  if {$::parasitics ne ""} {
    read_spef $::parasitics
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  puts "$level: $db_file, $sdc_file, [expr {$::parasitics ne "" ? $::parasitics : "placement estimate"}]"
}

if {[info exists targets_procs_only]} {
  return
}

if {![file exists $db_file]} {
  verdict 0 database "$db_file does not exist"
  finish
}
if {[catch load_level message]} {
  verdict 0 database "$db_file can't be read: $message"
  finish
}
foreach check {check_vt check_spare_share check_spare_reach check_clock} {
  if {[catch $check message]} {
    verdict 0 $check "stopped: $message"
  }
}
finish
