rtl/mkl_dig_fifo.sv
tests/unit/mkl_dig_fifo_tb.sv
