{
  "top": "kilgore_jtl",
  "files": [
    "build/r13/rtl/jtl_pkg.sv",
    "build/r13/rtl/jtl_unpack_table_pkg.sv",
    "build/r13/rtl/jtl_sync.sv",
    "build/r13/rtl/jtl_reset_sync.sv",
    "build/r13/rtl/jtl_clock_gate.sv",
    "build/r13/rtl/jtl_sram_256x32.sv",
    "build/r13/rtl/jtl_lane_in.sv",
    "build/r13/rtl/jtl_lane_buffer.sv",
    "build/r13/rtl/jtl_lmfc.sv",
    "build/r13/rtl/jtl_select_gen.sv",
    "build/r13/rtl/jtl_octet_xbar.sv",
    "build/r13/rtl/jtl_unpack_xbar.sv",
    "build/r13/rtl/jtl_xbar_column.sv",
    "build/r13/rtl/jtl_gap_gen.sv",
    "build/r13/rtl/jtl_sample_out.sv",
    "build/r13/rtl/jtl_frame_path.sv",
    "build/r13/rtl/jtl_apb_regs.sv",
    "build/r13/rtl/jtl_cfg_cdc.sv",
    "build/r13/rtl/jtl_pt_stage.sv",
    "build/r13/rtl/kilgore_jtl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fclk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "drst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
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
    "top": "kilgore_jtl_tb",
    "files": [
      "build/r13/tb/kilgore_jtl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=change_gap",
      "+test=change_nogap",
      "+test=skew",
      "+test=sysref",
      "+test=resets",
      "+test=registers",
      "+test=relink",
      "+test=lanes",
      "+test=schedule",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jtl_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kilgore_jtl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": 20.48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
