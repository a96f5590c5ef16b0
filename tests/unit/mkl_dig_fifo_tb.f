tb/models/ICGx1_ASAP7_75t_R.sv
rtl/mkl_clock_gate.sv
rtl/mkl_gated_register.sv
rtl/mkl_dig_fifo.sv
tests/unit/mkl_dig_fifo_tb.sv
