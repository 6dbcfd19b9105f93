{
  "top": "dre",
  "files": [
    "rtl/dre_clock_gate.sv",
    "rtl/dre_sram_1r1w.sv",
    "rtl/dre_sram_sp.sv",
    "rtl/dre_stream_in.sv",
    "rtl/dre_parser.sv",
    "rtl/dre_weight_store.sv",
    "rtl/dre_sequencer.sv",
    "rtl/dre_line_buffer.sv",
    "rtl/dre_window.sv",
    "rtl/dre_mac.sv",
    "rtl/dre_mac_array.sv",
    "rtl/dre_requant.sv",
    "rtl/dre_residual.sv",
    "rtl/dre_stream_out.sv",
    "rtl/dre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dre_tb",
    "files": [
      "tb/dre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=gaps +seed=2",
      "+test=stripes",
      "+test=frames",
      "+test=reset +seed=3",
      "+test=resets +seed=6",
      "+test=malformed",
      "+test=random_a +seed=4",
      "+test=random_b +seed=5",
      "+test=random_c +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dre_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Improving the efficiency of deep convolutional networks, inter-tile reuse scheduling"
    ]
  }
}
