{
  "top": "lke_top",
  "files": [
    "rtl/lke_bank.sv",
    "rtl/lke_bank_decide.sv",
    "rtl/lke_bank_way.sv",
    "rtl/lke_wait_list.sv",
    "rtl/lke_clock_gate.sv",
    "rtl/lke_sram_128x64.sv",
    "rtl/lke_key_hash.sv",
    "rtl/lke_port_buffer.sv",
    "rtl/lke_scoreboard.sv",
    "rtl/lke_bank_arbiter.sv",
    "rtl/lke_request_crossbar.sv",
    "rtl/lke_trunk_register.sv",
    "rtl/lke_response_gather.sv",
    "rtl/lke_deferred_queue.sv",
    "rtl/lke_event_counter.sv",
    "rtl/lke_core_registers.sv",
    "rtl/lke_axi_slave.sv",
    "rtl/lke_reset_sync.sv",
    "rtl/lke_top.sv"
  ],
  "inc": [],
  "defines": [
    "LKE_LARGE_TABLE"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axi_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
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
    "top": "lke_tb",
    "files": [
      "tb/lke_ref_pkg.sv",
      "tb/lke_tb.sv"
    ],
    "inc": [],
    "defines": [
      "LKE_LARGE_TABLE"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=r1",
      "+test=r2",
      "+test=r3",
      "+test=parity",
      "+test=resets",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=expiry",
      "+test=clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lke_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "lke_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lke_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
