{
  "top": "evd",
  "files": [
    "rtl/evd_pkg.sv",
    "rtl/evd_sync.sv",
    "rtl/evd_reset_sync.sv",
    "rtl/evd_clock_gate.sv",
    "rtl/evd_sram_sp.sv",
    "rtl/evd_rf_1r1w.sv",
    "rtl/evd_handshake.sv",
    "rtl/evd_ring.sv",
    "rtl/evd_ibuf.sv",
    "rtl/evd_obuf.sv",
    "rtl/evd_sched.sv",
    "rtl/evd_rsqrt.sv",
    "rtl/evd_column_multiplier.sv",
    "rtl/evd_vector_accumulator.sv",
    "rtl/evd_boundary_cell.sv",
    "rtl/evd_internal_cell.sv",
    "rtl/evd_array.sv",
    "rtl/evd_rescale.sv",
    "rtl/evd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evd_tb",
    "files": [
      "tb/evd_tb_vectors.sv",
      "tb/evd_tb_reset_window.sv",
      "tb/evd_tb_source.sv",
      "tb/evd_tb_sink.sv",
      "tb/evd_tb_ring.sv",
      "tb/evd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors",
      "tests/cases/input_pause"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=iterations",
      "+test=directed",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=saturation",
      "+test=clear",
      "+test=input_pause"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/evd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_solution",
    "claimed": 384
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Architecture for Solving the Eigenvalue Problem on Embedded FPGAs (Burger et al.)"
    ]
  }
}
