{
  "top": "rossland_esr",
  "files": [
    "rtl/esr_sync.sv",
    "rtl/esr_reset_sync.sv",
    "rtl/esr_reset_sync_full.sv",
    "rtl/esr_clock_gate.sv",
    "rtl/esr_clock_mux.sv",
    "rtl/esr_lane.sv",
    "rtl/esr_deskew.sv",
    "rtl/esr_zone_router.sv",
    "rtl/esr_zone_slice.sv",
    "rtl/esr_queue_ram.sv",
    "rtl/esr_readout.sv",
    "rtl/esr_sorter.sv",
    "rtl/esr_correlator.sv",
    "rtl/esr_record_out.sv",
    "rtl/esr_ring.sv",
    "rtl/rossland_esr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "rx_clk0",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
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
    "top": "rossland_esr_tb",
    "files": [
      "tb/esr_bench_pkg.sv",
      "tb/rossland_esr_tb.sv"
    ],
    "inc": [],
    "defines": [
      "ESR_BENCH_PROBE"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=multiphoton",
      "+test=ring",
      "+test=errors",
      "+test=backpressure",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_power +verilator+rand+reset+2 +verilator+seed+7",
      "+test=corners",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/esr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
