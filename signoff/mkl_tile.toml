include = "signoff/mkl_tile.limits.toml"
design = "designs/mkl_tile.json"

# A frozen copy of the layout can be judged with -D layout=DIR, while the flow rebuilds build/.
[vars]
layout = "build"

[files]
synth = "$layout/mkl_tile/synth/mkl_tile.v"
def = "$layout/mkl_tile/final.def"
gds = "$layout/mkl_tile/final.gds"

# Power is averaged over the steady window that the bench's cycles_per_permutation figure counts. The workload
# run (test=workload, seed=1) repeats exactly; its note for case workload_short gives that window as cycles 166
# to 4698 from the first beat, and with +verbose its digest notes put the first beat at clk cycle 154 (the root,
# 6388 cycles later, at 6542; the last leaf at 5492, 640 cycles after the window's end). The window is thus
# clk cycles 320 to 4852, and clk's rising edge n falls at 1.263 + (n - 1) * 0.680 ns in that run, so the two
# times below are the rising edges that open cycle 320 and cycle 4852 (4532 cycles, 3081.76 ns).
[power]
from_ns = 218.183
to_ns = 3299.943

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
