{
  "top": "marsabit_shb",
  "files": [
    "rtl/shb_tables_pkg.sv",
    "rtl/shb_clock_gate.sv",
    "rtl/shb_sync.sv",
    "rtl/shb_revision.sv",
    "rtl/shb_reset_sync.sv",
    "rtl/shb_sram_512x64.sv",
    "rtl/shb_sram_512x16.sv",
    "rtl/shb_sram_64x64.sv",
    "rtl/shb_sram_512x32.sv",
    "rtl/shb_to_float.sv",
    "rtl/shb_harmonics.sv",
    "rtl/shb_coefficient_file.sv",
    "rtl/shb_lane.sv",
    "rtl/shb_post.sv",
    "rtl/shb_map_port.sv",
    "rtl/shb_stream_in.sv",
    "rtl/shb_sequencer.sv",
    "rtl/shb_ahb_slave.sv",
    "rtl/shb_cdc.sv",
    "rtl/shb_regs.sv",
    "rtl/shb_mbist_collar.sv",
    "rtl/shb_mbist_repeater.sv",
    "rtl/shb_mbist_controller.sv",
    "rtl/marsabit_shb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marsabit_shb_tb",
    "files": [
      "tb/marsabit_shb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bins",
      "+test=planewave",
      "+test=saturation",
      "+test=framing",
      "+test=collide",
      "+test=hold",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_sweep",
      "+test=irq",
      "+test=xcheck"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Figueiró, Arquitetura de uma unidade aritmética em ponto flutuante padrão IEEE754 32 bits, sections 2.5.1, 3.4.2.6 and 3.4.2.7"
    ]
  }
}
