{
  "top": "mkl_top",
  "files": [
    "rtl/mkl_constants_pkg.sv",
    "rtl/mkl_field_pkg.sv",
    "rtl/mkl_top_pkg.sv",
    "rtl/mkl_absorb.sv",
    "rtl/mkl_affine.sv",
    "rtl/mkl_ahb_regs.sv",
    "rtl/mkl_clock_gate.sv",
    "rtl/mkl_col_memory.sv",
    "rtl/mkl_col_reader.sv",
    "rtl/mkl_col_writer.sv",
    "rtl/mkl_dig_fifo.sv",
    "rtl/mkl_gated_register.sv",
    "rtl/mkl_inverse.sv",
    "rtl/mkl_mds_group.sv",
    "rtl/mkl_reset_sync.sv",
    "rtl/mkl_sched.sv",
    "rtl/mkl_sched_context.sv",
    "rtl/mkl_spine.sv",
    "rtl/mkl_sram_256x128.sv",
    "rtl/mkl_sram_256x64.sv",
    "rtl/mkl_start_core.sv",
    "rtl/mkl_store.sv",
    "rtl/mkl_sync2.sv",
    "rtl/mkl_tile.sv",
    "rtl/mkl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mkl_tb",
    "files": [
      "tb/mkl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "mkl_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mkl_top.tcl",
    "sdc": [
      "constraints/mkl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_permutation",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Latency Masking with Arbitrary Protection Order Based on Click Elements"
    ]
  }
}
