# mkl_tile layout settings, by stage

set macro_masters {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# floorplan
# Sized from the first synthesis: 3,009 um2 of cells, 123 um2 more for the
# scan flops and 33 um2 of taps give 62% of a 50.22 x 101.52 um core.
set die_width 51.30
set die_height 102.60
set core_margin 0.54
set target_utilization 62.0
set site asap7sc7p5t

# pins
# The pin edge is west in the tile's own orientation: the east column of
# the top takes the tile as it is, and the west column mirrors it (MY), so
# both face the spine.
set pin_file flow/pins/mkl_tile.pins
set pin_edge west
set pin_layers {M4 M6}
set pin_depth 0.240

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_halo 2

# power grid
set grid_pin_layer M6
# The west band holds the port registers and the clock's leaf buffers that
# drive them, and its static drop read 4.3 mV against 2.5 mV in the east
# half (signoff_tile_02): three more M5 pairs halve the strap pitch there,
# over the first 16 um from the pin edge.
set grid_straps {
  {M5 0.120 0.072 5.40 0.300}
  {M5 0.120 0.072 5.40 3.000 3}
  {M6 0.288 0.096 5.40 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_supply_layer M6
set layer_adjustment 0.25
set droute_iterations 64

# fill
# Each flavour has its own fill, which must match the implant of the cells beside it.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# scan
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_max_length 300
set scan_exclude {}
set synchronizer_first_stage {}
set scan_split x
set scan_band 2.0
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R

# bit slices: register name and the port whose pin sets its line
set slice_registers {
  {{^p_in_q\[(\d+)\]} bcast_in}
  {{^s_q\[(\d+)\]} absorb_in}
  {{^p_out_q\[(\d+)\]} sbox_out}
  {{^digest_q\[(\d+)\]} digest_out}
}
# Slices are placed within 1.5 um of their line, to leave room for the
# moves of later legalization under the 2 um target.
set slice_axis y
set slice_tolerance 2.0
set slice_reach 1.5

# MDS partial sums: m1[64g+b] belongs to group g, which reads slots 3g to 3g+2
set group_registers {^m1_q\[(\d+)\]}
set group_width 64
set group_slots {0 {0 1 2} 1 {3 4 5} 2 {6 7 8} 3 {9 10 11}}
set group_depth 14.0

# placement
# SLVT share kept under the 25% limit with room for the clock tree and hold
set slvt_share 22.0
set slvt_swap_slack 60.0
set place_density 0.70
set place_seed 1

# clock tree
# SLVT buffers take the insertion delay from 145 to 100 ps at the slow
# corner, and with it the 5% derates that every port path pays on it.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 15
set setup_margin 5
set power_recovery 100

# hold
# Every input carries a hold check from a minimum delay of 15 ps against a
# register 100 ps after the port, so each needs 15 to 20 ps of delay at the
# slow corner within the 55 to 60 ps that setup leaves there. SLVT delay cells
# lose least at the slow corner for what they give at the fast one (1.65
# times, against 1.9 for RVT buffers), and the port registers are SLVT too.
# One delay cell covers an input at a margin of 2 ps. At 5 ps many inputs got
# a second one, which took 30 ps of their setup.
set slvt_registers {^(p_in_q|absorb_q|keep_q|binv_q|p_out_q|digest_q)\M}
set hold_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set hold_barred {BUFx* HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
set hold_margin 2

# ring segments reported after placement: name, start and end registers
set ring_segments {
  {bcast_in-P_in port:bcast_in* {^p_in_q\[}}
  {P_in-M1 {^p_in_q\[} {^m1_q\[}}
  {M1-S {^m1_q\[} {^s_q\[}}
  {S-I1 {^s_q\[} {u_inverse\.i1_q}}
  {I1-I2 {u_inverse\.i1_q} {u_inverse\.i2_q}}
  {I2-I3 {u_inverse\.i2_q} {u_inverse\.i3_q}}
  {I3-I4 {u_inverse\.i3_q} {u_inverse\.i4_q}}
  {I4-I5 {u_inverse\.i4_q} {u_inverse\.i5_q}}
  {I5-P_out {u_inverse\.i5_q} {^p_out_q\[}}
  {P_out-sbox_out {^p_out_q\[} port:sbox_out*}
}
