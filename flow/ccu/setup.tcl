set design ccu
set macro_masters {}
set partitions {ccu_bank ccu_miss}

# partition abstracts and timing views
# The stages up to placement read the views of the placed partitions, and the
# clock tree and later stages those of the routed ones (VIEWS=views_final).
proc read_partition_views {partition} {
  set kind [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "views"}]
  set views [expr {[info exists ::env(VIEWS_ROOT)] ? "$::env(VIEWS_ROOT)/$partition" : "build/$partition/$kind"}]
  read_lef $views/$partition.lef
  foreach corner $::corners {
    read_liberty -corner $corner $views/${partition}_$corner.lib
  }
}

# flop latency inside a partition, {min mean max} in ps at a corner
proc partition_latency {partition corner} {
  set kind [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "views"}]
  set views [expr {[info exists ::env(VIEWS_ROOT)] ? "$::env(VIEWS_ROOT)/$partition" : "build/$partition/$kind"}]
  set stream [open $views/${partition}_$corner.latency]
  set line [gets $stream]
  close $stream
  if {![regexp {^flops \d+ min (\S+) mean (\S+) max (\S+)$} $line -> early mean late]} {
    error "$views/${partition}_$corner.latency: unreadable line '$line'"
  }
  return [list $early $mean $late]
}

# slew at the partitions' pins
# The partitions' timing views give their input pins no slew limit, so the
# top's repair passed over them: on route-5's first global route, 519 of
# them read over 320 ps at SS with placement parasitics, up to 1,001 ps on a
# scan input that one BUFx24 drove across the die, and 914 ps on
# u_bank3/scan_in[0], whose path then missed setup by 210 ps. The top's
# repair holds them to the cells' own limit.
set partition_pin_slew_ps 320
proc limit_partition_pin_slew {} {
  set_max_transition $::partition_pin_slew_ps [current_design]
}

# floorplan
# The partitions stand in one row between the two strips, in data-flow order
# along x. Both strip heights are derived in the plan from the wires that
# cross them.
set partition_row {u_bank0 u_bank1 u_miss u_bank2 u_bank3}
set north_strip_um 67.5
set south_strip_um 18.0
# least channel; the partitions' origins then round up to their step
set channel_um 11.5
set side_margin_um 0.0
set partition_halo_um 1.0

# pins
set pin_sides {
  sched*   north
  l2_*     south
  clk      south
  upd_*    west
  apb_*    west
  scan_*   west
  pclk     west
  rst_n    west
  presetn  west
}
set horizontal_pin_layer M4
set vertical_pin_layer M5

# placement
set place_density 0.6
set spare_share 0.02
# update registers held in the south strip beside the miss partition's pins
set update_register_y_um 3.0
set update_register_rows 12
set update_register_pitch_um 1.08

# clock tree and timing repair
set hold_margin 6

# routing
set min_routing_layer M2
set max_routing_layer M7
set top_layer $max_routing_layer
set route_adjustment 0.25
set route_iterations 20

# scan
set scan_chains 4
set scan_chains_total 24

# checks
# The reset inputs are asynchronous and reach only their synchronizers' first
# stage, which no timing path ends at.
set unconstrained_allowed {
  {u_clk_reset_sync.meta*/D}   {asynchronous rst_n}
  {u_pclk_reset_sync.meta*/D}  {asynchronous presetn}
}

# reports
# the top's half of the ordering loop, from the update register to the miss
# partition's update pins
set watched_paths {ordering_loop {-through [get_pins u_miss/upd_*]}}
