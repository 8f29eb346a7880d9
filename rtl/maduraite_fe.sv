module maduraite_fe
  import fe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic                   desc0_valid,
  input  logic [127:0]           desc0_data,
  output logic                   desc0_ready,
  input  logic                   desc1_valid,
  input  logic [127:0]           desc1_data,
  output logic                   desc1_ready,
  input  logic                   desc2_valid,
  input  logic [127:0]           desc2_data,
  output logic                   desc2_ready,
  input  logic                   desc3_valid,
  input  logic [127:0]           desc3_data,
  output logic                   desc3_ready,

  output logic                   res0_valid,
  output logic [63:0]            res0_data,
  input  logic                   res0_ready,
  output logic                   res1_valid,
  output logic [63:0]            res1_data,
  input  logic                   res1_ready,
  output logic                   res2_valid,
  output logic [63:0]            res2_data,
  input  logic                   res2_ready,
  output logic                   res3_valid,
  output logic [63:0]            res3_data,
  input  logic                   res3_ready,

  input  logic                   oam_ccm_valid,
  input  logic [5:0]             oam_ccm_mep,
  input  logic                   oam_flush_valid,
  input  logic [3:0]             oam_flush_ports,
  output logic                   oam_raps_valid,
  output logic [3:0]             oam_raps_inst,
  output logic [1:0]             oam_raps_port,
  input  logic                   oam_raps_ready,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic [SLICES:0]        mbist_fail
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  fe_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  fe_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // slice resets
  // the test-mode bypass sits after each retiming flop, so no scan flop
  // drives a slice reset while the chains shift
  logic [SLICES-1:0] slice_reset_retimed;
  logic [SLICES-1:0] slice_rst_n;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_reset
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slice_reset_retimed[slice] <= 1'b0;
      end else begin
        slice_reset_retimed[slice] <= 1'b1;
      end
    end

    assign slice_rst_n[slice] = test_mode ? 1'b1 : slice_reset_retimed[slice];
  end

  // slice links
  logic [SLICES-1:0]                        slice_res_valid;
  logic [SLICES-1:0][63:0]                  slice_res_data;
  logic [SLICES-1:0]                        slice_res_ready;

  logic [SLICES-1:0]                        xreq_valid;
  logic [SLICES-1:0][1:0]                   xreq_bank;
  logic [SLICES-1:0][1:0]                   xreq_kind;
  logic [SLICES-1:0][7:0]                   xreq_bucket;
  logic [SLICES-1:0][47:0]                  xreq_mac;
  logic [SLICES-1:0][11:0]                  xreq_vid;
  logic [SLICES-1:0][TAG_W-1:0]             xreq_tag;
  logic [SLICES-1:0][1:0]                   xreq_epoch;
  logic [SLICES-1:0][SLICES-1:0]            xreq_credit;
  logic [SLICES-1:0][SLICES-1:0]            xrsp_valid;
  logic [SLICES-1:0]                        xrsp_kind;
  logic [SLICES-1:0][TAG_W-1:0]             xrsp_tag;
  logic [SLICES-1:0]                        xrsp_hit;
  logic [SLICES-1:0][1:0]                   xrsp_port;
  logic [SLICES-1:0]                        xrsp_static;
  logic [SLICES-1:0]                        xrsp_age;

  logic [SLICES-1:0]                        breq_valid;
  logic [SLICES-1:0][1:0]                   breq_src;
  logic [SLICES-1:0][1:0]                   breq_kind;
  logic [SLICES-1:0][7:0]                   breq_bucket;
  logic [SLICES-1:0][47:0]                  breq_mac;
  logic [SLICES-1:0][11:0]                  breq_vid;
  logic [SLICES-1:0][TAG_W-1:0]             breq_tag;
  logic [SLICES-1:0][1:0]                   breq_epoch;
  logic [SLICES-1:0][SLICES-1:0]            breq_credit;
  logic [SLICES-1:0]                        brsp_valid;
  logic [SLICES-1:0][1:0]                   brsp_dst;
  logic [SLICES-1:0]                        brsp_kind;
  logic [SLICES-1:0][TAG_W-1:0]             brsp_tag;
  logic [SLICES-1:0]                        brsp_hit;
  logic [SLICES-1:0][1:0]                   brsp_port;
  logic [SLICES-1:0]                        brsp_static;
  logic [SLICES-1:0]                        brsp_age;

  logic [SLICES-1:0]                        vreq_valid;
  logic [SLICES-1:0][11:0]                  vreq_vid;
  logic [SLICES-1:0][TAG_W-1:0]             vreq_tag;
  logic [SLICES-1:0][3:0]                   vreq_credit;
  logic [SLICES-1:0][3:0]                   vrsp_valid;
  logic [3:0][TAG_W-1:0]                    vrsp_tag;
  logic [3:0][VLAN_RECORD_W-1:0]            vrsp_record;
  logic [3:0][3:0]                          vrsp_blocked;
  logic [3:0][1:0]                          vrsp_epoch;

  // control links
  logic                                     ctl_fwd_enable;
  logic [SLICES-1:0]                        slice_clear_done;
  logic                                     ctl_flush_valid;
  logic [3:0]                               ctl_flush_ports;
  logic [1:0]                               ctl_flush_epoch;
  logic [SLICES-1:0]                        slice_flush_busy;
  logic                                     ctl_age_start;
  logic [SLICES-1:0]                        slice_age_busy;
  logic [SLICES-1:0]                        ctl_mgmt_valid;
  logic                                     ctl_mgmt_write;
  logic [7:0]                               ctl_mgmt_bucket;
  logic [1:0]                               ctl_mgmt_way;
  logic [63:0]                              ctl_mgmt_wdata;
  logic [SLICES-1:0]                        slice_mgmt_done;
  logic [SLICES-1:0][63:0]                  slice_mgmt_rdata;
  logic [SLICES-1:0]                        mgmt_command_line;
  logic [SLICES-1:0]                        mgmt_answer_line;
  logic [SLICES-1:0][5:0]                   slice_event;
  logic [SLICES-1:0][3:0]                   slice_learn_epochs;
  logic [3:0]                               xbar_learn_epochs;
  logic [3:0]                               vlan_learn_epochs;
  logic [1:0]                               epoch;
  logic [INSTANCES*4-1:0]                   blocked;
  logic                                     vlan_mgmt_valid;
  logic                                     vlan_mgmt_write;
  logic [11:0]                              vlan_mgmt_vid;
  logic [15:0]                              vlan_mgmt_wdata;
  logic                                     vlan_mgmt_done;
  logic [15:0]                              vlan_mgmt_rdata;
  logic                                     vlan_clear_done;

  // memory test links
  logic [SLICES-1:0]                        slice_mbist_done;
  logic [SLICES-1:0]                        slice_mbist_fail;
  logic                                     top_mbist_done;
  logic                                     top_mbist_fail;
  logic [4:0]                               bist_enable;
  logic [4:0]                               bist_mem_enable;
  logic [4:0]                               bist_write_enable;
  logic [4:0]                               bist_read_enable;
  logic [4:0][7:0]                          bist_address;
  logic [4:0][63:0]                         bist_write_data;
  logic [3:0][63:0]                         vlan_read_capture;
  logic [63:0]                              mep_read_capture;

  // slices
  fe_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .slice_id(2'd0),
    .desc_valid(desc0_valid),
    .desc_data(desc0_data),
    .desc_ready(desc0_ready),
    .res_valid(slice_res_valid[0]),
    .res_data(slice_res_data[0]),
    .res_ready(slice_res_ready[0]),
    .xreq_valid(xreq_valid[0]),
    .xreq_bank(xreq_bank[0]),
    .xreq_kind(xreq_kind[0]),
    .xreq_bucket(xreq_bucket[0]),
    .xreq_mac(xreq_mac[0]),
    .xreq_vid(xreq_vid[0]),
    .xreq_tag(xreq_tag[0]),
    .xreq_epoch(xreq_epoch[0]),
    .xreq_credit(xreq_credit[0]),
    .xrsp_valid(xrsp_valid[0]),
    .xrsp_kind(xrsp_kind),
    .xrsp_tag(xrsp_tag),
    .xrsp_hit(xrsp_hit),
    .xrsp_port(xrsp_port),
    .xrsp_static(xrsp_static),
    .xrsp_age(xrsp_age),
    .breq_valid(breq_valid[0]),
    .breq_src(breq_src[0]),
    .breq_kind(breq_kind[0]),
    .breq_bucket(breq_bucket[0]),
    .breq_mac(breq_mac[0]),
    .breq_vid(breq_vid[0]),
    .breq_tag(breq_tag[0]),
    .breq_epoch(breq_epoch[0]),
    .breq_credit(breq_credit[0]),
    .brsp_valid(brsp_valid[0]),
    .brsp_dst(brsp_dst[0]),
    .brsp_kind(brsp_kind[0]),
    .brsp_tag(brsp_tag[0]),
    .brsp_hit(brsp_hit[0]),
    .brsp_port(brsp_port[0]),
    .brsp_static(brsp_static[0]),
    .brsp_age(brsp_age[0]),
    .vreq_valid(vreq_valid[0]),
    .vreq_vid(vreq_vid[0]),
    .vreq_tag(vreq_tag[0]),
    .vreq_credit(vreq_credit[0]),
    .vrsp_valid(vrsp_valid[0]),
    .vrsp_tag(vrsp_tag),
    .vrsp_record(vrsp_record),
    .vrsp_blocked(vrsp_blocked),
    .vrsp_epoch(vrsp_epoch),
    .ctl_fwd_enable(ctl_fwd_enable),
    .ctl_clear_done(slice_clear_done[0]),
    .ctl_flush_valid(ctl_flush_valid),
    .ctl_flush_ports(ctl_flush_ports),
    .ctl_flush_epoch(ctl_flush_epoch),
    .ctl_flush_busy(slice_flush_busy[0]),
    .ctl_age_start(ctl_age_start),
    .ctl_age_busy(slice_age_busy[0]),
    .ctl_mgmt_in(mgmt_command_line[0]),
    .ctl_mgmt_out(mgmt_answer_line[0]),
    .ctl_event(slice_event[0]),
    .ctl_learn_epochs(slice_learn_epochs[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .mbist_en(mbist_en),
    .mbist_done(slice_mbist_done[0]),
    .mbist_fail(slice_mbist_fail[0])
  );

  fe_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .slice_id(2'd1),
    .desc_valid(desc1_valid),
    .desc_data(desc1_data),
    .desc_ready(desc1_ready),
    .res_valid(slice_res_valid[1]),
    .res_data(slice_res_data[1]),
    .res_ready(slice_res_ready[1]),
    .xreq_valid(xreq_valid[1]),
    .xreq_bank(xreq_bank[1]),
    .xreq_kind(xreq_kind[1]),
    .xreq_bucket(xreq_bucket[1]),
    .xreq_mac(xreq_mac[1]),
    .xreq_vid(xreq_vid[1]),
    .xreq_tag(xreq_tag[1]),
    .xreq_epoch(xreq_epoch[1]),
    .xreq_credit(xreq_credit[1]),
    .xrsp_valid(xrsp_valid[1]),
    .xrsp_kind(xrsp_kind),
    .xrsp_tag(xrsp_tag),
    .xrsp_hit(xrsp_hit),
    .xrsp_port(xrsp_port),
    .xrsp_static(xrsp_static),
    .xrsp_age(xrsp_age),
    .breq_valid(breq_valid[1]),
    .breq_src(breq_src[1]),
    .breq_kind(breq_kind[1]),
    .breq_bucket(breq_bucket[1]),
    .breq_mac(breq_mac[1]),
    .breq_vid(breq_vid[1]),
    .breq_tag(breq_tag[1]),
    .breq_epoch(breq_epoch[1]),
    .breq_credit(breq_credit[1]),
    .brsp_valid(brsp_valid[1]),
    .brsp_dst(brsp_dst[1]),
    .brsp_kind(brsp_kind[1]),
    .brsp_tag(brsp_tag[1]),
    .brsp_hit(brsp_hit[1]),
    .brsp_port(brsp_port[1]),
    .brsp_static(brsp_static[1]),
    .brsp_age(brsp_age[1]),
    .vreq_valid(vreq_valid[1]),
    .vreq_vid(vreq_vid[1]),
    .vreq_tag(vreq_tag[1]),
    .vreq_credit(vreq_credit[1]),
    .vrsp_valid(vrsp_valid[1]),
    .vrsp_tag(vrsp_tag),
    .vrsp_record(vrsp_record),
    .vrsp_blocked(vrsp_blocked),
    .vrsp_epoch(vrsp_epoch),
    .ctl_fwd_enable(ctl_fwd_enable),
    .ctl_clear_done(slice_clear_done[1]),
    .ctl_flush_valid(ctl_flush_valid),
    .ctl_flush_ports(ctl_flush_ports),
    .ctl_flush_epoch(ctl_flush_epoch),
    .ctl_flush_busy(slice_flush_busy[1]),
    .ctl_age_start(ctl_age_start),
    .ctl_age_busy(slice_age_busy[1]),
    .ctl_mgmt_in(mgmt_command_line[1]),
    .ctl_mgmt_out(mgmt_answer_line[1]),
    .ctl_event(slice_event[1]),
    .ctl_learn_epochs(slice_learn_epochs[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .mbist_en(mbist_en),
    .mbist_done(slice_mbist_done[1]),
    .mbist_fail(slice_mbist_fail[1])
  );

  fe_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .slice_id(2'd2),
    .desc_valid(desc2_valid),
    .desc_data(desc2_data),
    .desc_ready(desc2_ready),
    .res_valid(slice_res_valid[2]),
    .res_data(slice_res_data[2]),
    .res_ready(slice_res_ready[2]),
    .xreq_valid(xreq_valid[2]),
    .xreq_bank(xreq_bank[2]),
    .xreq_kind(xreq_kind[2]),
    .xreq_bucket(xreq_bucket[2]),
    .xreq_mac(xreq_mac[2]),
    .xreq_vid(xreq_vid[2]),
    .xreq_tag(xreq_tag[2]),
    .xreq_epoch(xreq_epoch[2]),
    .xreq_credit(xreq_credit[2]),
    .xrsp_valid(xrsp_valid[2]),
    .xrsp_kind(xrsp_kind),
    .xrsp_tag(xrsp_tag),
    .xrsp_hit(xrsp_hit),
    .xrsp_port(xrsp_port),
    .xrsp_static(xrsp_static),
    .xrsp_age(xrsp_age),
    .breq_valid(breq_valid[2]),
    .breq_src(breq_src[2]),
    .breq_kind(breq_kind[2]),
    .breq_bucket(breq_bucket[2]),
    .breq_mac(breq_mac[2]),
    .breq_vid(breq_vid[2]),
    .breq_tag(breq_tag[2]),
    .breq_epoch(breq_epoch[2]),
    .breq_credit(breq_credit[2]),
    .brsp_valid(brsp_valid[2]),
    .brsp_dst(brsp_dst[2]),
    .brsp_kind(brsp_kind[2]),
    .brsp_tag(brsp_tag[2]),
    .brsp_hit(brsp_hit[2]),
    .brsp_port(brsp_port[2]),
    .brsp_static(brsp_static[2]),
    .brsp_age(brsp_age[2]),
    .vreq_valid(vreq_valid[2]),
    .vreq_vid(vreq_vid[2]),
    .vreq_tag(vreq_tag[2]),
    .vreq_credit(vreq_credit[2]),
    .vrsp_valid(vrsp_valid[2]),
    .vrsp_tag(vrsp_tag),
    .vrsp_record(vrsp_record),
    .vrsp_blocked(vrsp_blocked),
    .vrsp_epoch(vrsp_epoch),
    .ctl_fwd_enable(ctl_fwd_enable),
    .ctl_clear_done(slice_clear_done[2]),
    .ctl_flush_valid(ctl_flush_valid),
    .ctl_flush_ports(ctl_flush_ports),
    .ctl_flush_epoch(ctl_flush_epoch),
    .ctl_flush_busy(slice_flush_busy[2]),
    .ctl_age_start(ctl_age_start),
    .ctl_age_busy(slice_age_busy[2]),
    .ctl_mgmt_in(mgmt_command_line[2]),
    .ctl_mgmt_out(mgmt_answer_line[2]),
    .ctl_event(slice_event[2]),
    .ctl_learn_epochs(slice_learn_epochs[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .mbist_en(mbist_en),
    .mbist_done(slice_mbist_done[2]),
    .mbist_fail(slice_mbist_fail[2])
  );

  fe_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .slice_id(2'd3),
    .desc_valid(desc3_valid),
    .desc_data(desc3_data),
    .desc_ready(desc3_ready),
    .res_valid(slice_res_valid[3]),
    .res_data(slice_res_data[3]),
    .res_ready(slice_res_ready[3]),
    .xreq_valid(xreq_valid[3]),
    .xreq_bank(xreq_bank[3]),
    .xreq_kind(xreq_kind[3]),
    .xreq_bucket(xreq_bucket[3]),
    .xreq_mac(xreq_mac[3]),
    .xreq_vid(xreq_vid[3]),
    .xreq_tag(xreq_tag[3]),
    .xreq_epoch(xreq_epoch[3]),
    .xreq_credit(xreq_credit[3]),
    .xrsp_valid(xrsp_valid[3]),
    .xrsp_kind(xrsp_kind),
    .xrsp_tag(xrsp_tag),
    .xrsp_hit(xrsp_hit),
    .xrsp_port(xrsp_port),
    .xrsp_static(xrsp_static),
    .xrsp_age(xrsp_age),
    .breq_valid(breq_valid[3]),
    .breq_src(breq_src[3]),
    .breq_kind(breq_kind[3]),
    .breq_bucket(breq_bucket[3]),
    .breq_mac(breq_mac[3]),
    .breq_vid(breq_vid[3]),
    .breq_tag(breq_tag[3]),
    .breq_epoch(breq_epoch[3]),
    .breq_credit(breq_credit[3]),
    .brsp_valid(brsp_valid[3]),
    .brsp_dst(brsp_dst[3]),
    .brsp_kind(brsp_kind[3]),
    .brsp_tag(brsp_tag[3]),
    .brsp_hit(brsp_hit[3]),
    .brsp_port(brsp_port[3]),
    .brsp_static(brsp_static[3]),
    .brsp_age(brsp_age[3]),
    .vreq_valid(vreq_valid[3]),
    .vreq_vid(vreq_vid[3]),
    .vreq_tag(vreq_tag[3]),
    .vreq_credit(vreq_credit[3]),
    .vrsp_valid(vrsp_valid[3]),
    .vrsp_tag(vrsp_tag),
    .vrsp_record(vrsp_record),
    .vrsp_blocked(vrsp_blocked),
    .vrsp_epoch(vrsp_epoch),
    .ctl_fwd_enable(ctl_fwd_enable),
    .ctl_clear_done(slice_clear_done[3]),
    .ctl_flush_valid(ctl_flush_valid),
    .ctl_flush_ports(ctl_flush_ports),
    .ctl_flush_epoch(ctl_flush_epoch),
    .ctl_flush_busy(slice_flush_busy[3]),
    .ctl_age_start(ctl_age_start),
    .ctl_age_busy(slice_age_busy[3]),
    .ctl_mgmt_in(mgmt_command_line[3]),
    .ctl_mgmt_out(mgmt_answer_line[3]),
    .ctl_event(slice_event[3]),
    .ctl_learn_epochs(slice_learn_epochs[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .mbist_en(mbist_en),
    .mbist_done(slice_mbist_done[3]),
    .mbist_fail(slice_mbist_fail[3])
  );
  // crossbar
  fe_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .xreq_valid(xreq_valid),
    .xreq_bank(xreq_bank),
    .xreq_kind(xreq_kind),
    .xreq_bucket(xreq_bucket),
    .xreq_mac(xreq_mac),
    .xreq_vid(xreq_vid),
    .xreq_tag(xreq_tag),
    .xreq_epoch(xreq_epoch),
    .xreq_credit(xreq_credit),
    .xrsp_valid(xrsp_valid),
    .xrsp_kind(xrsp_kind),
    .xrsp_tag(xrsp_tag),
    .xrsp_hit(xrsp_hit),
    .xrsp_port(xrsp_port),
    .xrsp_static(xrsp_static),
    .xrsp_age(xrsp_age),
    .breq_valid(breq_valid),
    .breq_src(breq_src),
    .breq_kind(breq_kind),
    .breq_bucket(breq_bucket),
    .breq_mac(breq_mac),
    .breq_vid(breq_vid),
    .breq_tag(breq_tag),
    .breq_epoch(breq_epoch),
    .breq_credit(breq_credit),
    .brsp_valid(brsp_valid),
    .brsp_dst(brsp_dst),
    .brsp_kind(brsp_kind),
    .brsp_tag(brsp_tag),
    .brsp_hit(brsp_hit),
    .brsp_port(brsp_port),
    .brsp_static(brsp_static),
    .brsp_age(brsp_age),
    .xbar_learn_epochs(xbar_learn_epochs)
  );

  // vlan table
  fe_vlan_stage u_vlan (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .vreq_valid(vreq_valid),
    .vreq_vid(vreq_vid),
    .vreq_tag(vreq_tag),
    .vreq_credit(vreq_credit),
    .vrsp_valid(vrsp_valid),
    .vrsp_tag(vrsp_tag),
    .vrsp_record(vrsp_record),
    .vrsp_blocked(vrsp_blocked),
    .vrsp_epoch(vrsp_epoch),
    .epoch(epoch),
    .blocked(blocked),
    .vlan_mgmt_valid(vlan_mgmt_valid),
    .vlan_mgmt_write(vlan_mgmt_write),
    .vlan_mgmt_vid(vlan_mgmt_vid),
    .vlan_mgmt_wdata(vlan_mgmt_wdata),
    .vlan_mgmt_done(vlan_mgmt_done),
    .vlan_mgmt_rdata(vlan_mgmt_rdata),
    .vlan_clear_done(vlan_clear_done),
    .vlan_learn_epochs(vlan_learn_epochs),
    .bist_enable(bist_enable[3:0]),
    .bist_mem_enable(bist_mem_enable[3:0]),
    .bist_write_enable(bist_write_enable[3:0]),
    .bist_read_enable(bist_read_enable[3:0]),
    .bist_address(bist_address[3:0]),
    .bist_write_data(bist_write_data[3:0]),
    .read_capture(vlan_read_capture)
  );

  // fdb management, one serial line each way per slice
  fe_mgmt_sender u_mgmt_sender (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ctl_mgmt_valid(ctl_mgmt_valid),
    .ctl_mgmt_write(ctl_mgmt_write),
    .ctl_mgmt_bucket(ctl_mgmt_bucket),
    .ctl_mgmt_way(ctl_mgmt_way),
    .ctl_mgmt_wdata(ctl_mgmt_wdata),
    .slice_mgmt_done(slice_mgmt_done),
    .slice_mgmt_rdata(slice_mgmt_rdata),
    .mgmt_command_line(mgmt_command_line),
    .mgmt_answer_line(mgmt_answer_line)
  );

  // registers, ring state and protection
  fe_top_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(apb_rst_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .oam_ccm_valid(oam_ccm_valid),
    .oam_ccm_mep(oam_ccm_mep),
    .oam_flush_valid(oam_flush_valid),
    .oam_flush_ports(oam_flush_ports),
    .oam_raps_valid(oam_raps_valid),
    .oam_raps_inst(oam_raps_inst),
    .oam_raps_port(oam_raps_port),
    .oam_raps_ready(oam_raps_ready),
    .ctl_fwd_enable(ctl_fwd_enable),
    .slice_clear_done(slice_clear_done),
    .ctl_flush_valid(ctl_flush_valid),
    .ctl_flush_ports(ctl_flush_ports),
    .ctl_flush_epoch(ctl_flush_epoch),
    .slice_flush_busy(slice_flush_busy),
    .ctl_age_start(ctl_age_start),
    .slice_age_busy(slice_age_busy),
    .ctl_mgmt_valid(ctl_mgmt_valid),
    .ctl_mgmt_write(ctl_mgmt_write),
    .ctl_mgmt_bucket(ctl_mgmt_bucket),
    .ctl_mgmt_way(ctl_mgmt_way),
    .ctl_mgmt_wdata(ctl_mgmt_wdata),
    .slice_mgmt_done(slice_mgmt_done),
    .slice_mgmt_rdata(slice_mgmt_rdata),
    .slice_event(slice_event),
    .slice_learn_epochs(slice_learn_epochs),
    .xbar_learn_epochs(xbar_learn_epochs | vlan_learn_epochs),
    .epoch(epoch),
    .blocked(blocked),
    .vlan_mgmt_valid(vlan_mgmt_valid),
    .vlan_mgmt_write(vlan_mgmt_write),
    .vlan_mgmt_vid(vlan_mgmt_vid),
    .vlan_mgmt_wdata(vlan_mgmt_wdata),
    .vlan_mgmt_done(vlan_mgmt_done),
    .vlan_mgmt_rdata(vlan_mgmt_rdata),
    .vlan_clear_done(vlan_clear_done),
    .mbist_done(mbist_done),
    .mep_bist_enable(bist_enable[4]),
    .mep_bist_mem_enable(bist_mem_enable[4]),
    .mep_bist_write_enable(bist_write_enable[4]),
    .mep_bist_read_enable(bist_read_enable[4]),
    .mep_bist_address(bist_address[4][5:0]),
    .mep_bist_write_data(bist_write_data[4]),
    .mep_read_capture(mep_read_capture)
  );

  // memory test of the four vlan memories and the mep memory
  fe_mbist #(
    .MACROS(5),
    .ADDRESS_W(8),
    .WORD_COUNT({9'd64, {4{9'd256}}})
  ) u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_en(mbist_en),
    .test_active(),
    .mbist_done(top_mbist_done),
    .mbist_fail(top_mbist_fail),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .read_capture({mep_read_capture, vlan_read_capture})
  );

  // test status, registered beside the south pins
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= top_mbist_done && slice_mbist_done == '1;
      mbist_fail <= {top_mbist_fail, slice_mbist_fail};
    end
  end

  // result ports
  fe_out_stage u_out0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[0]),
    .in_data(slice_res_data[0]),
    .in_ready(slice_res_ready[0]),
    .out_valid(res0_valid),
    .out_data(res0_data),
    .out_ready(res0_ready)
  );

  fe_out_stage u_out1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[1]),
    .in_data(slice_res_data[1]),
    .in_ready(slice_res_ready[1]),
    .out_valid(res1_valid),
    .out_data(res1_data),
    .out_ready(res1_ready)
  );

  fe_out_stage u_out2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[2]),
    .in_data(slice_res_data[2]),
    .in_ready(slice_res_ready[2]),
    .out_valid(res2_valid),
    .out_data(res2_data),
    .out_ready(res2_ready)
  );

  fe_out_stage u_out3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[3]),
    .in_data(slice_res_data[3]),
    .in_ready(slice_res_ready[3]),
    .out_valid(res3_valid),
    .out_data(res3_data),
    .out_ready(res3_ready)
  );

  // top chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:SLICES * SLICE_CHAINS] = '0;

endmodule
