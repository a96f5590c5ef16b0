run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area
tile_place_01,mkl_tile,place,10.46,0.00,-10.25,,,2750 um2 cells; 63.3% of the core
tile_place_02,mkl_tile,place,26.22,0.00,-10.25,,,2762 um2 cells; 63.5% of the core
tile_groute_01,mkl_tile,global route (trial),-6.59,-10.11,,0,,2762 um2 cells; 63.5% of the core
top_place_01,mkl_top,place,-208.97,-87724.65,5.27,,,10174 um2 cells; 53.1% with macros
top_place_02,mkl_top,place,-3.10,-78.16,5.27,,,10041 um2 cells; 53.0% with macros
top_place_03,mkl_top,place,-5.11,-134.08,5.49,,,10431 um2 cells; 53.2% with macros
top_place_04,mkl_top,place,-133.84,-163132.34,4.79,,,LVT repeaters only; rejected
top_place_05,mkl_top,place,-5.11,-158.12,5.49,,,10431 um2 cells; 53.2% with macros
top_groute_01,mkl_top,global route (trial),-58.78,-203.05,,0,,10431 um2 cells; 53.2% with macros
tile_cts_01,mkl_tile,clock tree,-2.56,-3.04,-16.94,,,LVT tree of 145 ps; rejected
tile_cts_02,mkl_tile,clock tree,-0.72,-3.82,-11.37,,,SLVT tree of 100 ps with buffer hold cells; rejected
tile_cts_03,mkl_tile,clock tree,-1.03,-1.05,0.02,,,3322 um2 cells; SLVT port registers and delay cells
tile_route_01,mkl_tile,final (GDS and views),-2.85,-24.97,-0.76,0,0,3367 um2 cells; 66% of the core; 17.9% SLVT
top_route_01,mkl_top,final (GDS),-42.29,-69915.32,6.31,0,0,12639 um2 cells; 54% with macros; 30.1% SLVT
top_groute_02,mkl_top,global route (trial),-67.58,-52622.34,6.02,0,,11080 um2 cells; noise repair off; 25.4% SLVT
tile_route_02,mkl_tile,final (GDS and views),10.65,0.00,2.84,0,0,3317 um2 cells; 65% of the core; 18.1% SLVT; inputs at 15 ps minimum
top_groute_03,mkl_top,global route (trial),-8.13,-445.28,6.62,0,,top_route_01's netlist; noise repair off; SP in SLVT; 22.0% SLVT
top_groute_04,mkl_top,global route (trial),-2.52,-12.35,5.54,0,,as top_groute_03 with clk in the channel between rows 2 and 3
top_groute_05,mkl_top,detailed route (trial),23.58,0.00,0.28,1,397318,interim netlist; broadcast on M6-M7 and collect on M4-M5; rejected
top_groute_06,mkl_top,detailed route (trial),2.24,0.00,0.20,0,19997,interim netlist; broadcast on M4-M7 and collect on M4-M6; rejected
top_route_02,mkl_top,final (GDS),28.03,0.00,5.21,0,0,9413 um2 cells; 52% with macros; 22.0% SLVT
top_route_03,mkl_top,final (GDS),7.63,0.00,5.31,0,0,12027 um2 cells; 54% with macros; 22.0% SLVT; noise repair off from global route
top_route_04,mkl_top,final (GDS),19.08,0.00,6.04,0,0,10974 um2 cells; 53% with macros; 22.0% SLVT; 302 inputs buffered
tile_route_03,mkl_tile,final (GDS and views),9.13,0.00,5.45,0,0,3317 um2 cells; 65% of the core; 18.4% SLVT; scan_en repaired free of case analysis
top_route_05,mkl_top,final (GDS),6.44,0.00,4.65,0,0,11388 um2 cells; 53% with macros; 22.0% SLVT; on tile_route_03
tile_route_04,mkl_tile,final (GDS and views),5.43,0.00,5.40,0,0,3315 um2 cells; 65% of the core; 18.0% SLVT; slews 5% in hand
top_route_06,mkl_top,final (GDS),5.14,0.00,5.12,0,0,11312 um2 cells; 53% with macros; 21.4% SLVT; on tile_route_04
tile_route_05,mkl_tile,final (GDS and views),5.63,0.00,2.35,0,0,3329 um2 cells; 65% of the core; 18.9% SLVT; M5 pitch halved over the pin edge
top_route_07,mkl_top,final (GDS and views),18.52,0.00,5.64,0,0,11354 um2 cells; 53% with macros; 21.3% SLVT; on tile_route_05
top_route_08,mkl_top,final (GDS and views),34.67,0.00,5.49,0,0,11279 um2 cells; 53% with macros; 22.0% SLVT; M8 and M9 pitch halved
top_route_09,mkl_top,final (GDS),25.37,0.00,5.67,0,0,11145 um2 cells; 53% with macros; 21.3% SLVT; SRAM clock buffers BUFx12f
top_route_10,mkl_top,final (GDS and views),33.76,0.00,7.53,0,0,11281 um2 cells; 53% with macros; 22.0% SLVT; hold margin 10 ps
top_route_11,mkl_top,final (GDS and views),25.37,0.00,5.67,0,0,11145 um2 cells; 53% with macros; 21.3% SLVT; hold margin 5 again: repeats top_route_09 byte for byte
top_trial_01,mkl_top,final (GDS),5.56,0.00,-5.06,0,0,on the tile views written on sign-off's parasitics; clk spread 48.1 ps at SS on the layout tool's RC
top_trial_02,mkl_top,final (GDS),29.66,0.00,6.38,0,0,clock legs at most 80 um; 94 tree buffers swapped to LVT; clk spread 44.8 ps
top_trial_03,mkl_top,final (GDS),29.63,0.00,9.22,0,0,as top_trial_02 with a hold margin of 10 ps; clk spread 44.6 ps
top_route_12,mkl_top,final (GDS),23.27,0.00,5.37,0,0,11408 um2 cells; 53% with macros; 21.9% SLVT; tree kept in SLVT; 279 output buffers; clk spread 20.5 ps (sign-off RC)
top_route_13,mkl_top,final (GDS),33.51,0.00,8.59,0,0,11688 um2 cells; as top_route_12 with a hold margin of 10 ps; clk spread 15.3 ps (sign-off RC)
top_route_14,mkl_top,final (GDS),8.26,0.00,5.56,0,0,11003 um2 cells; 53% with macros; 22.0% SLVT; output buffers keep the ports' nets; clk spread 22.2/26.4 ps at SS/FF (sign-off RC)
top_route_15,mkl_top,final (GDS),19.71,0.00,7.94,0,0,10802 um2 cells; as top_route_14 with a hold margin of 10 ps; clk spread 25.2/27.3 ps (sign-off RC)
top_route_16,mkl_top,final (GDS),18.74,0.00,5.50,0,0,as top_route_14 with a BUFx3 in SLVT in front of each tile's clock pin; 22.0% SLVT; clk spread 29.4/18.4 ps at SS/FF (sign-off RC); flat hold +5.2 ps
top_route_17,mkl_top,final (GDS),13.11,0.00,9.29,0,0,as top_route_16 with a hold margin of 10 ps; 22.0% SLVT; clk spread 30.2/16.6 ps at SS/FF (sign-off RC)
top_route_18,mkl_top,final (GDS),15.26,0.00,5.90,0,0,11634 um2 cells; each SRAM's clock gated by its select; 21.6% SLVT; clk spread 32.0/21.7 ps at SS/FF (sign-off RC); 476.1 mW with the tiles at the steady window
top_route_19,mkl_top,final (GDS),27.88,0.00,6.57,0,0,as top_route_18 with 111 clock gates on holding register slices; rejected: two SRAM gates hung behind slices' gates (workload fails on the netlist); clk spread 34.4 ps at SS
tile_route_06,mkl_tile,final (GDS and views),5.74,0.00,2.97,0,0,3281 um2 cells; power recovery on global routes; 16.5% SLVT; 26.40 mW at the steady window
top_route_20,mkl_top,final (GDS),15.27,0.00,5.90,0,0,11766 um2 cells; top_route_18 with power recovery on global routes, on tile_route_06; 22.0% SLVT; clk spread 28.4/24.6 ps at SS/FF (sign-off RC); 469.3 mW with the tiles at the steady window
top_route_21,mkl_top,final (GDS),5.12,0.00,2.15,0,0,gated register slices and power recovery on tile_route_06; SRAM gates beside the nearest ungated leaf; rejected: clk spread 100.9 ps at SS; 444.8 mW with the tiles
top_route_22,mkl_top,final (GDS),11.72,0.00,6.56,0,0,as top_route_21 with the SRAMs' gates on the tree; rejected: clk spread 36.7/20.2 ps at SS/FF (tiles late at SS)
top_route_23,mkl_top,final (GDS),22.26,0.00,6.06,0,0,9969 um2 cells; as top_route_22 with BUFx12f before each tile's clock pin; 22.0% SLVT; clk spread 27.6/20.0 ps at SS/FF (sign-off RC); 451.6 mW with the tiles; rejected: hreadyout without a port buffer
top_route_24,mkl_top,final (GDS),10.53,0.00,6.34,0,0,as top_route_23 with placement buffering gate-driven outputs; rejected: clk spread 35.4/27.0 ps at SS/FF
top_route_25,mkl_top,final (GDS),22.26,0.00,6.06,0,0,9969 um2 cells; top_route_23 with hreadyout buffered by the ECO stage; 22.0% SLVT; clk spread 27.6/20.0 ps at SS/FF (sign-off RC); flat +17.0/+5.9 ps; 451.6 mW with the tiles at the steady window
top_route_26,mkl_top,final (GDS),19.19,0.00,1.98,0,0,issue 23's column writer and reset crossing repairs (RTL of d3a37d6) and frst_n timed as an AHB input; rejected: ABORTED after both resets in sign-off's bench (reset_handshake) and 11 constant hrdata outputs unlisted
top_route_27,mkl_top,final (GDS),8.49,0.00,5.86,0,0,as top_route_26 with ABORTED masked for a core reset first seen while frst_n is low (RTL of bccbae3); 22.0% SLVT; fclk chain of 53; whole sign-off signoff_top_07
top_route_28,mkl_top,final (GDS),5.12,0.00,3.73,0,0,issue 27's START decision gated with frst_n (RTL of af19d72); rejected: the two-edge proof of the register file fails on this RTL (busy_state_q on the gated START)
top_route_29,mkl_top,final (GDS),13.59,0.00,6.18,0,0,10755 um2 cells; as top_route_28 with busy_state_q on the ungated START (RTL of ea0291c); 22.0% SLVT; fclk chain of 53; whole sign-off signoff_top_08
