{
  "top": "wme",
  "files": [
    "build/wme_eco/rtl/wme_pkg.sv",
    "build/wme_eco/rtl/wme_clock_gate.sv",
    "build/wme_eco/rtl/wme_sync.sv",
    "build/wme_eco/rtl/wme_reset_sync.sv",
    "build/wme_eco/rtl/wme_sram_sp.sv",
    "build/wme_eco/rtl/wme_sram_2p.sv",
    "build/wme_eco/rtl/wme_stall.sv",
    "build/wme_eco/rtl/wme_regs.sv",
    "build/wme_eco/rtl/wme_ingress.sv",
    "build/wme_eco/rtl/wme_jnd.sv",
    "build/wme_eco/rtl/wme_mark.sv",
    "build/wme_eco/rtl/wme_fetch.sv",
    "build/wme_eco/rtl/wme_window.sv",
    "build/wme_eco/rtl/wme_interp.sv",
    "build/wme_eco/rtl/wme_intra.sv",
    "build/wme_eco/rtl/wme_fdct.sv",
    "build/wme_eco/rtl/wme_quant.sv",
    "build/wme_eco/rtl/wme_merge.sv",
    "build/wme_eco/rtl/wme_dequant.sv",
    "build/wme_eco/rtl/wme_idct.sv",
    "build/wme_eco/rtl/wme_recon.sv",
    "build/wme_eco/rtl/wme_writeback.sv",
    "build/wme_eco/rtl/wme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wme_tb",
    "files": [
      "tb/wme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=intra_corners +seed=3",
      "+test=motion_boundary +seed=4",
      "+test=sessions +seed=5",
      "+test=reset_clk +seed=6",
      "+test=reset_ahb +seed=7",
      "+test=latency +seed=8",
      "+test=misses +seed=9",
      "+test=intra_loop +seed=10",
      "+test=extremes +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
