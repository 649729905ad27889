set clk_period 943
set host_clk_period 1250

set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks.sdc

# Sign-off holds scan_en constant in every mode, so its at-speed setup is never judged there. The flow
# counts it from the mean clock arrival with nothing outside, so that repair spends its effort on the
# functional paths and not on the enable's tree to every scan flop and clock gate.
set scan_en_outside 0

# scan_en is left free here, unlike in the sign-off modes, so that placement and repair time the shift paths
# together with the functional ones and hold repair covers both.
source $constraints/ports.sdc
