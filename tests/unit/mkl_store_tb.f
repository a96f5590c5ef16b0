tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/mkl_clock_gate.sv
rtl/mkl_gated_register.sv
rtl/mkl_sram_256x64.sv
rtl/mkl_store.sv
tests/unit/mkl_store_tb.sv
