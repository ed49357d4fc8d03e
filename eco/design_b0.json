{
  "top": "uoc2",
  "files": [
    "build/b0/rtl/uoc2_pkg.sv",
    "build/b0/rtl/clock_gate.sv",
    "build/b0/rtl/sram_tag.sv",
    "build/b0/rtl/sram_data.sv",
    "build/b0/rtl/sram_branch.sv",
    "build/b0/rtl/uoc2_reset.sv",
    "build/b0/rtl/uoc2_icb.sv",
    "build/b0/rtl/uoc2_lookup_in.sv",
    "build/b0/rtl/uoc2_tag_compare.sv",
    "build/b0/rtl/uoc2_pipe.sv",
    "build/b0/rtl/uoc2_line_state.sv",
    "build/b0/rtl/uoc2_rowalloc.sv",
    "build/b0/rtl/uoc2_unpack.sv",
    "build/b0/rtl/uoc2_dec_in.sv",
    "build/b0/rtl/uoc2_uop_rows.sv",
    "build/b0/rtl/uoc2_rename_out.sv",
    "build/b0/rtl/uoc2_queue.sv",
    "build/b0/rtl/uoc2_fill.sv",
    "build/b0/rtl/uoc2_snoop.sv",
    "build/b0/rtl/uoc2_regs.sv",
    "build/b0/rtl/uoc2.sv"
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
      "build/b0/tb/uoc2_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b0/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=build/b0/tests/cases/workload.txt",
      "+test=mixed +case=build/b0/tests/cases/mixed.txt",
      "+test=miss +case=build/b0/tests/cases/miss.txt",
      "+test=fillbuf +case=build/b0/tests/cases/fillbuf.txt",
      "+test=evict +case=build/b0/tests/cases/evict.txt",
      "+test=snoop +case=build/b0/tests/cases/snoop.txt",
      "+test=waydis +case=build/b0/tests/cases/waydis.txt",
      "+test=reset +case=build/b0/tests/cases/reset.txt",
      "+test=regs +case=build/b0/tests/cases/regs.txt",
      "+test=stall +case=build/b0/tests/cases/stall.txt",
      "+test=random_1 +seed=1 +case=build/b0/tests/cases/random_1.txt",
      "+test=random_2 +seed=2 +case=build/b0/tests/cases/random_2.txt"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/b0/model/uoc2_ref.py",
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
