include = "signoff/mkl_tile.limits.toml"
design = "designs/mkl_tile.json"

# A frozen copy of the layout can be judged with -D layout=DIR, while the flow rebuilds build/.
[vars]
layout = "build"

[files]
synth = "$layout/mkl_tile/synth/mkl_tile.v"
def = "$layout/mkl_tile/final.def"
gds = "$layout/mkl_tile/final.gds"

# Port budgets: the tile's share of the spine segments (SP to P_in, P_out to SP)
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# The ring inputs arrive from a flop of the top, at least 15 ps after the clock (the derivation is in the SDC).
[[timing.port]]
name = "bcast_in*"
input_ns = [0.015, 0.56]

[[timing.port]]
name = "absorb_in*"
input_ns = [0.015, 0.56]

[[timing.port]]
name = "ctl_*"
input_ns = [0.015, 0.56]

[[timing.port]]
name = "sbox_out*"
output_ns = [0.0, 0.54]

[[timing.port]]
name = "digest_out*"
output_ns = [0.0, 0.54]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/mkl_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mkl_tile.sdc"]

# The tile is tested inside the top's testbench, which needs the top's SRAMs.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low and reads no scan_in"
