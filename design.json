{
  "top": "yaqui_bpe",
  "files": [
    "rtl/yaqui_sync.sv",
    "rtl/yaqui_clamp.sv",
    "rtl/yaqui_clock_gate.sv",
    "rtl/yaqui_ram_256x64.sv",
    "rtl/yaqui_ram_64x28.sv",
    "rtl/yaqui_ram_64x21.sv",
    "rtl/yaqui_agen.sv",
    "rtl/yaqui_seq.sv",
    "rtl/yaqui_prof.sv",
    "rtl/yaqui_bank.sv",
    "rtl/yaqui_rfile.sv",
    "rtl/yaqui_sin.sv",
    "rtl/yaqui_sout.sv",
    "rtl/yaqui_opnd.sv",
    "rtl/yaqui_lane_acc_sum.sv",
    "rtl/yaqui_lane_scale.sv",
    "rtl/yaqui_lane.sv",
    "rtl/yaqui_cordic.sv",
    "rtl/yaqui_recip.sv",
    "rtl/yaqui_cmpsel.sv",
    "rtl/yaqui_wback.sv",
    "rtl/yaqui_load.sv",
    "rtl/yaqui_engine.sv",
    "rtl/yaqui_ahb.sv",
    "rtl/yaqui_psc.sv",
    "rtl/yaqui_iso.sv",
    "rtl/yaqui_aon.sv",
    "rtl/yaqui_bpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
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
    "top": "yaqui_bpe_tb",
    "files": [
      "tb/yaqui_bpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=matmul",
      "+test=ahb",
      "+test=stream",
      "+test=bankconflict",
      "+test=units",
      "+test=loops",
      "+test=modes",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=power"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/yaqui_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmacs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MEPHISTO: a low-power VLIW ASIP for complex signal processing"
    ]
  }
}
