# A level's constraints in one mode as plain SDC, with the port budgets' reference pins written out
#   NETLIST, TOP, SDC, MODE, MACRO_LIBS_SS, MACRO_LIBS_FF, SPEF_SS, SPEF_FF, OUT
source [file dirname [info script]]/corners.tcl

read_corner_libraries $::env(MACRO_LIBS_SS) $::env(MACRO_LIBS_FF)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef -name ss $::env(SPEF_SS)
read_spef -name ff $::env(SPEF_FF)
define_corner_scenes 1

# The tree is built, so each budget counts from the register nearest the mean clock arrival at both corners.
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdc -no_timestamp -digits 4 $::env(OUT)
puts [format "handoff: %s %s setup %.2f hold %.2f" $::env(TOP) $::env(MODE) [worst_slack -max -scene ss] \
  [worst_slack -min -scene ff]]
