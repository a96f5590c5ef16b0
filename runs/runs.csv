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
