{
  "top": "bf_part",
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
    "rtl/bf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "athwart_bf_tb",
    "files": [
      "rtl/bf_apb.sv",
      "rtl/bf_tap.sv",
      "rtl/bf_mbist.sv",
      "rtl/bf_regs.sv",
      "rtl/bf_seq.sv",
      "rtl/bf_replica.sv",
      "rtl/bf_combine.sv",
      "rtl/bf_normalize.sv",
      "rtl/bf_linebuf.sv",
      "rtl/athwart_bf.sv",
      "tb/athwart_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
      "+test=mbistreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/athwart_model",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bf_part/config.mk",
    "sdc": [
      "constraints/bf_part/clock_core.sdc",
      "constraints/bf_part/mode_func.sdc",
      "constraints/bf_part/drivers.sdc",
      "constraints/bf_part/interface.sdc",
      "constraints/bf_part/scan.sdc",
      "constraints/bf_part/reset.sdc"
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
