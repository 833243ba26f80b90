# margins of the repair on extracted parasitics
# Sign-off read the bank's setup 11 ps worse than the flow's final report on
# route-2 (port budgets and extraction), so setup is repaired to a margin
# above that; it resizes cells only. Hold is repaired to a small margin, and
# the macros' clock pins keep the constraints' uncertainty: with 14 ps there
# and a margin of 8 ps, the repair put up to eight buffers on a data SRAM
# input, the legaliser spread them along the crowded pin edge, and the final
# bank of route-3 missed setup by 410 ps on those inputs. The guides of the
# first route are kept, so the second route moves the macros' clock wires
# little.
set eco_setup_margin 15
set eco_hold_margin 4
set eco_slew_margin 10
set eco_macro_hold_uncertainty 8

# functional edits on spare cells; none in the first tape-out
proc eco_edits {} {
}
