connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows in the strips and channels
# The M2 rails climb to the M7 straps in one via stack, because the strips
# have no M5 or M6 straps of their own.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
# M8 and M9 carry no signals at the top, so their straps stand as close as
# the wide-metal spacing allows. At 1.6 um every 10.8 and 25 um, a bump's
# 10 mA spread through about 2.6 ohm a square of mesh, and the strips alone
# dropped 2.1% (route-5 trial 2); the kit draws M8 and M9 at most 2 um wide.
add_pdn_stripe -grid top -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
# Two cuts a layer per stack: at the straps' full width (seven cuts) the
# stacks' M3 to M6 pads blocked 14 M3 tracks under each strap, and 70 of the
# 72 markers that the strips' detailed route could not clear on route-4 stood
# at their edges, where cells under the straps reach their pins.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's default arrays break the V8 spacing rule
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 4 -max_columns 4

# partitions, fed on their M6 supply pins
# The V6 arrays need a cut pitch, or they break the spacing rule.
define_pdn_grid -name partitions -macro -cells {ccu_bank ccu_miss} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
