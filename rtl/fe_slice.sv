module fe_slice
  import fe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 slice_id,

  input  logic                       desc_valid,
  input  logic [127:0]               desc_data,
  output logic                       desc_ready,

  output logic                       res_valid,
  output logic [63:0]                res_data,
  input  logic                       res_ready,

  output logic                       xreq_valid,
  output logic [1:0]                 xreq_bank,
  output logic [1:0]                 xreq_kind,
  output logic [7:0]                 xreq_bucket,
  output logic [47:0]                xreq_mac,
  output logic [11:0]                xreq_vid,
  output logic [TAG_W-1:0]           xreq_tag,
  output logic [1:0]                 xreq_epoch,
  input  logic [3:0]                 xreq_credit,

  input  logic [3:0]                 xrsp_valid,
  input  logic [3:0]                 xrsp_kind,
  input  logic [4*TAG_W-1:0]         xrsp_tag,
  input  logic [3:0]                 xrsp_hit,
  input  logic [7:0]                 xrsp_port,
  input  logic [3:0]                 xrsp_static,
  input  logic [3:0]                 xrsp_age,

  input  logic                       breq_valid,
  input  logic [1:0]                 breq_src,
  input  logic [1:0]                 breq_kind,
  input  logic [7:0]                 breq_bucket,
  input  logic [47:0]                breq_mac,
  input  logic [11:0]                breq_vid,
  input  logic [TAG_W-1:0]           breq_tag,
  input  logic [1:0]                 breq_epoch,
  output logic [3:0]                 breq_credit,

  output logic                       brsp_valid,
  output logic [1:0]                 brsp_dst,
  output logic                       brsp_kind,
  output logic [TAG_W-1:0]           brsp_tag,
  output logic                       brsp_hit,
  output logic [1:0]                 brsp_port,
  output logic                       brsp_static,
  output logic                       brsp_age,

  output logic                       vreq_valid,
  output logic [11:0]                vreq_vid,
  output logic [TAG_W-1:0]           vreq_tag,
  input  logic [3:0]                 vreq_credit,

  input  logic [3:0]                 vrsp_valid,
  input  logic [4*TAG_W-1:0]         vrsp_tag,
  input  logic [4*VLAN_RECORD_W-1:0] vrsp_record,
  input  logic [15:0]                vrsp_blocked,
  input  logic [7:0]                 vrsp_epoch,

  input  logic                       ctl_fwd_enable,
  output logic                       ctl_clear_done,
  input  logic                       ctl_flush_valid,
  input  logic [3:0]                 ctl_flush_ports,
  input  logic [1:0]                 ctl_flush_epoch,
  output logic                       ctl_flush_busy,
  input  logic                       ctl_age_start,
  output logic                       ctl_age_busy,
  input  logic                       ctl_mgmt_in,
  output logic                       ctl_mgmt_out,
  output logic [5:0]                 ctl_event,
  output logic [3:0]                 ctl_learn_epochs,

  input  logic                       scan_en,
  input  logic [SLICE_CHAINS-1:0]    scan_in,
  output logic [SLICE_CHAINS-1:0]    scan_out,
  input  logic                       mbist_en,
  output logic                       mbist_done,
  output logic                       mbist_fail
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // ingress
  logic         accept;
  logic         window_room;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_pop;

  fe_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .forward_enable(ctl_fwd_enable && ctl_clear_done),
    .window_room(window_room),
    .accept(accept),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  // hash and request port
  logic             issue_valid;
  logic [TAG_W-1:0] issue_tag;
  logic             issue_da_group;
  logic [1:0]       issue_sa_bank;
  logic [7:0]       issue_sa_bucket;
  logic             learn_valid;
  logic [1:0]       learn_bank;
  logic [7:0]       learn_bucket;
  logic [47:0]      learn_mac;
  logic [11:0]      learn_vid;
  logic [1:0]       learn_epoch;
  logic             learn_taken;

  fe_hash u_hash (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_data(head_data[127:20]),
    .head_pop(head_pop),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_da_group(issue_da_group),
    .issue_sa_bank(issue_sa_bank),
    .issue_sa_bucket(issue_sa_bucket),
    .learn_valid(learn_valid),
    .learn_bank(learn_bank),
    .learn_bucket(learn_bucket),
    .learn_mac(learn_mac),
    .learn_vid(learn_vid),
    .learn_epoch(learn_epoch),
    .learn_taken(learn_taken),
    .xreq_valid(xreq_valid),
    .xreq_bank(xreq_bank),
    .xreq_kind(xreq_kind),
    .xreq_bucket(xreq_bucket),
    .xreq_mac(xreq_mac),
    .xreq_vid(xreq_vid),
    .xreq_tag(xreq_tag),
    .xreq_epoch(xreq_epoch),
    .xreq_credit(xreq_credit),
    .vreq_valid(vreq_valid),
    .vreq_vid(vreq_vid),
    .vreq_tag(vreq_tag),
    .vreq_credit(vreq_credit)
  );

  // reorder window
  logic                     head_complete;
  logic [79:0]              head_descriptor;
  logic                     head_da_group;
  logic [1:0]               head_sa_bank;
  logic [7:0]               head_sa_bucket;
  logic                     head_da_hit;
  logic [1:0]               head_da_port;
  logic                     head_da_static;
  logic                     head_sa_hit;
  logic [1:0]               head_sa_port;
  logic                     head_sa_static;
  logic                     head_sa_age;
  logic [VLAN_RECORD_W-1:0] head_record;
  logic [3:0]               head_blocked;
  logic [1:0]               head_epoch;
  logic                     result_pop;
  logic [3:0]               window_learn_epochs;

  fe_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allocate(accept),
    .room(window_room),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_descriptor(head_data[79:0]),
    .issue_da_group(issue_da_group),
    .issue_sa_bank(issue_sa_bank),
    .issue_sa_bucket(issue_sa_bucket),
    .xrsp_valid(xrsp_valid),
    .xrsp_kind(xrsp_kind),
    .xrsp_tag(xrsp_tag),
    .xrsp_hit(xrsp_hit),
    .xrsp_port(xrsp_port),
    .xrsp_static(xrsp_static),
    .xrsp_age(xrsp_age),
    .vrsp_valid(vrsp_valid),
    .vrsp_tag(vrsp_tag),
    .vrsp_record(vrsp_record),
    .vrsp_blocked(vrsp_blocked),
    .vrsp_epoch(vrsp_epoch),
    .head_complete(head_complete),
    .head_descriptor(head_descriptor),
    .head_da_group(head_da_group),
    .head_sa_bank(head_sa_bank),
    .head_sa_bucket(head_sa_bucket),
    .head_da_hit(head_da_hit),
    .head_da_port(head_da_port),
    .head_da_static(head_da_static),
    .head_sa_hit(head_sa_hit),
    .head_sa_port(head_sa_port),
    .head_sa_static(head_sa_static),
    .head_sa_age(head_sa_age),
    .head_record(head_record),
    .head_blocked(head_blocked),
    .head_epoch(head_epoch),
    .head_pop(result_pop),
    .learn_epochs(window_learn_epochs)
  );

  // result and learn decision
  fe_result u_result (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(slice_id),
    .head_complete(head_complete),
    .head_descriptor(head_descriptor),
    .head_da_group(head_da_group),
    .head_sa_bank(head_sa_bank),
    .head_sa_bucket(head_sa_bucket),
    .head_da_hit(head_da_hit),
    .head_da_port(head_da_port),
    .head_da_static(head_da_static),
    .head_sa_hit(head_sa_hit),
    .head_sa_port(head_sa_port),
    .head_sa_static(head_sa_static),
    .head_sa_age(head_sa_age),
    .head_record(head_record),
    .head_blocked(head_blocked),
    .head_epoch(head_epoch),
    .head_pop(result_pop),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .learn_valid(learn_valid),
    .learn_bank(learn_bank),
    .learn_bucket(learn_bucket),
    .learn_mac(learn_mac),
    .learn_vid(learn_vid),
    .learn_epoch(learn_epoch),
    .learn_taken(learn_taken)
  );

  // management link
  logic        bank_mgmt_valid;
  logic        bank_mgmt_write;
  logic [7:0]  bank_mgmt_bucket;
  logic [1:0]  bank_mgmt_way;
  logic [63:0] bank_mgmt_wdata;
  logic        bank_mgmt_done;
  logic [63:0] bank_mgmt_rdata;

  fe_mgmt_receiver u_mgmt_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctl_mgmt_in(ctl_mgmt_in),
    .ctl_mgmt_out(ctl_mgmt_out),
    .bank_mgmt_valid(bank_mgmt_valid),
    .bank_mgmt_write(bank_mgmt_write),
    .bank_mgmt_bucket(bank_mgmt_bucket),
    .bank_mgmt_way(bank_mgmt_way),
    .bank_mgmt_wdata(bank_mgmt_wdata),
    .bank_mgmt_done(bank_mgmt_done),
    .bank_mgmt_rdata(bank_mgmt_rdata)
  );

  // fdb bank
  logic       bank_learn_discard;
  logic [3:0] bank_learn_epochs;

  fe_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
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
    .ctl_clear_done(ctl_clear_done),
    .ctl_flush_valid(ctl_flush_valid),
    .ctl_flush_ports(ctl_flush_ports),
    .ctl_flush_epoch(ctl_flush_epoch),
    .ctl_flush_busy(ctl_flush_busy),
    .ctl_age_start(ctl_age_start),
    .ctl_age_busy(ctl_age_busy),
    .ctl_mgmt_valid(bank_mgmt_valid),
    .ctl_mgmt_write(bank_mgmt_write),
    .ctl_mgmt_bucket(bank_mgmt_bucket),
    .ctl_mgmt_way(bank_mgmt_way),
    .ctl_mgmt_wdata(bank_mgmt_wdata),
    .ctl_mgmt_done(bank_mgmt_done),
    .ctl_mgmt_rdata(bank_mgmt_rdata),
    .bank_learn_discard(bank_learn_discard),
    .bank_learn_epochs(bank_learn_epochs),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // learns still to reach the bank, by epoch
  logic [3:0] learn_register_epochs;
  logic [3:0] request_register_epochs;

  assign learn_register_epochs = learn_valid ? (4'b0001 << learn_epoch) : 4'b0000;
  assign request_register_epochs = (xreq_valid && (xreq_kind == KIND_LEARN)) ? (4'b0001 << xreq_epoch) : 4'b0000;

  // events and epochs, registered once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_event <= '0;
      ctl_learn_epochs <= '0;
    end else begin
      ctl_event[0] <= accept;
      ctl_event[1] <= res_valid && res_ready;
      ctl_event[2] <= res_valid && res_ready && res_data[RES_FLOOD];
      ctl_event[3] <= res_valid && res_ready && res_data[RES_DROP];
      ctl_event[4] <= learn_taken;
      ctl_event[5] <= bank_learn_discard;
      ctl_learn_epochs <= window_learn_epochs | learn_register_epochs | request_register_epochs
                          | bank_learn_epochs;
    end
  end

endmodule
