tests/unit/mkl_handshake_tb.sv
rtl/mkl_sync2.sv
rtl/mkl_reset_sync.sv
rtl/mkl_ahb_regs.sv
rtl/mkl_start_core.sv
