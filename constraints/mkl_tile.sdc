# mkl_tile, modes func and shift (SIGNOFF_MODE)

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# Clock
set clk_period [expr {$sdc_mode eq "shift" ? 10000 : 680}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Held at 0 in func so that every scan flop takes its functional input, and at 1 in shift so that it takes the chain.
set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Timing views are written without drivers (TIMING_VIEWS=1), because the timing model would count the clock driver into every arc.
set timing_views [expr {[info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS)}]
if {!$timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# Ring ports
# The tile keeps 100 ps of each cycle behind its inputs and 120 ps ahead of its outputs, and the top's spine
# takes the rest (560 ps for SP to P_in, 540 ps for P_out to SP).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [get_ports {bcast_in[*] absorb_in[*] ctl_keep ctl_binv}]
set tile_outputs [get_ports {sbox_out[*] digest_out[*]}]
set_input_delay {*}$outside -max 560 $tile_inputs
# The top launches these inputs from its own flops, the fastest of which gives QN 22.3 ps after the clock at FF
# (DFFHQNx1_ASAP7_75t_SL at 5 ps of slew and 0.72 fF), or 21.2 ps under the 5% early derate. The shortest
# spine wire adds nothing worth counting, and 6 ps are kept back for the skew between the top's flops and the
# tile's own, which leaves a minimum of 15 ps. The top's hold check at the tile's pins holds it to that.
set_input_delay {*}$outside -min 15 $tile_inputs
set_output_delay {*}$outside -max 540 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# Scan ports
set scan_budget [expr {$clk_period / 2}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
