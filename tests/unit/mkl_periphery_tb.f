tests/unit/mkl_periphery_tb.sv
rtl/mkl_sync2.sv
rtl/mkl_reset_sync.sv
rtl/mkl_clock_gate.sv
rtl/mkl_gated_register.sv
rtl/mkl_sram_256x128.sv
rtl/mkl_sram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
