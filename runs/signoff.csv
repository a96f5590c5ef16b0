name,figure,value
mkl_tile,bench_cycles_per_permutation,16
mkl_tile,bench_cycles_per_permutation_long,16
mkl_tile,bench_cycles_per_permutation_tree,20.025
mkl_tile,cell_area_um2,3296.13
mkl_tile,core_area_um2,5098.33
mkl_tile,die_area_um2,5263.38
mkl_tile,excepted_endpoints,0
mkl_tile,exceptions,1
mkl_tile,hold_slack_ns,0.002095
mkl_tile,period_ns,0.68
mkl_tile,power_mw,22.2279
mkl_tile,setup_slack_ns,0.006876
mkl_tile,synth_cells,20011
mkl_tile,timed_endpoints,7032
mkl_tile,wire_length_um,158419
