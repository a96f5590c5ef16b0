# mkl_top, modes func and shift (SIGNOFF_MODE)

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
set shift [expr {$sdc_mode eq "shift"}]

# Clocks
set clk_period [expr {$shift ? 10000 : 680}]
set fclk_period [expr {$shift ? 10000 : 2500}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# Scan enable
# Held at 0 in func so that every scan flop takes its functional input and the tile clock gates follow
# their enables, and at 1 in shift so that the flops take the chain and the gates stay open.
set_case_analysis $shift [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so their delays get 10% either way and their setup and hold
# checks grow by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Drivers and loads
# Timing views are written without drivers (TIMING_VIEWS=1), because the timing model would count the clock driver into every arc.
set timing_views [expr {[info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS)}]
if {!$timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk fclk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fclk]

# Column stream
# The commit unit's inputs arrive 306 ps after the clock, and what it takes back must be there 272 ps before the next edge.
set column_inputs [get_ports {col_valid col_data[*] col_last}]
set_input_delay {*}$core -max 306 $column_inputs
set_input_delay {*}$core -min 0 $column_inputs
set_output_delay {*}$core -max 272 [get_ports col_ready]
set_output_delay {*}$core -min 0 [get_ports col_ready]

# Digest stream
set digest_outputs [get_ports {dig_valid dig_data[*] dig_level[*] dig_index[*]}]
set_output_delay {*}$core -max 272 $digest_outputs
set_output_delay {*}$core -min 0 $digest_outputs
set_input_delay {*}$core -max 306 [get_ports dig_ready]
set_input_delay {*}$core -min 0 [get_ports dig_ready]

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
if {!$shift} {
    # frst_n is HRESETn, released on an fclk edge into the register file's synchronous resets, so it takes the
    # AHB inputs' budget and keeps its hold check. In shift it is bounded with the resets below.
    set_input_delay {*}$fabric -max 1250 [get_ports frst_n]
    set_input_delay {*}$fabric -min 0 [get_ports frst_n]
}

# Scan ports
# Bit 143 is the fclk chain, the others are clk chains.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 143} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set fabric_scan_in [get_ports {scan_in[143]}]
set fabric_scan_out [get_ports {scan_out[143]}]
set_input_delay {*}$core -max [expr {$clk_period / 2}] [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core -max [expr {$clk_period / 2}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max [expr {$fclk_period / 2}] $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max [expr {$fclk_period / 2}] $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
if {!$shift} {
    # Scan ports carry data only in shift, which times them at 10 ns; a tile chain's end crosses most of the die
    # to its port. Hold stays checked.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    # Same reason as for scan_in.
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Clock crossings
# clk and fclk come from unrelated sources. The group keeps its paths (-allow_paths) so that the bounds
# below still hold on them.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks fclk]
# Every path between the two clocks ends at a two-flop synchronizer or at data that a synchronized request
# or acknowledge holds still, so it gets a bound of one clk period instead of a setup check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk] $clk_period
# Same reason as above, the other way.
set_max_delay -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk] $clk_period
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
# Same reason, the other way.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]

# Resets
# rst_n asserts at any time and reaches only the core reset synchronizer, so it is bounded to one clk
# period from the pin instead of being timed to a clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# No hold check on an asynchronous pin.
set_false_path -hold -from [get_ports rst_n]
if {$shift} {
    # In shift the scan flops take the chain rather than the register file's reset, and frst_n has no
    # budget there, so it is bounded to one fclk period from the pin like an asynchronous input.
    set_max_delay -ignore_clock_latency -from [get_ports frst_n] $fclk_period
    # Same reason as for rst_n.
    set_false_path -hold -from [get_ports frst_n]
} else {
    # frst_n's assertion raises hreadyout through one gate at any time, with no fclk edge behind it, so that
    # path is bounded instead of timed between the two AHB budgets. The bound counts both budgets and leaves
    # one fclk period from pin to port.
    set_max_delay -ignore_clock_latency -from [get_ports frst_n] -to [get_ports hreadyout] [expr {1250 + $fclk_period + 1250}]
    # No hold check on that assertion.
    set_false_path -hold -from [get_ports frst_n] -to [get_ports hreadyout]
}
