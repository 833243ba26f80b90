{
  "top": "ccu_miss",
  "files": [
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_sram_warp.sv",
    "rtl/ccu_sram_fill.sv",
    "rtl/ccu_miss_pick.sv",
    "rtl/ccu_miss_range.sv",
    "rtl/ccu_miss_entry.sv",
    "rtl/ccu_miss_intake.sv",
    "rtl/ccu_miss_fill.sv",
    "rtl/ccu_miss_request.sv",
    "rtl/ccu_miss_send.sv",
    "rtl/ccu_miss_replay.sv",
    "rtl/ccu_miss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "ccu_tb",
    "files": [
      "rtl/ccu_sync.sv",
      "rtl/ccu_arbiter.sv",
      "rtl/ccu_sram_tag.sv",
      "rtl/ccu_sram_data.sv",
      "rtl/ccu_bank_tag.sv",
      "rtl/ccu_bank_data.sv",
      "rtl/ccu_bank_fill.sv",
      "rtl/ccu_bank_lines.sv",
      "rtl/ccu_bank_missq.sv",
      "rtl/ccu_bank_range.sv",
      "rtl/ccu_bank_retry.sv",
      "rtl/ccu_bank_slot.sv",
      "rtl/ccu_bank_way.sv",
      "rtl/ccu_bank.sv",
      "rtl/ccu_apb_slave.sv",
      "rtl/ccu_apb_bridge.sv",
      "rtl/ccu_registers.sv",
      "rtl/ccu_port.sv",
      "rtl/ccu_slot_table.sv",
      "rtl/ccu_update.sv",
      "rtl/ccu_request_crossbar.sv",
      "rtl/ccu_response_crossbar.sv",
      "rtl/ccu_fill_stage.sv",
      "rtl/ccu_replay.sv",
      "rtl/ccu.sv",
      "model/ccu_model_pkg.sv",
      "tb/ccu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=stress +seed=1",
      "+test=ordering",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=registers",
      "+test=range",
      "+test=review",
      "+test=ways"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_miss"
  },
  "spec": "doc/plan.rst",
  "model": "model/ccu_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ccu_miss/setup.tcl",
    "sdc": [
      "constraints/ccu_miss_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
