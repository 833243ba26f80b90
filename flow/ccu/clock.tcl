# clock tree of the top's own registers
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
set clock_cluster_size 20
set clock_cluster_diameter 40

# trunk to the partitions' clock pins
# Repeaters stand at most this far apart along the south strip, and the last
# stands just below the pin. Delay stages go in at the root of a branch, or of
# the registers' tree, until each partition's flops meet the top's registers
# on average within the tolerance.
set trunk_buffer BUFx12_ASAP7_75t_$primary_vt
set trunk_delay_buffer BUFx4_ASAP7_75t_$primary_vt
set trunk_step_um 40.0
set trunk_track_um 4.0
set trunk_tolerance_ps 6.0
