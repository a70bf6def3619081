{
  "top": "diadem_l1d",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/diadem_l1d.sv",
    "rtl/l1d_bank.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_grant.sv",
    "rtl/l1d_l2_fifo.sv",
    "rtl/l1d_l2_link.sv",
    "rtl/l1d_reg_counter.sv",
    "rtl/l1d_reg_file.sv",
    "rtl/l1d_reg_front.sv",
    "rtl/l1d_reg_port.sv",
    "rtl/l1d_replay_queue.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_response.sv",
    "rtl/l1d_ring_stage.sv",
    "rtl/l1d_sched.sv",
    "rtl/l1d_slice.sv",
    "rtl/l1d_slice_l2_arbiter.sv",
    "rtl/l1d_sram_128x64.sv",
    "rtl/l1d_sram_256x64.sv",
    "rtl/l1d_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "diadem_tb",
    "files": [
      "tb/l1d_ref_model.sv",
      "tb/l1d_l2_agent.sv",
      "tb/l1d_reg_host.sv",
      "tb/diadem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=review",
      "+test=review_reset",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "l1d_sched",
    "l1d_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/diadem_l1d.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
