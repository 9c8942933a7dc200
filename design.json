{
  "top": "pdec",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/mark_sram.sv",
    "rtl/byte_class.sv",
    "rtl/opcode_decode.sv",
    "rtl/displacement_offset.sv",
    "rtl/len_byte.sv",
    "rtl/len_decode.sv",
    "rtl/fill_in.sv",
    "rtl/start_block.sv",
    "rtl/start_chain.sv",
    "rtl/branch_extract.sv",
    "rtl/mark_pack.sv",
    "rtl/line_valid.sv",
    "rtl/mark_banks.sv",
    "rtl/fetch_align.sv",
    "rtl/redirect_pipe.sv",
    "rtl/ahb_regs.sv",
    "rtl/ctrl_core.sv",
    "rtl/pdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pdec_tb",
    "files": [
      "tb/pdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fill_lines.hex",
      "tests/cases/fill_marks.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=refill",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=debug_reset",
      "+test=ahb",
      "+test=enable",
      "+test=parity",
      "+test=edges",
      "+test=lines",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pdec_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/pdec_func.sdc"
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
