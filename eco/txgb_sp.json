{
  "top": "txgb",
  "files": [
    "build/sp/src/rtl/txgb_pkg.sv",
    "build/sp/src/rtl/txgb_sync.sv",
    "build/sp/src/rtl/txgb_reset_sync.sv",
    "build/sp/src/rtl/txgb_clock_gate.sv",
    "build/sp/src/rtl/txgb_clock_driver.sv",
    "build/sp/src/rtl/txgb_bank.sv",
    "build/sp/src/rtl/txgb_fifo_ram.sv",
    "build/sp/src/rtl/txgb_ingress.sv",
    "build/sp/src/rtl/txgb_framer.sv",
    "build/sp/src/rtl/txgb_scrambler.sv",
    "build/sp/src/rtl/txgb_rs_encoder.sv",
    "build/sp/src/rtl/txgb_slot_register.sv",
    "build/sp/src/rtl/txgb_gear_lane.sv",
    "build/sp/src/rtl/txgb_gearbox.sv",
    "build/sp/src/rtl/txgb_lane_fifo.sv",
    "build/sp/src/rtl/txgb_lane_out.sv",
    "build/sp/src/rtl/txgb_link.sv",
    "build/sp/src/rtl/txgb_ring.sv",
    "build/sp/src/rtl/txgb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane01_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane01_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txgb_tb",
    "files": [
      "build/sp/src/tb/txgb_tb_pkg.sv",
      "build/sp/src/tb/txgb_tb_scoreboard_pkg.sv",
      "build/sp/src/tb/txgb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=cases",
      "+test=workload",
      "+test=two_lane +then=drift",
      "+test=credit +then=saturate",
      "+test=latency",
      "+test=latency +seed=2",
      "+test=resets",
      "+test=modes",
      "+test=ppm",
      "+test=stop",
      "+test=ring +then=handshake",
      "+test=fill"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/sp/src/model/txgb_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txgb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coded_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
