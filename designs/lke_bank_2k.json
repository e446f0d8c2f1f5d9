{
  "top": "lke_bank",
  "files": [
    "rtl/lke_bank.sv",
    "rtl/lke_bank_decide.sv",
    "rtl/lke_bank_way.sv",
    "rtl/lke_wait_list.sv",
    "rtl/lke_clock_gate.sv",
    "rtl/lke_sram_128x64.sv"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lke_tb",
    "files": [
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
      "rtl/lke_top.sv",
      "tb/lke_ref_pkg.sv",
      "tb/lke_tb.sv"
    ],
    "instance": "dut.u_bank0",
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
      "+test=expiry"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lke_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lke_bank.func.sdc"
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
