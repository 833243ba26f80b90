# clock tree of the top's own registers
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
# Leaves 40 um across reached 88 ps of slew at TT on routed M2 to M4
# stubs, against 60 allowed (route-5 trial 2), so no leaf spans more than
# 20 um, in the builder's clusters and in the flow's own leaves below.
set clock_cluster_size 20
set clock_cluster_diameter 20
set leaf_span_um 20.0

# trunk to the partitions' clock pins
# Repeaters stand at most this far apart along the south strip, and the last
# stands just below the pin. Delay stages go in at the root of a branch, or of
# the registers' tree, until each partition's flops meet the top's registers
# on average within the tolerance.
set trunk_buffer BUFx12_ASAP7_75t_$primary_vt
set trunk_delay_buffer BUFx4_ASAP7_75t_$primary_vt
set trunk_step_um 40.0
set trunk_track_um 4.0
# With a tolerance of 6 ps, a partition 14 ps late on the trial of route-3
# delayed the whole register tree by a 49 ps stage, and the rounds after it
# ended 40 ps higher, 16 ps short of the insertion limit; 15 ps of tolerance
# keeps the skew inside 100 ps with the partitions' own spread of 40 ps.
set trunk_tolerance_ps 15.0

# leaves of the registers' tree
# A leaf whose registers arrive more than the window before the latest leaf
# gets delay stages; half a stage is left on either side of the window.
set clock_leaf_buffer BUFx2_ASAP7_75t_$primary_vt
set leaf_window_ps 45.0
# where a net drives both registers and further buffers, the registers
# alone move behind the stages, and the last stage drives them; a BUFx4
# driving 13 registers within 20 um read 65 ps of slew on a trial of route-7
set clock_leaf_last_buffer BUFx8_ASAP7_75t_$primary_vt

# the update registers' lead on the other registers, for the ordering loop
# They take the update port's inputs, so sign-off holds them within 50 ps of
# the mean of the port registers: a lead of 50 ps on placement estimates
# read 57.8 ps on route-5's routed top (u_update.base_q[27]). With the
# branch balanced again after the leaves, a lead of 35 ps came out at 30.4
# ps and left the loop 5.7 ps of slack at the tree, and one of 40 ps at
# 29.7 ps, since the branch's stages take 25 ps each (trials of route-7),
# and at 24.9 ps on route-7's first tree, where the loop then missed setup
# by 26.2 ps at global route. The branch's stages are the trunk's larger
# buffer, whose smaller delay sets the lead more finely.
set ordering_loop_lead_ps 35.0
set ordering_loop_stage_buffer BUFx12_ASAP7_75t_$primary_vt

# clock-gate enables driven from farther than this get a buffer at the driver
set gate_enable_buffer BUFx12f_ASAP7_75t_$primary_vt
set gate_enable_reach_um 30.0
