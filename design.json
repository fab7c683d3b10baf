{
  "top": "wme",
  "files": [
    "rtl/wme_pkg.sv",
    "rtl/wme_clock_gate.sv",
    "rtl/wme_sync.sv",
    "rtl/wme_reset_sync.sv",
    "rtl/wme_sram_sp.sv",
    "rtl/wme_sram_2p.sv",
    "rtl/wme_stall.sv",
    "rtl/wme_regs.sv",
    "rtl/wme_ingress.sv",
    "rtl/wme_jnd.sv",
    "rtl/wme_mark.sv",
    "rtl/wme_fetch.sv",
    "rtl/wme_window.sv",
    "rtl/wme_interp.sv",
    "rtl/wme_intra.sv",
    "rtl/wme_fdct.sv",
    "rtl/wme_quant.sv",
    "rtl/wme_merge.sv",
    "rtl/wme_dequant.sv",
    "rtl/wme_idct.sv",
    "rtl/wme_recon.sv",
    "rtl/wme_writeback.sv",
    "rtl/wme.sv"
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
      "+test=extremes +seed=11",
      "+test=inter_pace,refill_gap_16,refill_gap_32,refill_gap_3x2,write_latency,pause_in_stall +seed=12"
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
