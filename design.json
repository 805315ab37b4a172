{
  "top": "ncm_engine",
  "files": [
    "rtl/ncm_pkg.sv",
    "rtl/cdc_fifo_read.sv",
    "rtl/cdc_fifo_write.sv",
    "rtl/ctl_regs.sv",
    "rtl/in_block.sv",
    "rtl/in_check.sv",
    "rtl/in_drain.sv",
    "rtl/in_widen.sv",
    "rtl/in_xbar.sv",
    "rtl/ncm_clock_gate.sv",
    "rtl/ncm_engine.sv",
    "rtl/ncm_reset_sync.sv",
    "rtl/ncm_rf_64x64.sv",
    "rtl/ncm_sram_256x128.sv",
    "rtl/ncm_sram_256x64.sv",
    "rtl/ncm_stats.sv",
    "rtl/ncm_sync.sv",
    "rtl/out_csum.sv",
    "rtl/out_land.sv",
    "rtl/out_narrow.sv",
    "rtl/out_reader.sv",
    "rtl/out_walker.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_port.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "mac_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncm_engine_tb",
    "files": [
      "tb/ncm_tb_pkg.sv",
      "tb/ncm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=in_layout",
      "+test=in_frames",
      "+test=out_parse",
      "+test=out_many",
      "+test=config",
      "+test=reset_core",
      "+test=reset_mac",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep",
      "+test=workload",
      "+test=random +seed=1",
      "+test=verify_copy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ncm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
