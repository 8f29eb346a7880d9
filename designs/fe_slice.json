{
  "top": "fe_slice",
  "files": [
    "rtl/fe_pkg.sv",
    "rtl/fe_sram_256x64.sv",
    "rtl/fe_clock_gate.sv",
    "rtl/fe_sync.sv",
    "rtl/fe_mbist.sv",
    "rtl/fe_bank_queue.sv",
    "rtl/fe_bank_engine.sv",
    "rtl/fe_bank_compare.sv",
    "rtl/fe_bank.sv",
    "rtl/fe_ingress.sv",
    "rtl/fe_crc16.sv",
    "rtl/fe_hash.sv",
    "rtl/fe_window.sv",
    "rtl/fe_result.sv",
    "rtl/fe_mgmt_receiver.sv",
    "rtl/fe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fe_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/fe_sram_64x64.sv",
      "rtl/fe_reset_sync.sv",
      "rtl/fe_crossbar.sv",
      "rtl/fe_ctl_revision.sv",
      "rtl/fe_ctl_apb.sv",
      "rtl/fe_ctl_counters.sv",
      "rtl/fe_ctl_event_sync.sv",
      "rtl/fe_ctl_flush.sv",
      "rtl/fe_ctl_protection.sv",
      "rtl/fe_ctl_regs.sv",
      "rtl/fe_ctl_ring.sv",
      "rtl/fe_out_stage.sv",
      "rtl/fe_top_control.sv",
      "rtl/fe_vlan_stage.sv",
      "rtl/fe_xbar_arbiter.sv",
      "rtl/fe_xbar_queue.sv",
      "rtl/fe_mgmt_sender.sv",
      "rtl/maduraite_fe.sv",
      "tb/fe_ref_model.sv",
      "tb/fe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_slice2/u_protection +sram_fault_bit=4 +sram_fault_value=0 +sram_bridge=u_slice1",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=protection",
      "+test=flush_join",
      "+test=table_clear",
      "+test=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fe_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fe_slice.tcl",
    "sdc": [
      "constraints/fe_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
