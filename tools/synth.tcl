# gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES..

lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Libraries
# Slow corner, three flavours, and the SRAMs last since the first file sets the units (ps, fF).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

# The top takes the placed tile's slow view once the layout flow has written it, and a black box before.
set tile_lib ""
if {$level eq "mkl_top" && [info exists ::env(TILE_LIB)] && [file exists $::env(TILE_LIB)]} {
    set tile_lib $::env(TILE_LIB)
    lappend macro_libs $tile_lib
}
read_liberty $macro_libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
read_lef [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Cells
# DFFHQx4 has no scan twin, and the falling-edge flops, latches and scan flops stay out so that every
# register maps to DFFHQN, which the layout flow swaps for SDFH. Clock gating is off, so the only ICGs are
# those that the RTL instantiates.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Registers
# Registers keep their names, polarity and count, so that sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
if {$level eq "mkl_top" && $tile_lib eq ""} {
    read_rtl -top $level -blackbox mkl_tile $rtl_files
} else {
    read_rtl -top $level $rtl_files
}
if {$level eq "mkl_top"} { set_reset_inputs {rst_n frst_n} }
link_design $level

# Clock gates stay as instantiated, also where an enable turns out constant.
set gates [get_cells -quiet -hierarchical *.u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Margin for layout
# Placement adds wire that the estimate misses, so synthesis takes a late derate 5% above the constraints'
# and aims at 90% of the period. Port budgets count from the registers' mean clock arrival, so the
# estimate puts no clock tree ahead of the ports.
set_timing_derate -late 1.10 -cell_delay
set_layout_estimate -figures {latency 0 aim 0.9}

synthesize -effort high -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format full > $out_dir/paths.rpt
report_check_types -violators > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt

# Ring segments
# A dash leaves that end open: at the top the tiles start and end the spine's two segments.
set segments [dict get {
    mkl_tile {
        P_in-M1  p_in_q*                  m1_q*
        M1-S     m1_q*                    s_q*
        S-I1     s_q*                     element*.u_inverse.i1_q*
        I1-I2    element*.u_inverse.i1_q* element*.u_inverse.i2_q*
        I2-I3    element*.u_inverse.i2_q* element*.u_inverse.i3_q*
        I3-I4    element*.u_inverse.i3_q* element*.u_inverse.i4_q*
        I4-I5    element*.u_inverse.i4_q* element*.u_inverse.i5_q*
        I5-P_out element*.u_inverse.i5_q* p_out_q*
        P_out-SP p_out_q*                 sbox_out*
        SP-P_in  bcast_in*                p_in_q*
    }
    mkl_top {
        P_out-SP -                        u_spine.sp*
        SP-P_in  u_spine.sp*              -
    }
} $level]
set summary [open $out_dir/segments.rpt w]
foreach {name from to} $segments {
    set ends {}
    foreach {option pattern} [list -from $from -to $to] {
        if {$pattern eq "-"} continue
        set objects [get_cells -quiet $pattern]
        if {![llength $objects]} { set objects [get_ports -quiet $pattern] }
        lappend ends $option $objects
    }
    report_checks {*}$ends -format full > $out_dir/segment_$name.rpt
    set channel [open $out_dir/segment_$name.rpt]
    set text [read $channel]
    close $channel
    set slack none
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    puts $summary [format "%-8s %s" $name $slack]
}
close $summary

write_netlist $out_dir/$level.v
