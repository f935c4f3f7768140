{
  "top": "rae_top",
  "files": [
    "build/eco/revb/rtl/rae_sync.sv",
    "build/eco/revb/rtl/rae_clock_gate.sv",
    "build/eco/revb/rtl/rae_sram_64x256.sv",
    "build/eco/revb/rtl/rae_sram_256x64.sv",
    "build/eco/revb/rtl/rae_sram_128x64_2p.sv",
    "build/eco/revb/rtl/rae_fp32_add.sv",
    "build/eco/revb/rtl/slice_ingress.sv",
    "build/eco/revb/rtl/slice_lines.sv",
    "build/eco/revb/rtl/slice_credit.sv",
    "build/eco/revb/rtl/slice_pick.sv",
    "build/eco/revb/rtl/slice_rob.sv",
    "build/eco/revb/rtl/slice_psum.sv",
    "build/eco/revb/rtl/slice_combine.sv",
    "build/eco/revb/rtl/slice_drain.sv",
    "build/eco/revb/rtl/rae_slice.sv",
    "build/eco/revb/rtl/rae_reset.sv",
    "build/eco/revb/rtl/rae_ingress.sv",
    "build/eco/revb/rtl/rae_seq_check.sv",
    "build/eco/revb/rtl/rae_group_table.sv",
    "build/eco/revb/rtl/rae_steer.sv",
    "build/eco/revb/rtl/rae_credit.sv",
    "build/eco/revb/rtl/rae_merge.sv",
    "build/eco/revb/rtl/rae_apb.sv",
    "build/eco/revb/rtl/rae_regs.sv",
    "build/eco/revb/rtl/rae_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rae_top_tb",
    "files": [
      "build/eco/revb/tb/rae_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/revb/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=one_slice",
      "+test=pipeline,sequence_rewrite",
      "+test=groups",
      "+test=sequence,nonfinite",
      "+test=reuse,readiness",
      "+test=backpressure",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=stall,register_bits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/revb/tests/model/rae_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco/revb/rtl/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "build/eco/revb/rtl/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "build/eco/revb/rtl/macros/fakeram7_64x256.sv"
    },
    {
      "name": "rae_slice",
      "model": "build/eco/revb/rtl/rae_slice.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rae_top/config.mk",
    "sdc": [
      "constraints/rae_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
