{
  "top": "soldotna",
  "files": [
    "rtl/soldotna_pkg.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/sram_256x64_1rw.sv",
    "rtl/event_counter.sv",
    "rtl/addr_hash.sv",
    "rtl/req_intake.sv",
    "rtl/ct_entry.sv",
    "rtl/ct_free_select.sv",
    "rtl/release_select.sv",
    "rtl/conflict_table.sv",
    "rtl/waiter_store.sv",
    "rtl/link_staging.sv",
    "rtl/vc_arbiter.sv",
    "rtl/credit_pool.sv",
    "rtl/link_queue.sv",
    "rtl/response_rx.sv",
    "rtl/release_tx.sv",
    "rtl/reg_handshake.sv",
    "rtl/reg_port.sv",
    "rtl/soldotna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "soldotna_tb",
    "files": [
      "tb/soldotna_tb_pkg.sv",
      "tb/reference_model.sv",
      "tb/link_partner.sv",
      "tb/soldotna_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=credits",
      "+test=capacity",
      "+test=ecc",
      "+test=errors",
      "+test=regport",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/soldotna_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Debunking then Duplicating Ultracomputer Performance Claims by Debugging the Combining Switches"
    ]
  }
}
