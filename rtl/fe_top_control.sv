module fe_top_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  input  logic         oam_ccm_valid,
  input  logic [5:0]   oam_ccm_mep,
  input  logic         oam_flush_valid,
  input  logic [3:0]   oam_flush_ports,
  output logic         oam_raps_valid,
  output logic [3:0]   oam_raps_inst,
  output logic [1:0]   oam_raps_port,
  input  logic         oam_raps_ready,
  output logic         ctl_fwd_enable,
  input  logic [3:0]   slice_clear_done,
  output logic         ctl_flush_valid,
  output logic [3:0]   ctl_flush_ports,
  output logic [1:0]   ctl_flush_epoch,
  input  logic [3:0]   slice_flush_busy,
  output logic         ctl_age_start,
  input  logic [3:0]   slice_age_busy,
  output logic [3:0]   ctl_mgmt_valid,
  output logic         ctl_mgmt_write,
  output logic [7:0]   ctl_mgmt_bucket,
  output logic [1:0]   ctl_mgmt_way,
  output logic [63:0]  ctl_mgmt_wdata,
  input  logic [3:0]   slice_mgmt_done,
  input  logic [255:0] slice_mgmt_rdata,
  input  logic [23:0]  slice_event,
  input  logic [15:0]  slice_learn_epochs,
  input  logic [3:0]   xbar_learn_epochs,
  output logic [1:0]   epoch,
  output logic [63:0]  blocked,
  output logic         vlan_mgmt_valid,
  output logic         vlan_mgmt_write,
  output logic [11:0]  vlan_mgmt_vid,
  output logic [15:0]  vlan_mgmt_wdata,
  input  logic         vlan_mgmt_done,
  input  logic [15:0]  vlan_mgmt_rdata,
  input  logic         vlan_clear_done,
  input  logic         mbist_done,
  input  logic         mep_bist_enable,
  input  logic         mep_bist_mem_enable,
  input  logic         mep_bist_write_enable,
  input  logic         mep_bist_read_enable,
  input  logic [5:0]   mep_bist_address,
  input  logic [63:0]  mep_bist_write_data,
  output logic [63:0]  mep_read_capture
);

  logic         request;
  logic [7:0]   request_address;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic         core_busy;
  logic [31:0]  response_rdata;
  logic         response_error;
  logic         loss_pulse;
  logic         restore_pulse;

  logic         clears_done;
  logic [15:0]  tick_period;
  logic [63:0]  ring_mask;
  logic         block_set;
  logic         block_clear;
  logic         loss_clear;
  logic         flush_write;
  logic [3:0]   write_ports;
  logic [3:0]   write_instance;
  logic [3:0]   loss;
  logic [63:0]  mep_lost;
  logic [767:0] counts;
  logic         flush_pending;

  logic         mep_mgmt_valid;
  logic         mep_mgmt_write;
  logic [5:0]   mep_mgmt_address;
  logic [63:0]  mep_mgmt_wdata;
  logic         mep_mgmt_done;
  logic [63:0]  mep_mgmt_rdata;
  logic         mep_clear_done;
  logic         loss_valid;
  logic [1:0]   loss_port;
  logic         restore_valid;
  logic         core_reset_pulse;

  // apb slave, pclk domain
  fe_ctl_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .core_rst_n(rst_n),
    .core_reset_pulse(core_reset_pulse),
    .loss_pulse(loss_pulse),
    .restore_pulse(restore_pulse),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .core_busy(core_busy),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // interrupt events into pclk
  // every core reset leaves one event pending, so the sticky bit is set even when presetn is low until after the core reset ends
  fe_ctl_event_sync #(
    .PENDING_AT_RESET(1'b1)
  ) u_core_reset_event (
    .clk(clk),
    .rst_n(rst_n),
    .event_valid(1'b0),
    .pclk(pclk),
    .presetn(presetn),
    .event_pulse(core_reset_pulse)
  );

  fe_ctl_event_sync u_loss_event (
    .clk(clk),
    .rst_n(rst_n),
    .event_valid(loss_valid),
    .pclk(pclk),
    .presetn(presetn),
    .event_pulse(loss_pulse)
  );

  fe_ctl_event_sync u_restore_event (
    .clk(clk),
    .rst_n(rst_n),
    .event_valid(restore_valid),
    .pclk(pclk),
    .presetn(presetn),
    .event_pulse(restore_pulse)
  );

  // clk-domain registers and table commands
  fe_ctl_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .core_busy(core_busy),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .fwd_enable(ctl_fwd_enable),
    .clears_done(clears_done),
    .tick_period(tick_period),
    .ring_mask(ring_mask),
    .block_set(block_set),
    .block_clear(block_clear),
    .loss_clear(loss_clear),
    .flush_write(flush_write),
    .write_ports(write_ports),
    .write_instance(write_instance),
    .blocked(blocked),
    .loss(loss),
    .mep_lost(mep_lost),
    .counts(counts),
    .epoch(epoch),
    .flush_pending(flush_pending),
    .slice_clear_done(slice_clear_done),
    .vlan_clear_done(vlan_clear_done),
    .mep_clear_done(mep_clear_done),
    .slice_flush_busy(slice_flush_busy),
    .slice_age_busy(slice_age_busy),
    .mbist_done(mbist_done),
    .ctl_age_start(ctl_age_start),
    .ctl_mgmt_valid(ctl_mgmt_valid),
    .ctl_mgmt_write(ctl_mgmt_write),
    .ctl_mgmt_bucket(ctl_mgmt_bucket),
    .ctl_mgmt_way(ctl_mgmt_way),
    .ctl_mgmt_wdata(ctl_mgmt_wdata),
    .slice_mgmt_done(slice_mgmt_done),
    .slice_mgmt_rdata(slice_mgmt_rdata),
    .vlan_mgmt_valid(vlan_mgmt_valid),
    .vlan_mgmt_write(vlan_mgmt_write),
    .vlan_mgmt_vid(vlan_mgmt_vid),
    .vlan_mgmt_wdata(vlan_mgmt_wdata),
    .vlan_mgmt_done(vlan_mgmt_done),
    .vlan_mgmt_rdata(vlan_mgmt_rdata),
    .mep_mgmt_valid(mep_mgmt_valid),
    .mep_mgmt_write(mep_mgmt_write),
    .mep_mgmt_address(mep_mgmt_address),
    .mep_mgmt_wdata(mep_mgmt_wdata),
    .mep_mgmt_done(mep_mgmt_done),
    .mep_mgmt_rdata(mep_mgmt_rdata)
  );

  // per-port event counters
  fe_ctl_counters u_counters (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_event(slice_event),
    .counts(counts)
  );

  // mep timers and loss detection
  fe_ctl_protection u_protection (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .protection_active(ctl_fwd_enable),
    .tick_period(tick_period),
    .oam_ccm_valid(oam_ccm_valid),
    .oam_ccm_mep(oam_ccm_mep),
    .mep_mgmt_valid(mep_mgmt_valid),
    .mep_mgmt_write(mep_mgmt_write),
    .mep_mgmt_address(mep_mgmt_address),
    .mep_mgmt_wdata(mep_mgmt_wdata),
    .mep_mgmt_done(mep_mgmt_done),
    .mep_mgmt_rdata(mep_mgmt_rdata),
    .mep_clear_done(mep_clear_done),
    .loss_valid(loss_valid),
    .loss_port(loss_port),
    .restore_valid(restore_valid),
    .mep_lost(mep_lost),
    .mep_bist_enable(mep_bist_enable),
    .mep_bist_mem_enable(mep_bist_mem_enable),
    .mep_bist_write_enable(mep_bist_write_enable),
    .mep_bist_read_enable(mep_bist_read_enable),
    .mep_bist_address(mep_bist_address),
    .mep_bist_write_data(mep_bist_write_data),
    .mep_read_capture(mep_read_capture)
  );

  // ring state and r-aps requests
  fe_ctl_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .ring_mask(ring_mask),
    .block_set(block_set),
    .block_clear(block_clear),
    .loss_clear(loss_clear),
    .write_ports(write_ports),
    .write_instance(write_instance),
    .loss_valid(loss_valid),
    .loss_port(loss_port),
    .blocked(blocked),
    .loss(loss),
    .oam_raps_valid(oam_raps_valid),
    .oam_raps_inst(oam_raps_inst),
    .oam_raps_port(oam_raps_port),
    .oam_raps_ready(oam_raps_ready)
  );

  // flush requests and epoch
  fe_ctl_flush u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .clears_done(clears_done),
    .protection_active(ctl_fwd_enable),
    .loss_valid(loss_valid),
    .loss_port(loss_port),
    .oam_flush_valid(oam_flush_valid),
    .oam_flush_ports(oam_flush_ports),
    .flush_write(flush_write),
    .write_ports(write_ports),
    .slice_learn_epochs(slice_learn_epochs),
    .xbar_learn_epochs(xbar_learn_epochs),
    .ctl_flush_valid(ctl_flush_valid),
    .ctl_flush_ports(ctl_flush_ports),
    .ctl_flush_epoch(ctl_flush_epoch),
    .epoch(epoch),
    .flush_pending(flush_pending)
  );

endmodule
