{
  "top": "dbd",
  "files": [
    "rtl/dbd_pkg.sv",
    "rtl/dbd_reset_sync.sv",
    "rtl/dbd_clock_gate.sv",
    "rtl/dbd_clock_ctrl.sv",
    "rtl/dbd_bank_ram.sv",
    "rtl/dbd_template_ram.sv",
    "rtl/dbd_log_ram.sv",
    "rtl/dbd_ingest.sv",
    "rtl/dbd_lane.sv",
    "rtl/dbd_prepath.sv",
    "rtl/dbd_corr_lane.sv",
    "rtl/dbd_corr.sv",
    "rtl/dbd_decision.sv",
    "rtl/dbd_mem_port.sv",
    "rtl/dbd_axi.sv",
    "rtl/dbd_regs.sv",
    "rtl/dbd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbd_tb",
    "files": [
      "tb/dbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=long_segment",
      "+test=stream",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_reg +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=axi",
      "+test=parity",
      "+test=window",
      "+test=abort_first",
      "+test=abort_power_up +verilator+rand+reset+2 +verilator+seed+6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/dbd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_verdict_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
