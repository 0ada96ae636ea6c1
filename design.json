{
  "top": "pcp",
  "files": [
    "rtl/pcp_rf2p.v",
    "rtl/pcp_icg.v",
    "rtl/pcp_sync.v",
    "rtl/pcp_first.v",
    "rtl/pcp_pick.v",
    "rtl/pcp_wq.v",
    "rtl/pcp_enc.v",
    "rtl/pcp_pft.v",
    "rtl/pcp_qst.v",
    "rtl/pcp_dec.v",
    "rtl/pcp_pipe.v",
    "rtl/pcp_axi.v",
    "rtl/pcp_csr.v",
    "rtl/pcp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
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
    "top": "pcp_tb",
    "files": [
      "tb/pcp_tb_pkg.sv",
      "tb/pcp_tb_link.sv",
      "tb/pcp_tb_score.sv",
      "tb/pcp_tb_axi.sv",
      "tb/pcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=queue",
      "+test=link",
      "+test=slots",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=init",
      "+test=regs",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcp_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enq_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}