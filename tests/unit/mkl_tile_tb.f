rtl/mkl_constants_pkg.sv
rtl/mkl_field_pkg.sv
rtl/mkl_inverse.sv
rtl/mkl_affine.sv
rtl/mkl_mds_group.sv
rtl/mkl_tile.sv
tests/unit/mkl_tile_tb.sv
