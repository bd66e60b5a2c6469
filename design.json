{
  "top": "athwart_bf",
  "files": [
    "rtl/bf_sync.sv",
    "rtl/bf_reset_sync.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/bf_sram_collar.sv",
    "rtl/bf_sram.sv",
    "rtl/bf_frontend.sv",
    "rtl/bf_compress.sv",
    "rtl/bf_focus.sv",
    "rtl/bf_delay.sv",
    "rtl/bf_rotate.sv",
    "rtl/bf_psum.sv",
    "rtl/bf_part_regs.sv",
    "rtl/bf_part.sv",
    "rtl/bf_apb.sv",
    "rtl/bf_tap.sv",
    "rtl/bf_mbist.sv",
    "rtl/bf_regs.sv",
    "rtl/bf_seq.sv",
    "rtl/bf_replica.sv",
    "rtl/bf_combine.sv",
    "rtl/bf_normalize.sv",
    "rtl/bf_linebuf.sv",
    "rtl/athwart_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "athwart_bf_tb",
    "files": [
      "tb/athwart_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lines +seed=3",
      "+test=apb",
      "+test=backpressure",
      "+test=edges",
      "+test=resets +seed=5",
      "+test=mbist+trst",
      "+test=protocol",
      "+test=scanidle",
      "+test=mbist +sram_fault=u_part2",
      "+test=mbistreset",
      "+test=apbreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/athwart_model",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "bf_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/athwart_bf/config.mk",
    "sdc": [
      "constraints/athwart_bf/clock_core.sdc",
      "constraints/athwart_bf/mode_func.sdc",
      "constraints/athwart_bf/partitions.sdc",
      "constraints/athwart_bf/crossings.sdc",
      "constraints/athwart_bf/drivers.sdc",
      "constraints/athwart_bf/interface.sdc",
      "constraints/athwart_bf/scan.sdc",
      "constraints/athwart_bf/reset.sdc"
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
