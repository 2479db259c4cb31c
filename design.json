{
  "top": "homam_sqr",
  "files": [
    "rtl/sqr_pkg.sv",
    "rtl/homam_sqr.sv",
    "rtl/sqr_adc_capture.sv",
    "rtl/sqr_bit_assigner.sv",
    "rtl/sqr_clock_gate.sv",
    "rtl/sqr_clock_mux.sv",
    "rtl/sqr_corrector.sv",
    "rtl/sqr_correlator.sv",
    "rtl/sqr_out_fifo.sv",
    "rtl/sqr_regs.sv",
    "rtl/sqr_reset_sync.sv",
    "rtl/sqr_ring_buffer.sv",
    "rtl/sqr_sample_cdc.sv",
    "rtl/sqr_slot_allocator.sv",
    "rtl/sqr_slot_table.sv",
    "rtl/sqr_sram_1p512x64.sv",
    "rtl/sqr_sram_2p256x32.sv",
    "rtl/sqr_sram_2p512x32.sv",
    "rtl/sqr_stats.sv",
    "rtl/sqr_store.sv",
    "rtl/sqr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_ctl",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "clk_adc",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "clk_sys",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "homam_sqr_tb",
    "files": [
      "tb/sqr_model_pkg.sv",
      "tb/homam_sqr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=overlap +seed=2",
      "+test=sectors +seed=3",
      "+test=release +seed=4",
      "+test=length +seed=5",
      "+test=stream_reset +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure +seed=8",
      "+test=registers +seed=9",
      "+test=full_reset +seed=10",
      "+test=sustained +seed=11",
      "+test=resolution +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sqr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/homam_sqr.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}