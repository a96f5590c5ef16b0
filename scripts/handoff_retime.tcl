# A level timed by a hand-off SDC alone, on its parasitics
#   NETLIST, TOP, SDC, MACRO_LIBS_SS, MACRO_LIBS_FF, SPEF_SS, SPEF_FF
source [file dirname [info script]]/corners.tcl

read_corner_libraries $::env(MACRO_LIBS_SS) $::env(MACRO_LIBS_FF)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef -name ss $::env(SPEF_SS)
read_spef -name ff $::env(SPEF_FF)
define_corner_scenes 1

read_sdc $::env(SDC)
puts [format "retime: %s setup %.2f hold %.2f" $::env(TOP) [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
