# wires of the nets that an ECO's repair changes, estimated from their pins
#
# The ECO stage times the routed top on its extracted parasitics. A net that
# the repair adds, or whose pins it changes, has no extracted wire, and was
# read as bare pins: on route-6 a buffer that the repair added drove 42.6 fF
# once routed, on a path that then missed setup by 24.5 ps. The global
# route's estimates can't stand in for those nets alone (EST-0104 on a probe
# of route-6), so each such net gets a pi model and an Elmore delay to each
# load, from its pins' positions and the platform's signal wire per micron.

# the platform's signal wire, {kohm fF} per micron, as its setRC file sets it
proc signal_wire_rc {} {
  set stream [open $::platform/setRC.tcl]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text \
        -> resistance capacitance]} {
    utl::error FLW 40 "no signal wire in $::platform/setRC.tcl"
  }
  return [list $resistance $capacitance]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# each signal net's pins, sorted, by net name
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [iterm_name $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# position of an instance pin in microns
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# Every net whose pins differ from the signatures given gets a pi model at
# its driver (near 5/6 and far 1/6 of the wire's capacitance across 12/25 of
# its resistance, the far side with the loads' pins, after O'Brien and
# Savarino) and an Elmore delay to each load over its Manhattan distance from
# the driver. The wire's length is its pins' half perimeter, 10% longer for
# detours. A net longer than long_um gets its wire scaled, at each corner
# named in factors (corner factor ...), by that corner's factor, for the
# detours that a net routed among the old wires takes. Returns the number of
# nets annotated.
proc estimate_changed_nets {before {factors {}} {long_um 20.0}} {
  lassign [signal_wire_rc] r_um c_um
  set models {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [iterm_name $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [lsort $pins]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [iterm_xy $driver] dx dy
    set xmin $dx
    set xmax $dx
    set ymin $dy
    set ymax $dy
    set load_cap 0.0
    set load_data {}
    foreach load $loads {
      lassign [iterm_xy $load] x y
      set xmin [expr {min($xmin, $x)}]
      set xmax [expr {max($xmax, $x)}]
      set ymin [expr {min($ymin, $y)}]
      set ymax [expr {max($ymax, $y)}]
      set pin [sta::find_pin [iterm_name $load]]
      set cap [get_property [$pin liberty_port] capacitance]
      set load_cap [expr {$load_cap + $cap}]
      lappend load_data [list [iterm_name $load] [expr {abs($x - $dx) + abs($y - $dy)}] $cap]
    }
    set length [expr {1.1 * (($xmax - $xmin) + ($ymax - $ymin)) + 0.5}]
    set wire_c [expr {$c_um * $length}]
    set wire_r [expr {$r_um * $length}]
    lappend models [list [iterm_name $driver] $wire_c $wire_r $load_cap $length $load_data]
  }
  # A model set by command holds for the command's scene alone.
  set scene [sta::cmd_scene]
  foreach corner $::corners {
    sta::set_cmd_scene [sta::find_scene $corner]
    set factor 1.0
    if {[dict exists $factors $corner]} {
      set factor [dict get $factors $corner]
    }
    foreach model $models {
      lassign $model driver wire_c wire_r load_cap length load_data
      set scale [expr {$length > $long_um ? $factor : 1.0}]
      set wire_c [expr {$scale * $wire_c}]
      set wire_r [expr {$scale * $wire_r}]
      sta::set_pi_model $driver [expr {5.0 / 6.0 * $wire_c}] [expr {12.0 / 25.0 * $wire_r}] \
        [expr {$wire_c / 6.0 + $load_cap}]
      foreach entry $load_data {
        lassign $entry load distance cap
        set distance [expr {$scale * $distance}]
        # kohm x fF = ps
        sta::set_elmore $driver $load [expr {$r_um * $distance * ($c_um * $distance / 2.0 + $cap) + 1e-3}]
      }
    }
  }
  sta::set_cmd_scene $scene
  return [llength $models]
}

# block instances' outlines, in microns: {name xmin ymin xmax ymax}
proc block_outlines {} {
  set outlines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend outlines [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $outlines
}

# A point inside a block's outline is moved to the nearer of the outline's
# sides in x, 1 um outside it, where the channels between the blocks are.
proc outside_blocks {x y outlines} {
  foreach outline $outlines {
    lassign $outline name xmin ymin xmax ymax
    if {$x > $xmin && $x < $xmax && $y > $ymin && $y < $ymax} {
      if {$x - $xmin < $xmax - $x} {
        set x [expr {$xmin - 1.0}]
      } else {
        set x [expr {$xmax + 1.0}]
      }
    }
  }
  return [list $x $y]
}

# Nets whose slew is lost in the wire
# A long net's slew at its far loads is set by the wire's own resistance and
# capacitance, which grow with its length, so a stronger driver mends little:
# on route-11 a BUFx16f that the slew repair put at the driver of a 106 um
# net (wire18143) still left 348 ps at its load at SS. Each net with a load
# over the limit less the margin, at the slow corner on the extracted wires,
# whose wire adds more than wire_ps to the driver's slew and whose load lies
# more than long_um from the driver, gets a buffer half way between the
# driver and its loads' centre, which drives all the loads. Constant nets
# are left out. Returns the number of nets split.
proc split_wire_limited_nets {limit_ps margin_percent wire_ps long_um buffer_cell} {
  set block [ord::get_db_block]
  set_max_transition [expr {$limit_ps * (100 - $margin_percent) / 100.0}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set text [sta::redirect_string_end]
  set_max_transition $limit_ps [current_design]
  set candidates {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      set pin [sta::find_pin $name]
      if {$pin eq "" || [$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set sta_net [$pin net]
      set net [sta::sta_to_db_net $sta_net]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [llength [$net getBTerms]] > 0
          || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set driver_pin [sta::find_pin [iterm_name $driver]]
      set driver_slew [get_property $driver_pin slew_max]
      lassign [iterm_xy $driver] dx dy
      lassign [iterm_xy [sta::sta_to_db_pin $pin]] lx ly
      if {$slew - $driver_slew > $wire_ps && abs($lx - $dx) + abs($ly - $dy) > $long_um} {
        dict set candidates [$net getName] [list $net $sta_net $driver]
      }
    }
  }
  set outlines [block_outlines]
  set split 0
  dict for {name entry} $candidates {
    lassign $entry net sta_net driver
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
    }
    lassign [iterm_xy $driver] dx dy
    set x [expr {($dx + $sx / $count) / 2.0}]
    set y [expr {($dy + $sy / $count) / 2.0}]
    lassign [outside_blocks $x $y $outlines] x y
    insert_buffer -buffer_cell $buffer_cell -net $sta_net -location [list $x $y] \
      -buffer_name eco_split_$split
    incr split
  }
  return $split
}
