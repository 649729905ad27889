# SYNTHESIS
set clock_period_ps 943
set abc_load_ff 3.898
set black_boxes {fakeram_256x128 fakeregfile_64x64}

# SCAN
# Synchronizer stages and the reset synchronizers stay out of the chains.
set scan_exclude {*sync*}
set scan_chains {clk 17 host_clk 1}
set scan_chain_limit 1500
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 32
set scan_ports 18

# SCAN CHAINS
# Each chain ends on a register that reset clears (valid flags, counters,
# queue pointers and the slot map), so scan_out is known after reset.
set scan_chain_tails {*valid_q_reg *valid_reg *valid_q*_reg *.low_q*_reg *.high_q*_reg *level_q*_reg
  *read_ptr_q*_reg *write_ptr_q*_reg *free_map_q*_reg *copies_q*_reg *credit_q*_reg *line_busy_q*_reg}
set scan_port_buffer BUFx4_ASAP7_75t_L

# FLOORPLAN
set die_area {0 0 144 330}
set core_margin 3.0                    ;# room for the island ring
set macro_halo 2.0
set bank_channel 10.0                  ;# pin channel shared by the two macros of a bank pair
set bank_gap {8.0 6.0}                 ;# between pair columns and between pair rows
set array_west_share 0.4               ;# share of the free width left to the write port
set fifo_channel 6.0
set fifo_gap 10.0
set pin_layers {M4 M5}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set channel_limit 12.0                 ;# widest gap that still counts as a shared pin channel
set macro_facing {fakeram_256x128 channel fakeregfile_64x64 channel}

# The partition's region follows from the frozen outline of the engine.
# Its cells and macros fill 58% of this core at placement and 62.7% once
# routed (fifth pass).
set utilization_limit 0.63

# Pin sides follow the neighbours at the top: lanes and configuration west
# (lane 0 in the upper half), clamps east, punt band north, south band south.
set pin_groups {
  {west  0.50 1.00 {wr0_* cfg_* sw_ready}}
  {west  0.00 0.50 {wr1_*}}
  {east  0.67 1.00 {mir0_*}}
  {east  0.33 0.67 {mir1_*}}
  {east  0.00 0.33 {mir2_*}}
  {north 0.00 1.00 {punt_* host_clk host_rst_n}}
  {south 0.00 1.00 {clk sw_rst_n scan_*}}
}

# POWER GRID
set power_net VDD_SW
set ground_net VSS
set rail_pitch 0.54
# M5 at 1.35 um and M6 at 2.7 um, half the fifth pass's pitches: on that
# pass's tree database the grid estimate put the drop at clock buffers
# (4.2 mV at the punt FIFO's clock buffer by the north edge) in the rail
# span between M5 straps; it gave VDD_SW 0.60% and VSS 0.48% as then built
# (sign-off then read 0.62% and 0.53%), 0.39% and 0.34% with M5 halved,
# 0.59% and 0.40% with M5 at 0.216 um instead, and 0.30% and 0.27% with M5
# and M6 halved (runs/signoff-6.rst). With both halved everywhere, global
# routing overflowed in the write port's channel west of the bank array
# (374 in all), and with M5 alone halved as well (114); there every other
# M5 and M6 strap is cut out again (flow/izoard_sw/grid.tcl), which routed
# with no overflow.
set strap_m5 {0.12 0.072 1.35 0.3}    ;# width spacing pitch offset
set strap_m6 {0.288 0.096 2.7 0.513}
set thin_channel_layers {M5 M6}
set strap_m7 {0.544 0.2 10.8 2.0}
set ring {0.544 0.2 0.4}               ;# width spacing core offset, on M6 and M7
set via67_cut_pitch 0.078

# PLACEMENT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*}
set fast_vt *_ASAP7_75t_SL            ;# kept for timing repair only
set placement_density 0.60
set cell_padding 1                     ;# sites on each side during global placement
set setup_margin 0.0

# CLOCK TREE
# Repair from the tree on covers both sign-off corners, and hold keeps a few
# picoseconds for flat timing, which reads a block's hold worse than alone.
set repair_corners {slow fast}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 40          ;# um
# A gate copy drives registers within this half perimeter. The punt FIFO's
# stage registers follow the copy engines across the block, and one copy
# spread over 40 x 92 um gave them 206 ps of clock slew (fourth pass).
set clock_gate_diameter 100            ;# um
# Long branches are buffered by the tree builder itself, which balances them;
# buffers added after it on a long leaf wire left some registers 110 ps late.
set clock_buffer_distance 60           ;# um
# A leaf buffer farther than this from the middle of its registers is moved.
set leaf_buffer_distance 25            ;# um
set macro_clock_buffer BUFx4_ASAP7_75t_L
# The tree builder left the punt FIFO's write side at the north edge on a
# leaf 200 um from its branch, 100 ps after the mean (fourth pass). Such a
# leaf is driven from a nearer, earlier branch and delayed back to the mean.
set late_leaf_reach 80                 ;# um from its branch
set late_leaf_tolerance 25             ;# ps after the mean
set late_leaf_rounds 8
set late_leaf_window 60                ;# ps a new branch may lead, made up by delay buffers
set clock_delay_buffer BUFx4_ASAP7_75t_L
# The banks' write data lost about 50 ps from the tree to the extracted route
# in the first routed pass, so their clocks are delayed until it has 60 ps.
# Their read data kept over 500 ps.
set macro_delay_rounds 8
set macro_setup_target 60              ;# ps
set macro_output_margin 50             ;# ps
set trunk_layers M4:M7
set hold_margin 5                      ;# ps
set hold_buffer_percent 30

# ROUTING
# Detailed routing starts only from a global route without overflow whose
# register paths, with scan idle, miss setup by less than the limit.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# The partition's first routed pass starts from a global route whose worst
# path, a write-data pin of a buffer macro, misses by 58.8 ps. The remaining
# misses are taken by the ECO stage on the routed database.
set route_wns_limit -60                ;# ps
# Hold buffers farther than this from their only register load are moved
# next to it, and cells that a legalization moves this far are reported.
set hold_buffer_reach 10               ;# um
set groute_move_report 5               ;# um
# The last repair and legalization repeat, up to this many rounds, until
# the legalization loses no more setup than this and leaves no slew miss.
set groute_final_rounds 3
set groute_legal_loss 5                ;# ps
# In the third pass the extraction read the worst paths 50 to 90 ps slower
# than the global route (out_data[220] of mirror port 0 went from +0.3 to
# -53.2 ps), so repair at global route aims 40 ps above the limit and the
# ECO's Vt swap takes the rest.
set groute_setup_margin 40             ;# ps
# The same extraction put 419 pins over the 320 ps slew limit at the slow
# corner, worst 654 ps at the bank data registers behind the write port, so
# slew and load are repaired 20% and 10% under their limits here.
set groute_design_margins {20 10}     ;# percent: slew, load
# Hold lost 20 ps from the global route to the extraction in the fifth pass
# (+1.7 to -19.9 ps at the fast corner), and the ECO then needed 635 delay
# cells, which took a route of every net. A hold margin of 25 ps here
# (groute_hold_margin) found 25,611 endpoints under it in the sixth pass,
# most of them shift paths, so the tree stage's margin stands here and the
# two ECO passes judge hold on the extraction.
# Layer resistance (kohm/um) and capacitance (pF/um) for the global-route
# estimate, fitted so that its path delays match the fourth pass's sign-off
# extraction (scripts/rc_calibration.tcl on the routed partition of commit
# a4921d1): the mean loss of the worst paths fell from 55 to 22 ps, the
# largest from 119 to 75 ps. The kit's values stay in use before and after.
set groute_layer_rc {
  M2 5.08210E-02 1.69954E-01
  M3 3.32876E-02 1.79064E-01
  M4 2.74538E-02 1.96041E-01
  M5 2.28192E-02 1.74073E-01
  M6 1.42710E-02 1.76482E-01
  M7 1.92206E-02 1.92271E-01
}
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
set eco_vt_swap 1
set eco_swap_rounds 6
set eco_swap_hold_margin 15            ;# ps
# Each entry of the delay cells is a cell, its delay at the fast corner and
# its cost at the slow one in ps, from the cells' Liberty with some load.
# The router may stop on a pin without access (DRT-1231); that net's wires
# are then taken out and it routes again.
set eco_hold_rounds 1
set eco_hold_setup_guard 20            ;# ps
set eco_hold_cells {HB1xp67_ASAP7_75t_L 9 20 HB2xp67_ASAP7_75t_L 14 31 HB3xp67_ASAP7_75t_L 20 44
  HB4xp67_ASAP7_75t_L 27 58}
# A macro's data input (5 fF) is driven by a BUFx2 at the chain's end: 17 ps
# at the fast corner and 33 ps at the slow one into 5.8 fF, from its Liberty.
set eco_hold_heavy_driver {BUFx2_ASAP7_75t_L 17 33}
# The tree keeps its wires through the route of every net: in the sixth pass
# that route moved the clocks of the write port's bank 2 registers, and hold
# at their inputs by up to -30 ps (1% of scan inputs by more than -4.4 ps,
# 5% of data inputs by more than -17 ps). With the tree's wires kept, the
# first trial of this pass (margins of 6 ps at macro pins, 8 ps at register
# inputs) left hold at -7.3 ps on one scan input and -3.4 ps on a macro pin,
# where the sixth pass had left 95 endpoints down to -12.7 ps.
set eco_keep_clock_wires 1
set eco_hold_margin 12                 ;# ps, macro pins
set eco_hold_register_margin 10        ;# ps
set eco_route_retries 10
set eco_neighbour_reach 0.3            ;# um
# In the fifth pass the incremental route of 635 delay cells and 2,876 nets
# stopped on pins without access (DRT-1231) on scan-enable and scan-in pins
# of registers that no change touched, and after four attempts ended at
# 8,894 violations. The partition's ECO therefore routes every net again.
set eco_full_reroute 1
# Every data net is routed again along the route stage's own guides, which
# the ECO keeps for every net that no change touches. In the eighth pass
# this left the first ECO at -0.3 ps of setup and +2.1 ps of hold (trial G)
# where the same ECO on fresh guides had ended at -57.6 and -5.0 ps (trial
# F2), and 7 slew pins over the limit against 88 (runs/signoff-8.rst).
set eco_keep_guides 1
# A net that drives a delay chain keeps its own old guide, joined to the
# chain's input over the box from it to the load's old pin, widened by one
# global-route cell (ninth pass: one such net came back from the incremental
# route on lower layers at 345.6 ps of slew). With it (trial I) the first
# ECO ended at +17.7 ps of setup and +6.0 ps of hold, against +2.6 and
# +1.7 ps without (H1), and the second pass found no net over the limit.
set eco_keep_chain_guides 1
set eco_chain_guide_window 0.57        ;# um
# The full route moved the slack that the delay cells had fixed (setup
# +10.8 to -6.7 ps, hold to -9.3 ps in the fifth pass), so a second pass
# (eco2) judges the first one's extraction and routes only its own changes.
# An incremental route that stops or ends with violations falls back to a
# route of every net.
set eco2_full_reroute 0
set eco_fallback_full 1
# A BUFx4 repeater took over loads that an INVx4 or a BUFx5 had driven, and
# its 70 to 86 ps into up to 60 fF put 31.7 ps of setup on bank 1's write
# data in this pass's first trial, so the repeater is a BUFx12f.
set eco_slew_repeater BUFx12f_ASAP7_75t_L
set eco_slew_hold_guard 60             ;# ps
# A macro's clock is delayed in the ECO only while its outputs keep this much
# more slack than its inputs miss by.
set eco_macro_rounds 3
set eco_macro_margin 50                ;# ps
# A leaf buffer farther than this from the middle of its registers is moved.
set eco_leaf_distance 25               ;# um
# A leaf buffer whose registers see more clock slew than this at the slow
# corner is moved to their middle (one leaf in the sixth pass: 65.3 ps at SS,
# 62.6 ps at TT against the 60 ps limit; the next ones read 49.9 ps at SS).
set eco_clock_slew_limit 55            ;# ps
# A leaf's registers farther than this from it get a leaf of their own,
# beside them and fed from the leaf's input (three write-lane input
# registers 47 to 52 um from their leaf, which also drives a dummy load,
# read 121.9 ps of clock slew at TT in the eighth pass). Its first trial, on
# fresh guides, ended at -13.2 ps of setup after the second pass on bank
# write-data pins that no split touched; on kept guides (ninth pass, trial
# H1) the second pass ended at +2.6 ps and those registers' clock slew at
# 11 ps at SS, against +2.5 ps for the same ECO without the split (H2).
set eco_leaf_split_distance 25         ;# um
# A register whose clock arrives this much after the registers' mean, at
# some corner, has its leaf and then its leaf's parent swapped to SLVT (the
# seventh pass's late leaves: 58 ps after the mean at FF on the extraction).
set eco_late_clock_limit 45            ;# ps
set eco_late_clock_levels 2
# A hold miss whose chain with the margin costs more setup than the register
# has gets a chain for the miss alone.
set eco_hold_bare_fallback 1
# Port registers clocked later than this after the registers' mean at some
# corner get a leaf fed from higher up the tree, up to the number of levels
# given (sign-off's port skew limit is 47.15 ps, 5% of the period; twelfth
# pass: mirror port 0's valid registers at +78.1 ps at SS, scan-chain heads
# at +55 ps at FF).
# Off since the thirteenth pass: its trials read the new leaf's wires as
# nothing, and a split leaf fed from a far branch net came out later than
# the old leaf (u_slot_manager.free_map_q[37] at 357 ps at FF against a
# mean of 275, and hold from scan_in[2] -20.4 ps); mirror port 0's valid
# registers went from +78.1 to +59.7 ps at SS, still over 47.15.
# set eco_port_clock_limit 38          ;# ps
set eco_port_tap_levels 3
# The incremental global route of the first pass ends after this many
# congestion iterations and leaves what overflow remains to the detailed
# router (see the ECO stage).
set eco_groute_iterations 10

# ECO SECOND PASS
# In the sixth pass the second pass's route of its 360 delay cells and 13
# repeaters ended at 9,467 violations, and its fallback route of every net
# at 9,468, where the first pass's route of every net had ended at 0. The
# router does not route a few nets again among wires that it reads from the
# database: with 20 two-pin data nets taken out of the route stage's
# database and nothing else changed, it stopped on pins without access
# points (DRT-1231) within the first fifth of its first iteration, and on
# the first ECO's database it stopped too (runs/signoff-7.rst). The second pass therefore only swaps cells to their
# SLVT twins, which needs no routing.
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) eq "eco2"} {
  set eco_hold_rounds 0
  set eco_slew_repeater ""
  unset -nocomplain eco_clock_slew_limit
  # Its clock swaps would move hold with no delay cells to follow.
  unset -nocomplain eco_late_clock_limit
  # So would its port register moves, which need routing as well.
  unset -nocomplain eco_port_clock_limit
  # The drivers of nets that the first pass's route left over the slew
  # limit go to SLVT (in a probe on the seventh pass's final database, 56
  # pins over 320 ps at SS fell to 45, the worst from 474.5 to 449.3 ps).
  set eco_slew_swap 1
}

# ECO THIRD PASS
# The first pass's route moves the hold that its delay cells were chosen
# for, most where it splits a leaf. In the fourteenth pass the second pass
# ended with four endpoints under 0 ps at FF, down to -19.3 ps, all scan and
# data inputs of lane 0's bank registers behind leaves that the first pass
# split, and 13 register and macro inputs under 6 ps (158 under the first
# pass's 10 ps). The third pass judges the second pass's extraction, delays
# early port register branches and moves the listed clock buffers (below),
# puts delay chains where hold is then under 6 ps, swaps, splits and taps no
# leaf, and routes every data net again along its kept guide, as the first
# pass does, keeping the wires of every clock net that no change touches.
# An incremental route of its changes alone did not serve: its first
# attempt stopped on five pins without access points (DRT-1231) on nets
# that no change touched, and after those were routed again as well it
# ended with 390 violations from its fourth iteration to its thirtieth,
# most in the write port's channel by the west edge, and with the same 390
# again after every net that they named was routed again
# (runs/signoff-15.rst).
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) eq "eco3"} {
  set eco_hold_margin 6                ;# ps, macro pins
  set eco_hold_register_margin 6       ;# ps
  set eco_full_reroute 1
  set eco_slew_repeater ""
  set eco_slew_swap 1
  unset -nocomplain eco_clock_slew_limit
  unset -nocomplain eco_late_clock_limit
  unset -nocomplain eco_port_clock_limit
  unset -nocomplain eco_leaf_split_distance
  # Port registers more than 38 ps before the mean at some corner get their
  # early branch delayed (fourteenth pass: 72 at SS, down to -60.9 ps,
  # against sign-off's 47.15 ps). A branch is delayed only if all its
  # registers are 20 ps or more before the mean.
  set eco_port_early_limit 38          ;# ps
  set eco_port_early_target 30         ;# ps
  set eco_port_early_floor 20          ;# ps
  set eco_port_early_levels 4
  set eco_port_delay_masters {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
  # Sign-off's VSS drop of the fourteenth pass peaked at 2.32 mV (0.331%,
  # against 0.3%) under two BUFx16f buffers of the tree stacked on one
  # ground rail in the channel between banks 0 hi and 0 lo, at the rail's
  # end by bank 0 lo, and at 2.11 mV (0.301%) where a BUFx16f leaf and the
  # punt RAM 2 read-clock buffer share a ground rail at the north edge by
  # punt RAM 2 and 3; the next peak read 1.78 mV. One of each pair moves
  # two rows off the shared rail.
  set eco_rail_moves {
    clkbuf_3_4_0_clk 0 0.54
    clkbuf_2_2__f_u_punt_port.u_out_gate_split_5_clk 0 -0.54
  }
}

# ECO FOURTH PASS
# In the fifteenth pass the third pass's route of every net left hold under
# 0 ps at five inputs of the configuration request registers (down to
# -8.3 ps at SS, an SI behind the branch that the third pass delayed by an
# HB3xp67, 81 ps at SS and 51 ps at FF on the extraction) and setup at
# -4.8 ps at mirror port 1's output data 156. The fourth pass judges the
# third pass's extraction, swaps to SLVT the cells on paths within 8 ps of
# missing setup, puts delay chains where hold is under 8 ps, and routes
# every data net again along its kept guide, as the third pass does. Its
# trial with an incremental route of its own changes (7 delay cells, 2
# swaps) stopped on a pin without an access point in each of its first two
# attempts, and its third ended at 160 violations from its third iteration
# to its thirtieth, most on the nets that the retries had taken out.
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) eq "eco4"} {
  set eco_swap_setup_margin 8          ;# ps
  set eco_hold_margin 8                ;# ps, macro pins
  set eco_hold_register_margin 8       ;# ps
  set eco_full_reroute 1
  set eco_slew_repeater ""
  set eco_slew_swap 1
  unset -nocomplain eco_clock_slew_limit
  unset -nocomplain eco_late_clock_limit
  unset -nocomplain eco_port_clock_limit
  unset -nocomplain eco_leaf_split_distance
}

# ECO FIFTH PASS
# In the fifteenth pass sign-off read one hold miss after the fourth pass:
# -2.6 ps at SS from cfg_data[52] into u_regs.req_data_q[52] (-1.2 ps on the
# stage's extraction), a port register whose leaf, clkbuf_leaf_19_clk_regs,
# lies below the branch that the third pass delayed, so that it is clocked
# after the ports' reference register. A trial of an incremental route of
# one delay cell there stopped on pins without access points in each
# attempt, and a route of every net moves hold by up to 14 ps, so the fifth
# pass routes nothing: it swaps the leaf buffers of port registers with
# less hold than the margin to their SLVT twins (flow/common/eco_leaves.tcl).
# In a probe on the fourth pass's database that leaf's swap read +6.5 ps
# at SS and +3.3 ps at FF at that input, and left setup at +11.2 ps.
set eco_leaf_hold_margin 6             ;# ps
set eco_leaf_setup_guard 20            ;# ps
