# margins of the repair on extracted parasitics
# The second route also moves the clock wires to the srams, which shifted
# slack by up to 23 ps on route-2, more than these margins cover. A hold
# margin of 25 ps on the bank added enough buffers to congest the global
# route, so the margins stay here until the clock wires can be kept.
set eco_setup_margin 5
set eco_hold_margin 8
set eco_slew_margin 10

# functional edits on spare cells; none in the first tape-out
proc eco_edits {} {
}
