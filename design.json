{
  "top": "minicoy_ice",
  "files": [
    "rtl/mi_sync.sv",
    "rtl/mi_clock_gate.sv",
    "rtl/mi_sram_256x64.sv",
    "rtl/mi_sram_256x128.sv",
    "rtl/mi_cdc.sv",
    "rtl/mi_apb_regs.sv",
    "rtl/mi_est_buffer.sv",
    "rtl/mi_rsqrt_table.sv",
    "rtl/mi_rsqrt.sv",
    "rtl/mi_average.sv",
    "rtl/mi_ingest.sv",
    "rtl/mi_whiten_out.sv",
    "rtl/mi_lane.sv",
    "rtl/mi_crossbar.sv",
    "rtl/mi_reduce.sv",
    "rtl/mi_accum.sv",
    "rtl/mi_factor_regs.sv",
    "rtl/mi_factor_port.sv",
    "rtl/mi_factor_program.sv",
    "rtl/mi_whiten_control.sv",
    "rtl/mi_counters.sv",
    "rtl/mi_sequencer.sv",
    "rtl/minicoy_ice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "minicoy_ice_tb",
    "files": [
      "tb/mi_tb_pkg.sv",
      "tb/mi_tb_apb.sv",
      "tb/mi_tb_fft.sv",
      "tb/mi_tb_est.sv",
      "tb/mi_tb_wht.sv",
      "tb/minicoy_ice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=pivots",
      "+test=twobytwo",
      "+test=narrow",
      "+test=short",
      "+test=toneburst",
      "+test=backpressure +seed=3",
      "+test=resets +seed=5",
      "+test=reset_min",
      "+test=reset_random +seed=7 +verilator+rand+reset+2",
      "+test=registers",
      "+test=estlink +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/minicoy_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/minicoy_ice/setup.tcl",
    "sdc": [
      "constraints/minicoy_ice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}