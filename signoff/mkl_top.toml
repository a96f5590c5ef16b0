include = "signoff/mkl_top.limits.toml"
design = "designs/mkl_top.json"

# A frozen copy of the layouts can be judged with -D layout=DIR, while the flow rebuilds build/.
[vars]
layout = "build"
# The tile's own sign-off, whose power each tile counts with
tile_run = "build/signoff/mkl_tile"

[files]
synth = "$layout/mkl_top/synth/mkl_top.v"
def = "$layout/mkl_top/final.def"
gds = "$layout/mkl_top/final.gds"

# Power is averaged over the steady window that the bench's cycles_per_permutation figure counts. The workload
# run (test=workload, seed=1) repeats exactly; its note for case workload_short gives that window as cycles 166
# to 4698 from the first beat, and with +verbose its digest notes put the first beat at clk cycle 154 (the root,
# 6388 cycles later, at 6542; the last leaf at 5492, 640 cycles after the window's end). The window is thus
# clk cycles 320 to 4852, and clk's rising edge n falls at 1.263 + (n - 1) * 0.680 ns in that run, so the two
# times below are the rising edges that open cycle 320 and cycle 4852 (4532 cycles, 3081.76 ns).
[power]
from_ns = 218.183
to_ns = 3299.943

# Release 1.2: the top with its tiles at most 90% of release 1.1's power at
# this window, 0.9 x 515.92 mW (runs/power_window.rst)
[[goal]]
figure = "power_mw"
max = 464.33

# Port budgets beside the specification's
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "col_ready"
modes = ["func"]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "dig_ready"
modes = ["func"]
input_ns = [0.0, 0.306]

# Shift mode keeps the functional budgets at its own period.
[[timing.port]]
name = "col_*"
modes = ["shift"]
input_ns = [0.0, 0.306]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "dig_*"
modes = ["shift"]
input_ns = [0.0, 0.306]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan ports take half of their clock's period on each side.
[[timing.port]]
name = "scan_in[143]"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_out[143]"
modes = ["func"]
output_ns = [0.0, 1.25]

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
sdc = ["constraints/mkl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mkl_top.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mkl_tile"
lef = "$layout/mkl_tile/views/mkl_tile.lef"
gds = "$layout/mkl_tile/final.gds"
report = "$tile_run/report.json"
lib = { slow = "$layout/mkl_tile/views/mkl_tile_ss.lib", typical = "$layout/mkl_tile/views/mkl_tile_tt.lib", fast = "$layout/mkl_tile/views/mkl_tile_ff.lib" }

# Structure
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "an AHB-Lite slave with single-word registers needs neither the burst kind, the protection bits nor SEQ against NONSEQ, and the registers are at most 11 bits wide"

[[allow]]
what = "constant_output"
names = ["hrdata[12]", "hrdata[13]", "hrdata[15]", "hrdata[18]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[25]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register has a field at these read-data bits and ID (0x4D4B4C01) has 0 there, so they read 0 in every transfer, as the register map gives"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset asserts at any time and is released through u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2*"]
to = ["u_ahb_regs.u_core_reset_sync.*"]
reason = "the fabric side takes the core reset through a reset synchronizer of its own, whose output only core_reset_seen samples"

[[crossing]]
scheme = "other"
from = ["frst_n"]
reason = "the bus releases frst_n on an fclk edge (AMBA), so the register file uses it as delivered, as a synchronous reset, in the decision of a START and in hreadyout; nothing in the clk domain reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req*", "u_start_core.ack*"]
reason = "the start request and acknowledge are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_col_beats*", "u_ahb_regs.held_tree_log*"]
reason = "the configuration is held from the START that raises the request until the next START, which BUSY refuses until the acknowledge has fallen, and the core copies it only once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_start_core.col_error_held*"]
reason = "the core holds COL_ERROR from the end of a tree to the next start, and the fabric takes it when the synchronized acknowledge falls"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is 0, so every scan flop takes its functional input and the scan inputs carry nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties the top's scan outputs low"
