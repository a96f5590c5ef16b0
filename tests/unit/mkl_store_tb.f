tb/models/fakeram_256x64.sv
rtl/mkl_sram_256x64.sv
rtl/mkl_store.sv
tests/unit/mkl_store_tb.sv
