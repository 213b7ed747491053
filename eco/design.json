{
  "top": "sdfec",
  "files": [
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/ram_post.sv",
    "build/eco/src/rtl/ram_edge.sv",
    "build/eco/src/rtl/ram_check.sv",
    "build/eco/src/rtl/sdfec_chain.sv",
    "build/eco/src/rtl/sdfec_governor.sv",
    "build/eco/src/rtl/sdfec_axi.sv",
    "build/eco/src/rtl/sdfec_shift.sv",
    "build/eco/src/rtl/sdfec_lane.sv",
    "build/eco/src/rtl/sdfec_syndrome.sv",
    "build/eco/src/rtl/sdfec_ctrl.sv",
    "build/eco/src/rtl/sdfec_io.sv",
    "build/eco/src/rtl/sdfec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdfec_tb",
    "files": [
      "build/eco/src/tb/sdfec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=governor",
      "+test=edge16",
      "+test=chain",
      "+test=framing",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=last_status"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sdfec_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A. U. de Lucena, Um estudo sobre a construção, desempenho e implementação em VHDL de códigos LDPC binários, irregulares e estruturados para aplicação em comunicações ópticas, UNICAMP, 2015, sections 2.1.2.1, 2.1.4.1 and 2.1.4.3"
    ]
  }
}
