set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scheduler ports
set sched_in [get_ports -filter "direction == input" sched*]
set sched_out [get_ports -filter "direction == output" sched*]
set_input_delay {*}$outside -max 350 $sched_in
set_input_delay {*}$outside -min 0 $sched_in
set_output_delay {*}$outside -max 350 $sched_out
set_output_delay {*}$outside -min 0 $sched_out

# update port
set update_in [get_ports -filter "direction == input" upd_*]
set update_out [get_ports -filter "direction == output" upd_*]
set_input_delay {*}$outside -max 450 $update_in
set_input_delay {*}$outside -min 0 $update_in
set_output_delay {*}$outside -max 450 $update_out
set_output_delay {*}$outside -min 0 $update_out

# l2 fabric
set l2_in [get_ports -filter "direction == input" l2_*]
set l2_out [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$outside -max 550 $l2_in
set_input_delay {*}$outside -min 0 $l2_in
set_output_delay {*}$outside -max 550 $l2_out
set_output_delay {*}$outside -min 0 $l2_out

# The zero field of the request word and bit 5 of the MSHR id, which no id
# sets with 24 MSHRs, are tied off in the miss partition, so these outputs
# and the top's copy of the fill id bit carry no path.
set l2_constant_bits {}
for {set bit 39} {$bit < 64} {incr bit} {
  lappend l2_constant_bits "l2_req_data\[$bit\]"
}
set_case_analysis 0 [get_ports $l2_constant_bits]
set_case_analysis 0 [get_pins {u_miss/fill_mshr[5]}]

# scan ports
# The tester side is given 300 ps in both modes.
# The top's pclk registers form a chain of their own, the last of the top's
# four, on scan_in[3] and scan_out[3]; those two are timed on pclk below.
# The placement stage stops if that chain's flops are on another clock.
set scan_names_in {}
set scan_names_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  if {$chain != 3} {
    lappend scan_names_in "scan_in\[$chain\]"
    lappend scan_names_out "scan_out\[$chain\]"
  }
}
set scan_ports_in [get_ports $scan_names_in]
set scan_ports_out [get_ports $scan_names_out]
set_input_delay {*}$outside -max 300 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 300 $scan_ports_out
set_output_delay {*}$outside -min 0 $scan_ports_out

# apb on pclk
set outside_apb [at_mean_arrival pclk]
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$outside_apb -max 4000 $apb_in
set_input_delay {*}$outside_apb -min 0 $apb_in
set_output_delay {*}$outside_apb -max 4000 $apb_out
set_output_delay {*}$outside_apb -min 0 $apb_out
set_input_delay {*}$outside_apb -max 300 [get_ports {scan_in[3]}]
set_input_delay {*}$outside_apb -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside_apb -max 300 [get_ports {scan_out[3]}]
set_output_delay {*}$outside_apb -min 0 [get_ports {scan_out[3]}]

# asynchronous resets
# rst_n and presetn enter only the two-flop synchronizers of their own
# domains. Bound the pad-to-first-stage wire to one clk period so that
# the synchronizers keep their settling time, and drop the hold check,
# which has no meaning for an asynchronous edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer of the APB bridge, or captures a word that the bridge's
# handshake holds stable for at least two destination cycles. Bound them to
# one clk period, which keeps the skew between the bits of a word below the
# synchronizer latency, and drop hold, which the handshake covers.
# clk to pclk: acknowledge, read data and error into the APB slave
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk: request, address and write data into the bridge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check from clk to pclk, which the handshake covers
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# no hold check from pclk to clk, which the handshake covers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
