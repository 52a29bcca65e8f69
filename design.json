{
  "top": "hornbill_bap",
  "files": [
    "rtl/bap_pkg.sv",
    "rtl/bap_sync.sv",
    "rtl/bap_reset_sync.sv",
    "rtl/bap_clock_gate.sv",
    "rtl/bap_sram_table.sv",
    "rtl/bap_sram_bank.sv",
    "rtl/bap_sram_regfile.sv",
    "rtl/bap_ft_pipe.sv",
    "rtl/bap_ahb.sv",
    "rtl/bap_regs.sv",
    "rtl/bap_lookup.sv",
    "rtl/bap_ingress.sv",
    "rtl/bap_bank_arb.sv",
    "rtl/bap_bufmgr.sv",
    "rtl/bap_qmgr.sv",
    "rtl/bap_egress_sched.sv",
    "rtl/bap_egress.sv",
    "rtl/hornbill_bap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_hornbill_bap",
    "files": [
      "model/bap_model_pkg.sv",
      "tb/bap_tb_if.sv",
      "tb/bap_bench_pkg.sv",
      "tb/tb_hornbill_bap.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=size72",
      "+test=latency",
      "+test=gaps",
      "+test=gaps +seed=11",
      "+test=incast",
      "+test=credit",
      "+test=local",
      "+test=resets",
      "+test=failover",
      "+test=control",
      "+test=tables"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
