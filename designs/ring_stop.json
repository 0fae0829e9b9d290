{
  "top": "ring_stop",
  "files": [
    "rtl/hatysa_pkg.sv",
    "rtl/ring_stop.sv",
    "rtl/stop_config.sv",
    "rtl/stop_filter_bank.sv",
    "rtl/stop_filter_update.sv",
    "rtl/stop_init_sweep.sv",
    "rtl/stop_lookup.sv",
    "rtl/stop_request_queue.sv",
    "rtl/stop_slot_logic.sv",
    "rtl/stop_snoop_queue.sv",
    "rtl/stop_update_queue.sv",
    "rtl/stop_victim_buffer.sv",
    "rtl/stop_way_match.sv",
    "rtl/sram_256x34.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "macros": [
    {
      "name": "fakeram7_256x34",
      "model": "tb/sram/fakeram7_256x34.sv"
    }
  ],
  "bench": {
    "top": "hatysa_tb",
    "files": [
      "rtl/hatysa.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_128x64.sv",
      "rtl/sync_2ff.sv",
      "rtl/top_apb_bridge.sv",
      "rtl/top_apb_slave.sv",
      "rtl/top_hold.sv",
      "rtl/top_inflight_table.sv",
      "rtl/top_mem_output.sv",
      "rtl/top_order_buffer.sv",
      "rtl/top_ordering_point.sv",
      "rtl/top_registers.sv",
      "rtl/top_ring_stage.sv",
      "tb/hatysa_ref.sv",
      "tb/hatysa_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_stop0",
    "plusargs": [
      "+test=workload",
      "+test=stall,stall_bubble",
      "+test=bank_budget",
      "+test=share",
      "+test=core_reset,update_starve",
      "+test=apb_reset,alloc_window,confirm_leak,fill_overtake,hold_capture,evict_race,victim_entries,evict_pending,victim_unique,victim_lines,write_back_race",
      "+test=victim,victim_behind,victim_hold",
      "+test=hold,update_overlay",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cancel"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hatysa_ref.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/ring_stop/settings.tcl",
    "sdc": [
      "constraints/ring_stop_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
