name,figure,value
mkl_tile,bench_cycles_per_permutation,16
mkl_tile,bench_cycles_per_permutation_long,16
mkl_tile,bench_cycles_per_permutation_tree,20.025
mkl_tile,cell_area_um2,3280.72
mkl_tile,core_area_um2,5098.33
mkl_tile,die_area_um2,5263.38
mkl_tile,excepted_endpoints,0
mkl_tile,exceptions,1
mkl_tile,hold_slack_ns,0.001898
mkl_tile,period_ns,0.68
mkl_tile,power_mw,26.4024
mkl_tile,setup_slack_ns,0.007987
mkl_tile,synth_cells,20011
mkl_tile,timed_endpoints,7032
mkl_tile,wire_length_um,158514
mkl_top,bench_cycles_per_permutation,16
mkl_top,bench_cycles_per_permutation_long,16
mkl_top,bench_cycles_per_permutation_tree,20.025
mkl_top,cell_area_um2,10754.7
mkl_top,core_area_um2,166779
mkl_top,die_area_um2,169041
mkl_top,excepted_endpoints,474
mkl_top,exceptions,14
mkl_top,hold_slack_ns,0.005883
mkl_top,max_delays_ns,15.68
mkl_top,period_ns,0.68
mkl_top,power_mw,457.354
mkl_top,setup_slack_ns,0.025869
mkl_top,synth_cells,28953
mkl_top,timed_endpoints,73884
mkl_top,wire_length_um,1.7821e+06
