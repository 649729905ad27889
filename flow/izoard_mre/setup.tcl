# SYNTHESIS
set clock_period_ps 943
set abc_load_ff 3.898
set black_boxes {fakeregfile_32x46 fakeram_256x128 fakeregfile_64x64 izoard_sw}

# SCAN
# The isolation-enable registers and every synchronizer stay out of the chains.
set scan_exclude {*sync* *u_iso_ctrl.open_*}
set scan_chains {clk 4}
set scan_chain_limit 1500
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 32
set scan_ports 22                      ;# four always-on chains, then the partition's eighteen

# SCAN CHAINS
# Each chain ends on a valid flag, which reset clears, so scan_out is known after reset.
set scan_chain_tails {*valid_q_reg *valid_reg *valid_q*_reg}
set scan_port_buffer BUFx4_ASAP7_75t_L

# FLOORPLAN
# The outline is fixed at RTL freeze at 172 x 344 um, twice as tall as wide,
# from the routed engine's area at 53% utilization. The partition takes the
# added area: its write port sent long nets round itself at 67% utilization.
set die_area {0 0 172 344}
set core_margin 1.0
set west_column 16.0                   ;# lanes, samplers, session macros, configuration
set east_strip 4.0                     ;# mirror clamps and isolation-enable registers
set band 4.0                           ;# punt clamps north, power and scan pins south
set partition_halo 2.0
set macro_halo 2.0
set pin_layers {M4 M5}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set channel_limit 12.0
set macro_facing {fakeregfile_32x46 west}
set utilization_limit 0.53

set pin_groups {
  {west  0.50 1.00 {tap0_*}}
  {west  0.00 0.50 {tap1_*}}
  {east  0.67 1.00 {mir0_*}}
  {east  0.33 0.67 {mir1_*}}
  {east  0.00 0.33 {mir2_*}}
  {north 0.00 1.00 {punt_* host_clk host_rst_n}}
  {south 0.00 1.00 {clk rst_n pwr_* scan_*}}
}

# POWER GRID
# Bumps stand on a 40 um grid whose phase is fixed to the outline, VSS and a
# supply alternating. The west column of sites carries VDD, every other
# supply site VDD_SW over the partition.
set power_net VDD
set ground_net VSS
set switched_net VDD_SW
set rail_pitch 0.54
# M5 straps at 2.7 um, half the M6 pitch, as in the partition: on the placed
# top with func.sdc's clocks (11.4 mW on VDD), the grid estimate put the
# lanes' worst VDD drop at 1.78% with a 5.4 um pitch and 1.24% with 2.7 um.
set strap_m5 {0.12 0.072 2.7 0.3}     ;# width spacing pitch offset
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.2 10.8 2.0}
# M8 rows repeat VDD and three pairs of VSS and VDD_SW at their 2 um width
# every 22.4 um, so VDD_SW and VSS each hold 27% of the layer and VDD 9%.
# From this offset a VDD and a VSS row cross each band.
set strap_m8 {2.0 1.2 22.4 1.32}      ;# width spacing pitch offset
set m8_nets {VDD VSS VDD_SW VSS VDD_SW VSS VDD_SW}
# M9 fills the die with VSS straps alternating with a supply: VDD over the
# west column and the east strip, VDD_SW over the partition. pdngen drops a
# strap that stands within about 2 um of one from another call, so the
# regions keep 3 um between them.
set strap_m9 {1.6 1.04}                ;# width spacing
set m9_regions {{VDD 0.2 27.0} {VDD_SW 30.0 161.0} {VDD 164.2 170.0}}   ;# supply, from and to, from the core's west edge
set bump_pitch 40.0
set bump_phase {20.0 20.0}             ;# first site from the die's lower left corner
set bump_pad 16.0
set via67_cut_pitch 0.078
set via89_cut_pitch 0.114

# PLACEMENT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*}
set fast_vt *_ASAP7_75t_SL
set placement_density 0.60
set cell_padding 1
set band_buffer BUFx4_ASAP7_75t_L          ;# pairs at the ends of the south band
set setup_margin 0.0

# CLOCK TREE
# Repair from the tree on covers both sign-off corners, and hold keeps a few
# picoseconds for flat timing, which reads a block's hold worse than alone.
set repair_corners {slow fast}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 40          ;# um
# Long branches are buffered by the tree builder itself, which balances them;
# buffers added after it on a long leaf wire left some registers 110 ps late.
set clock_buffer_distance 60           ;# um
# A register farther than this from the driver of its clock net gets a buffer
# of its own halfway (u_reset_sync in the south band: 96 ps of clock slew in
# the sixth pass, about 108 um of wire from its driver).
set clock_stray_distance 50            ;# um
set macro_clock_buffer BUFx4_ASAP7_75t_L
set trunk_layers M4:M7
# Flat timing read the tap inputs' hold 4.1 ps worse than the top alone in
# the ninth pass (tap1_data[182]: +3.9 ps alone, -0.2 ps flat), so the tree
# and route stages keep 8 ps and the ECO 9.
set hold_margin 8                      ;# ps
set hold_buffer_percent 30
# The tap inputs need up to 74 ps of hold at the fast corner (third pass),
# which took 3,848 BUFx2 cells into the west column; delay cells give that
# with fewer cells.
set hold_buffer_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 8                ;# ps between the partition's mean arrival and the registers here
set balance_rounds 16
# Sizes tried for the partition branch's root and the delay buffers once the
# rounds are done (flow/izoard_mre/clock_balance.tcl). The root drives the
# partition's clock pin, so nothing weaker than BUFx4 is tried.
set balance_trim_masters {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tap_balance_rounds 30

# ROUTING
# Detailed routing starts only from a global route without overflow whose
# register paths, with scan idle, miss setup by less than the limit.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_wns_limit -25                ;# ps
# Hold buffers farther than this from their only register load are moved
# next to it, and cells that a legalization moves this far are reported.
set hold_buffer_reach 10               ;# um
set groute_move_report 5               ;# um
# The last repair and legalization repeat, up to this many rounds, until
# the legalization loses no more setup than this and leaves no slew miss.
set groute_final_rounds 3
set groute_legal_loss 5                ;# ps
set antenna_rounds 3
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# DETAILED ROUTE
set route_iterations 30                ;# the router's own limit is 64
# Rows holding SLVT cells need SLVT fillers too.
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ECO
# Repair on the routed database is switched off. Its detailed route stopped
# on a pin without access (DRT-1231) at the partition, and the
# estimate-based repair before it could not be timed on the extraction (see
# runs/eco-1.rst).
set eco_repair 0
# Cells on paths that miss setup on the extraction are swapped to their SLVT
# twins, which needs no routing. A cell keeps its Vt while any of its pins
# has less hold slack than the margin.
# The registers here are balanced against the partition's mean clock
# arrival again on the extraction (flow/izoard_mre/clock_balance.tcl).
set eco_partition_balance 1
set eco_vt_swap 1
set eco_swap_rounds 6
set eco_swap_hold_margin 15            ;# ps
# Each entry of the delay cells is a cell, its delay at the fast corner and
# its cost at the slow one in ps, from the cells' Liberty with some load.
# The router may stop on a pin without access (DRT-1231); that net's wires
# are then taken out and it routes again.
set eco_hold_rounds 1
set eco_hold_margin 9                  ;# ps
set eco_hold_setup_guard 20            ;# ps
set eco_hold_cells {HB1xp67_ASAP7_75t_L 9 20 HB2xp67_ASAP7_75t_L 14 31 HB3xp67_ASAP7_75t_L 20 44
  HB4xp67_ASAP7_75t_L 27 58}
# A hold miss whose chain with the margin costs more setup than the register
# has gets a chain for the miss alone. In the twelfth pass the first pass
# left 59 inputs for their setup, and sign-off then missed hold by up to
# 5.3 ps at six lane 1 input registers (tap1_data[249]).
set eco_hold_bare_fallback 1
# The incremental global route of the first pass ends after this many
# congestion iterations and leaves what overflow remains to the detailed
# router (see the ECO stage).
set eco_groute_iterations 10
set eco_route_retries 10
set eco_neighbour_reach 0.3            ;# um
set eco_slew_repeater BUFx4_ASAP7_75t_L
set eco_slew_hold_guard 60             ;# ps
# A macro's clock is delayed in the ECO only while its outputs keep this much
# more slack than its inputs miss by.
set eco_macro_rounds 3
set eco_macro_margin 50                ;# ps
# A leaf buffer farther than this from the middle of its registers is moved.
set eco_leaf_distance 25               ;# um
