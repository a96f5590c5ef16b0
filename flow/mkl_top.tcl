# mkl_top layout settings, by stage

set tile_master mkl_tile
set column_ram_master fakeram_256x128
set digest_ram_master fakeram_256x64
set views build/mkl_tile/views
set macro_masters [list \
  [list $tile_master $views/mkl_tile.lef $views/mkl_tile_%corner.lib] \
  [list $column_ram_master $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib] \
  [list $digest_ram_master $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# floorplan
# The outline follows the tile's abstract: two tile columns beside the
# spine, six rows above the south band.
set spine_width 92.0
set side_gap 5.0
set south_band 165.0
set tile_rows 6
set tile_channel 8.0
set north_gap 5.0
set core_margin 1.08
set site asap7sc7p5t
# no utilization target: the outline follows the tiles
set target_utilization 0

# South band SRAMs in facing pairs, west one of each pair first: the column
# SRAMs pair the two banks of a lane, the digest SRAMs two lanes. Centres
# are shares of the die width, rows give the bottom of each SRAM.
set column_rams {
  {bank_sram\[0\]\.lane_sram\[0\]} {bank_sram\[1\]\.lane_sram\[0\]}
  {bank_sram\[0\]\.lane_sram\[1\]} {bank_sram\[1\]\.lane_sram\[1\]}
  {bank_sram\[0\]\.lane_sram\[2\]} {bank_sram\[1\]\.lane_sram\[2\]}
  {bank_sram\[0\]\.lane_sram\[3\]} {bank_sram\[1\]\.lane_sram\[3\]}
}
set digest_rams {
  {u_store\.lane_sram\[0\]} {u_store\.lane_sram\[1\]}
  {u_store\.lane_sram\[2\]} {u_store\.lane_sram\[3\]}
}
set column_ram_centres {0.125 0.375 0.625 0.875}
set digest_ram_centres {0.375 0.625}
set ram_channel 12.0
set column_ram_y 12.0
set digest_ram_y 100.0

# pins
set pin_file flow/pins/mkl_top_south.pins
set stream_margin 10.0
set stream_layers {M5 M7}
set pin_depth 0.240
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
# clk enters in the channel between tile rows 2 and 3, level with SP and near
# the middle of the tree. From the south-west corner, the first three levels
# of the tree only carried it up the die.
set pin_regions {
  {{^clk$} left:490-495}
  {{^(rst_n|fclk|frst_n|h)} left:20-150}
  {{^scan_(in|out)\[(9[6-9]|1[0-3][0-9]|14[0-3])\]$} right:20-150}
  {{^scan_en$} right:150-160}
}
set tile_scan_edges {left right}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_halo 2

# power grid
# M8 and M9 carry no signal. At a 32.4 um pitch the west tiles, with a VDD
# strap 17 um beyond their east edge, read 2.42% of static drop against 2.0%
# (top_lay_01), most of it on the M7 straps between M8 feeds and along M8 to
# the M9 straps; at half that pitch each tile has three straps of each net.
set grid_pin_layer M9
set grid_straps {
  {M5 0.120 0.072 5.40 0.300}
  {M6 0.288 0.096 5.40 0.513}
  {M7 0.544 0.544 10.80 2.000}
  {M8 1.600 1.600 16.20 4.000}
  {M9 1.600 1.600 16.20 4.000}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 {0.078 0.078}} {M7 M8} {M8 M9 {0.114 0.114}}}
set macro_grids [list \
  [list tiles $tile_master {0 0 0 0} {{M6 M7 {0.078 0.078}}}] \
  [list rams [list $column_ram_master $digest_ram_master] {2 2 2 2} {{M4 M5}}]]

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_supply_layer M9
set layer_adjustment 0.25
set droute_iterations 64

# fill
# Each flavour has its own fill, which must match the implant of the cells beside it.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# scan
set scan_chains {clk {96 97 98 99 100 101 102 103 104 105 106 107 108 109 110 111 112 113 114 115 116 117 118 119 120 121 122 123 124 125 126 127 128 129 130 131 132 133 134 135 136 137 138 139 140 141 142} fclk {143}}
set scan_max_length 300
# The acknowledge synchronizer and the flop that samples the fabric's copy of the core reset have no reset
# of their own, so they map to plain flops, and they stay out of the chains as the other synchronizers do.
set scan_exclude {{^u_ahb_regs\.u_ack_sync\.} {^u_ahb_regs\.core_reset_seen}}
set synchronizer_first_stage {sync\.(g_\w+\.)?stage1}
set scan_split y
set scan_band 4.0
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R

# bit slices: SP registers at the x of their trunk, mid-height in the spine
set slice_registers {
  {{^u_spine\.sp\[(\d+)\]} sp}
}
set slice_axis x
set slice_tolerance 2.0
set slice_reach 1.5
set trunk_pitch 0.096
set clock_gates {^g_tile\[(\d+)\]\.u_clock_gate}

# placement
# SLVT share kept under the 25% limit with room for the clock tree and hold
set slvt_share 22.0
set slvt_swap_slack 60.0
set place_density 0.60
set place_seed 1
set input_buffer BUFx2_ASAP7_75t_R
set output_buffer BUFx4_ASAP7_75t_R

# clock tree
# The tree builder takes each tile's insertion delay from its view, so the
# tile clock pins come early by that much. The SRAMs go onto the register
# tree after it is built.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20
# No wire of the tree runs further than this between two of its cells. A
# branch of 28 absorb and mid-spine registers hung on a 114 um wire into a
# BUFx4, at 52 ps of slew, and a route 6.6 fF longer made that branch 11 ps
# later and took the spread of clk from 21.5 to 35.3 ps.
set clock_buffer_distance 80
set ram_clock_pin clk
# One buffer before each tile's clock pin, after the tree (see flow/cts.tcl)
set tile_clock_pin clk
set tile_clock_cell BUFx12f_ASAP7_75t_SL
set ram_clock_buffer BUFx12f_ASAP7_75t_SL
# The SRAMs' clock gates drive their SRAM's clock pin as a leaf buffer
# would: at SS, with the pin's 25 fF and a few um of wire, ICGx8DC in SLVT
# is within 3 ps of BUFx12f, where ICGx4 would be 20 ps slower.
set ram_clock_gate_cell ICGx8DC_ASAP7_75t_SL
set setup_margin 5
set power_recovery 100
# SP is SLVT, since both spine segments start or end there.
set slvt_registers {^u_spine\.sp\[}

# hold
# Delay cells in RVT and LVT: the SLVT share is spent on the broadcast
# repeaters, and the SRAM inputs need long delays.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_barred {BUFx* HB*_ASAP7_75t_SL}
# At 10 ps, sign-off's hold rose from +5.3 to +7.5 ps, but a clock wire
# that feeds 28 absorb and mid-spine registers routed 6.6 fF longer among
# the extra delay cells, and the spread of all clock sinks went from 21.5
# to 35.3 ps against the clock check's 34.
set hold_margin 5

# ring segments reported after placement: name, start and end
set ring_segments {
  {P_out-SP {^g_tile\[\d+\]\.u_tile$} {^u_spine\.sp\[}}
  {SP-P_in {^u_spine\.sp\[} {^g_tile\[\d+\]\.u_tile$}}
  {mid-tile {^u_spine\.(rate|capacity)_mid} {^g_tile\[\d+\]\.u_tile$}}
}
