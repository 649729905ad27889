# FUNCTIONAL MODE WITH THE PARTITION'S CLOCK TREE 30% SLOW
# The partition's registers then arrive about 130 ps after the top's at the slow corner, so flat timing must fail on
# the two levels' clock arrival.
source [file dirname [file normalize [info script]]]/../../flow/izoard_mre/func.sdc
set_timing_derate -clock -cell_delay -early 1.30 [get_cells u_sw/*]
set_timing_derate -clock -cell_delay -late 1.30 [get_cells u_sw/*]
