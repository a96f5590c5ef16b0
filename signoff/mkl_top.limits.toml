# Transomlight-MKL top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.306]

[[timing.port]]
name = "dig_*"
modes = ["func"]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# frst_n is the AHB reset (HRESETn), released on fclk: the AHB budget, with its hold
[[timing.port]]
name = "frst_n"
modes = ["func"]
input_ns = [0.0, 1.25]

[[goal]]
figure = "bench_cycles_per_permutation"
max = 16.0

# Outline at RTL freeze: two columns of six tiles beside the spine, above the south band (204.60 x 826.20 um)
[[goal]]
figure = "die_area_um2"
max = 169050
