create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ccu.sdc]

# partition scan inputs
# Each feeds scan flops' SI pins alone, whose SE pins scan_en holds at 0
# here, so no value on it reaches a state (the scan-shift trace checks both
# on the final netlists). The partitions' views keep the SI arcs, because
# they are written with the enable free, and their ports stand 400 um from
# the west edge's scan pins. Setup through them is left to shift mode; hold
# stays.
set_false_path -setup -through [get_pins {u_bank*/scan_in[*] u_miss/scan_in[*]}]
