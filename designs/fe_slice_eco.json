{
  "top": "fe_slice",
  "files": [
    "build/eco/source/rtl/fe_pkg.sv",
    "build/eco/source/rtl/fe_sram_256x64.sv",
    "build/eco/source/rtl/fe_clock_gate.sv",
    "build/eco/source/rtl/fe_sync.sv",
    "build/eco/source/rtl/fe_mbist.sv",
    "build/eco/source/rtl/fe_bank_queue.sv",
    "build/eco/source/rtl/fe_bank_engine.sv",
    "build/eco/source/rtl/fe_bank_compare.sv",
    "build/eco/source/rtl/fe_bank.sv",
    "build/eco/source/rtl/fe_ingress.sv",
    "build/eco/source/rtl/fe_crc16.sv",
    "build/eco/source/rtl/fe_hash.sv",
    "build/eco/source/rtl/fe_window.sv",
    "build/eco/source/rtl/fe_result.sv",
    "build/eco/source/rtl/fe_mgmt_receiver.sv",
    "build/eco/source/rtl/fe_slice.sv"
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
      "build/eco/source/rtl/fe_sram_64x64.sv",
      "build/eco/source/rtl/fe_reset_sync.sv",
      "build/eco/source/rtl/fe_crossbar.sv",
      "build/eco/source/rtl/fe_ctl_revision.sv",
      "build/eco/source/rtl/fe_ctl_apb.sv",
      "build/eco/source/rtl/fe_ctl_counters.sv",
      "build/eco/source/rtl/fe_ctl_event_sync.sv",
      "build/eco/source/rtl/fe_ctl_flush.sv",
      "build/eco/source/rtl/fe_ctl_protection.sv",
      "build/eco/source/rtl/fe_ctl_regs.sv",
      "build/eco/source/rtl/fe_ctl_ring.sv",
      "build/eco/source/rtl/fe_out_stage.sv",
      "build/eco/source/rtl/fe_top_control.sv",
      "build/eco/source/rtl/fe_vlan_stage.sv",
      "build/eco/source/rtl/fe_xbar_arbiter.sv",
      "build/eco/source/rtl/fe_xbar_queue.sv",
      "build/eco/source/rtl/fe_mgmt_sender.sv",
      "build/eco/source/rtl/maduraite_fe.sv",
      "build/eco/source/tb/fe_ref_model.sv",
      "build/eco/source/tb/fe_tb.sv"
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
  "model": "build/eco/source/tb/fe_ref_model.sv",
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
