rtl/mkl_field_pkg.sv
rtl/mkl_constants_pkg.sv
rtl/mkl_top_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/mkl_clock_gate.sv
rtl/mkl_gated_register.sv
rtl/mkl_absorb.sv
tests/unit/mkl_absorb_tb.sv
