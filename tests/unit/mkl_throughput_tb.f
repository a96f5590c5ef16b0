rtl/mkl_field_pkg.sv
rtl/mkl_constants_pkg.sv
rtl/mkl_top_pkg.sv
rtl/mkl_sync2.sv
rtl/mkl_reset_sync.sv
rtl/mkl_clock_gate.sv
rtl/mkl_gated_register.sv
rtl/mkl_sram_256x128.sv
rtl/mkl_sram_256x64.sv
rtl/mkl_ahb_regs.sv
rtl/mkl_start_core.sv
rtl/mkl_col_writer.sv
rtl/mkl_col_reader.sv
rtl/mkl_col_memory.sv
rtl/mkl_store.sv
rtl/mkl_dig_fifo.sv
rtl/mkl_sched_context.sv
rtl/mkl_sched.sv
rtl/mkl_absorb.sv
rtl/mkl_spine.sv
rtl/mkl_mds_group.sv
rtl/mkl_inverse.sv
rtl/mkl_affine.sv
rtl/mkl_tile.sv
rtl/mkl_top.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tests/unit/mkl_throughput_tb.sv
