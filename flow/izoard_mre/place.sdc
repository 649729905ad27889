set clk_period 943
set host_clk_period 1250

set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks.sdc

# FLOW MARGIN
# From the tree on, the flow's repair aims at 10 ps of setup beyond sign-off's uncertainty of 28 ps
# (clocks.sdc). Flat timing counts the tap inputs' budgets from the mean register arrival of both levels,
# which the balance leaves a few picoseconds from the mean here, and the ninth pass's top left
# tap0_data[61] at +0.3 ps at the slow corner with 27.7 ps of hold to spare at the fast one: its hold
# repair had spent the setup slack down to zero. The margin bounds hold repair and the ECO's Vt swaps too.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_uncertainty -setup 38 [all_clocks]
}

# Sign-off holds scan_en constant in every mode, so its at-speed setup is never judged there. The flow
# counts it from the mean clock arrival with nothing outside, so that repair spends its effort on the
# functional paths and not on the enable's tree to every scan flop and clock gate.
set scan_en_outside 0

# scan_en is left free here, unlike in the sign-off modes, so that placement and repair time the shift paths
# together with the functional ones and hold repair covers both.
source $constraints/ports.sdc
