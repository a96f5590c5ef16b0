tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/mkl_clock_gate.sv
rtl/mkl_sram_256x128.sv
rtl/mkl_col_writer.sv
rtl/mkl_col_reader.sv
rtl/mkl_col_memory.sv
tests/unit/mkl_col_memory_tb.sv
