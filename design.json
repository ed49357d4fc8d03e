{
  "top": "uoc2",
  "files": [
    "rtl/uoc2_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_tag.sv",
    "rtl/sram_data.sv",
    "rtl/sram_branch.sv",
    "rtl/uoc2_reset.sv",
    "rtl/uoc2_icb.sv",
    "rtl/uoc2_lookup_in.sv",
    "rtl/uoc2_tag_compare.sv",
    "rtl/uoc2_pipe.sv",
    "rtl/uoc2_line_state.sv",
    "rtl/uoc2_rowalloc.sv",
    "rtl/uoc2_unpack.sv",
    "rtl/uoc2_dec_in.sv",
    "rtl/uoc2_uop_rows.sv",
    "rtl/uoc2_rename_out.sv",
    "rtl/uoc2_queue.sv",
    "rtl/uoc2_fill.sv",
    "rtl/uoc2_snoop.sv",
    "rtl/uoc2_regs.sv",
    "rtl/uoc2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.95238,
      "target_ns": 0.95238
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "uoc2_tb",
    "files": [
      "tb/uoc2_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=miss",
      "+test=fillbuf",
      "+test=evict",
      "+test=snoop",
      "+test=waydis",
      "+test=reset",
      "+test=regs",
      "+test=stall",
      "+test=random_1 +seed=1",
      "+test=random_2 +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/uoc2_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/uoc2_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Intel Pentium 4 Processor (Carmean, 2002), section Inside the Execution Trace Cache"
    ]
  }
}
