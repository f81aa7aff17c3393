{
  "top": "suining_tpi",
  "files": [
    "rtl/tpi_clock_mux.sv",
    "rtl/tpi_clock_gate.sv",
    "rtl/tpi_sync.sv",
    "rtl/tpi_reset_sync.sv",
    "rtl/tpi_sram_1p256x48.sv",
    "rtl/tpi_sram_1p256x64.sv",
    "rtl/tpi_sram_2p512x32.sv",
    "rtl/tpi_ingress.sv",
    "rtl/tpi_history.sv",
    "rtl/tpi_dispatch.sv",
    "rtl/tpi_cal.sv",
    "rtl/tpi_correct.sv",
    "rtl/tpi_bisect.sv",
    "rtl/tpi_pipe.sv",
    "rtl/tpi_record_fifo.sv",
    "rtl/tpi_apb_bridge.sv",
    "rtl/tpi_regs.sv",
    "rtl/suining_tpi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_sys",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "suining_tpi_tb",
    "files": [
      "tb/suining_tpi_model.sv",
      "tb/suining_tpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/phase_table.hex",
      "tests/cases/record_vectors.hex"
    ],
    "seconds": 22,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_smp",
      "+test=reset_sys",
      "+test=reset_apb",
      "+test=level",
      "+test=cal",
      "+test=bracket",
      "+test=stall",
      "+test=age",
      "+test=gaps",
      "+test=collide",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tpi_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
