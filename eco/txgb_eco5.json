{
  "top": "txgb",
  "files": [
    "build/eco5/src/rtl/txgb_pkg.sv",
    "build/eco5/src/rtl/txgb_sync.sv",
    "build/eco5/src/rtl/txgb_reset_sync.sv",
    "build/eco5/src/rtl/txgb_clock_gate.sv",
    "build/eco5/src/rtl/txgb_clock_driver.sv",
    "build/eco5/src/rtl/txgb_bank.sv",
    "build/eco5/src/rtl/txgb_fifo_ram.sv",
    "build/eco5/src/rtl/txgb_ingress.sv",
    "build/eco5/src/rtl/txgb_framer.sv",
    "build/eco5/src/rtl/txgb_scrambler.sv",
    "build/eco5/src/rtl/txgb_rs_encoder.sv",
    "build/eco5/src/rtl/txgb_slot_register.sv",
    "build/eco5/src/rtl/txgb_gear_lane.sv",
    "build/eco5/src/rtl/txgb_gearbox.sv",
    "build/eco5/src/rtl/txgb_lane_fifo.sv",
    "build/eco5/src/rtl/txgb_lane_out.sv",
    "build/eco5/src/rtl/txgb_link.sv",
    "build/eco5/src/rtl/txgb_ring.sv",
    "build/eco5/src/rtl/txgb.sv"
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
      "build/eco5/src/tb/txgb_tb_pkg.sv",
      "build/eco5/src/tb/txgb_tb_scoreboard_pkg.sv",
      "build/eco5/src/tb/txgb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=cases",
      "+test=workload +then=ring_clear_late_ack",
      "+test=two_lane +then=drift",
      "+test=credit +then=saturate",
      "+test=latency +then=ring_reset_first_update",
      "+test=latency +seed=2 +then=lane2_stop",
      "+test=stop +then=resets",
      "+test=fill +then=modes",
      "+test=ppm +then=ring_reset_after_core_reset",
      "+test=ring +then=handshake",
      "+test=lane2_gated +then=ring_core_reset",
      "+test=ring_reset_update +then=ring_reset_late_ack"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco5/src/model/txgb_model.py",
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
