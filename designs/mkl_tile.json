{
  "top": "mkl_tile",
  "files": [
    "rtl/mkl_field_pkg.sv",
    "rtl/mkl_constants_pkg.sv",
    "rtl/mkl_mds_group.sv",
    "rtl/mkl_inverse.sv",
    "rtl/mkl_affine.sv",
    "rtl/mkl_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": null,
  "bench": {
    "top": "mkl_tb",
    "files": [
      "rtl/mkl_top_pkg.sv",
      "rtl/mkl_absorb.sv",
      "rtl/mkl_ahb_regs.sv",
      "rtl/mkl_clock_gate.sv",
      "rtl/mkl_col_memory.sv",
      "rtl/mkl_col_reader.sv",
      "rtl/mkl_col_writer.sv",
      "rtl/mkl_dig_fifo.sv",
      "rtl/mkl_gated_register.sv",
      "rtl/mkl_reset_sync.sv",
      "rtl/mkl_sched.sv",
      "rtl/mkl_sched_context.sv",
      "rtl/mkl_spine.sv",
      "rtl/mkl_sram_256x128.sv",
      "rtl/mkl_sram_256x64.sv",
      "rtl/mkl_start_core.sv",
      "rtl/mkl_store.sv",
      "rtl/mkl_sync2.sv",
      "rtl/mkl_top.sv",
      "tb/mkl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=shapes +seed=2",
      "+test=col_errors +seed=3",
      "+test=backpressure +seed=4",
      "+test=busy +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=reset_handshake +seed=8",
      "+test=restart +seed=9",
      "+test=deep +seed=10",
      "+test=long_leaves +seed=11",
      "+test=timing +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mkl_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mkl_tile.tcl",
    "sdc": [
      "constraints/mkl_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Latency Masking with Arbitrary Protection Order Based on Click Elements"
    ]
  }
}
