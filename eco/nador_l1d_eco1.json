{
  "top": "nador_l1d",
  "files": [
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "build/eco1/rtl/nador_clock_gate.sv",
    "build/eco1/rtl/nador_bank_ram.sv",
    "build/eco1/rtl/nador_tag_ram.sv",
    "build/eco1/rtl/nador_evict_ram.sv",
    "build/eco1/rtl/nador_bank_row.sv",
    "build/eco1/rtl/nador_tag_lookup.sv",
    "build/eco1/rtl/nador_request_port.sv",
    "build/eco1/rtl/nador_response.sv",
    "build/eco1/rtl/nador_plru.sv",
    "build/eco1/rtl/nador_fill.sv",
    "build/eco1/rtl/nador_evict.sv",
    "build/eco1/rtl/nador_miss_table.sv",
    "build/eco1/rtl/nador_tag_writer.sv",
    "build/eco1/rtl/nador_config.sv",
    "build/eco1/rtl/nador_issue.sv",
    "build/eco1/rtl/nador_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nador_l1d_tb",
    "files": [
      "tb/nador_l1d_tb_pkg.sv",
      "tb/nador_l1d_l2_model.sv",
      "tb/nador_l1d_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=config",
      "+test=parity",
      "+test=tables",
      "+test=reset",
      "+test=dirty"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nador_l1d.sdc"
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
