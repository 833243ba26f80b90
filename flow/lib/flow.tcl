set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

source flow/$level/setup.tcl
source flow/lib/platform.tcl

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# a constraint that matches nothing is an error, not a warning
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(SDC)
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[regexp -line {^\[WARNING STA-[0-9]+\].* not found\.$} $text match]} {
    utl::error FLW 15 "constraint matches nothing: $match"
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_constraints
  set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

proc report_stage {stage {parasitics -placement}} {
  set file $::build_dir/reports/$stage.txt
  estimate_parasitics $parasitics
  set stream [open $file w]
  # the timer answers in seconds
  puts $stream [format "setup wns %.1f ps, tns %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $stream [format "hold wns %.1f ps, tns %.1f ps" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  puts $stream [format "standard-cell area %.1f um2, instances %d" \
    [standard_cell_area] [sta::network_leaf_instance_count]]
  set counts {}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt] && ![string match TAPCELL* $master]} {
      dict incr counts $vt
      incr cells
    }
  }
  foreach vt $::vt_tags {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    puts $stream [format "vt %-2s %6d cells (%.1f%%)" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  close $stream
  sta::redirect_file_append_begin $file
  report_design_area
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  # paths that the plan names, each in a report of its own
  if {[info exists ::watched_paths]} {
    dict for {name selection} $::watched_paths {
      sta::redirect_file_begin $::build_dir/reports/${stage}_$name.txt
      eval [list report_checks -path_delay max] $selection [list -group_path_count 5 \
        -endpoint_path_count 1 -fields {slew cap fanout} -digits 1]
      sta::redirect_file_end
    }
  }
}

# the connection rules do not stay in the database, so every stage that adds
# cells declares them again before it connects
# Spare cells are marked do-not-touch, which global_connect also obeys, so
# the mark is lifted while the supplies are connected.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

proc build_power_grid {halo} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  # rails and straps, pins on M6 for the level above
  # The straps stand at half the platform's pitch, because a partition may
  # drop only 0.5% of the supply from its M6 pins.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # srams
  # Their rails are horizontal on M4. A narrow sram met only one core strap,
  # and all of its current went through that strap's vias, so each sram gets
  # M5 straps of its own at a pitch of about one micron.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::macro_masters \
    -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

  pdngen
}

proc insert_taps {halo} {
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo
}

proc pin_face {inst} {
  set orient [$inst getOrient]
  if {$orient eq "R0" || $orient eq "MX"} {
    return west
  }
  return east
}

proc save_picture {file} {
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -resolution 0.06 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $file
}
