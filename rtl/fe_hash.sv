module fe_hash
  import fe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             head_valid,
  input  logic [127:20]    head_data,
  output logic             head_pop,

  output logic             issue_valid,
  output logic [TAG_W-1:0] issue_tag,
  output logic             issue_da_group,
  output logic [1:0]       issue_sa_bank,
  output logic [7:0]       issue_sa_bucket,

  input  logic             learn_valid,
  input  logic [1:0]       learn_bank,
  input  logic [7:0]       learn_bucket,
  input  logic [47:0]      learn_mac,
  input  logic [11:0]      learn_vid,
  input  logic [1:0]       learn_epoch,
  output logic             learn_taken,

  output logic             xreq_valid,
  output logic [1:0]       xreq_bank,
  output logic [1:0]       xreq_kind,
  output logic [7:0]       xreq_bucket,
  output logic [47:0]      xreq_mac,
  output logic [11:0]      xreq_vid,
  output logic [TAG_W-1:0] xreq_tag,
  output logic [1:0]       xreq_epoch,
  input  logic [3:0]       xreq_credit,

  output logic             vreq_valid,
  output logic [11:0]      vreq_vid,
  output logic [TAG_W-1:0] vreq_tag,
  input  logic [3:0]       vreq_credit
);

  localparam int CREDIT_W = $clog2(XBAR_QUEUE_DEPTH + 1);
  localparam int VLAN_CREDIT_W = $clog2(VLAN_QUEUE_DEPTH + 1);

  logic [47:0] da_mac;
  logic [47:0] sa_mac;
  logic [11:0] vid;
  logic [15:0] da_crc;
  logic [15:0] sa_crc;
  logic        da_group;

  assign da_mac = head_data[DESC_DA_LSB +: 48];
  assign sa_mac = head_data[DESC_SA_LSB +: 48];
  assign vid = head_data[DESC_VID_LSB +: 12];
  assign da_group = da_mac[MAC_GROUP_BIT];

  // bank and bucket of both keys
  fe_crc16 u_da_crc (
    .data({4'h0, vid, da_mac}),
    .crc(da_crc)
  );

  fe_crc16 u_sa_crc (
    .data({4'h0, vid, sa_mac}),
    .crc(sa_crc)
  );

  // credits
  logic [CREDIT_W-1:0]      xbar_credit [4];
  logic [VLAN_CREDIT_W-1:0] vlan_credit [4];

  // sa lookup waiting for the port
  logic             sa_pending;
  logic [1:0]       sa_pending_bank;
  logic [7:0]       sa_pending_bucket;
  logic [47:0]      sa_pending_mac;
  logic [11:0]      sa_pending_vid;
  logic [TAG_W-1:0] sa_pending_tag;

  // port arbitration
  logic       send_sa;
  logic       send_learn;
  logic       send_new;
  logic [1:0] first_bank;
  logic [1:0] vlan_lane;
  logic       send_any;
  logic [1:0] send_bank;

  assign first_bank = da_group ? sa_crc[9:8] : da_crc[9:8];
  assign vlan_lane = vid[3:2];

  // the sa lookup of a descriptor goes right after its da lookup. A waiting
  // learn holds back new descriptors, or lookups could take every credit
  // of its bank and starve it.
  assign send_sa = sa_pending && (xbar_credit[sa_pending_bank] != '0);
  assign send_learn = !send_sa && learn_valid && (xbar_credit[learn_bank] != '0);
  assign send_new = !sa_pending && !learn_valid && head_valid
                    && (xbar_credit[first_bank] != '0) && (vlan_credit[vlan_lane] != '0);
  assign send_any = send_sa || send_learn || send_new;
  assign send_bank = send_sa ? sa_pending_bank : (send_learn ? learn_bank : first_bank);

  assign head_pop = send_new;
  assign learn_taken = send_learn;

  assign issue_valid = send_new;
  assign issue_da_group = da_group;
  assign issue_sa_bank = sa_crc[9:8];
  assign issue_sa_bucket = sa_crc[7:0];

  // credit counters
  for (genvar b = 0; b < 4; b++) begin : g_credit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        xbar_credit[b] <= CREDIT_W'(XBAR_QUEUE_DEPTH);
        vlan_credit[b] <= VLAN_CREDIT_W'(VLAN_QUEUE_DEPTH);
      end else begin
        xbar_credit[b] <= xbar_credit[b] + CREDIT_W'(xreq_credit[b])
                          - CREDIT_W'(send_any && (send_bank == 2'(b)));
        vlan_credit[b] <= vlan_credit[b] + VLAN_CREDIT_W'(vreq_credit[b])
                          - VLAN_CREDIT_W'(send_new && (vlan_lane == 2'(b)));
      end
    end
  end

  // tags in arrival order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tag <= '0;
    end else if (send_new) begin
      if (issue_tag == TAG_W'(REORDER_DEPTH - 1)) begin
        issue_tag <= '0;
      end else begin
        issue_tag <= issue_tag + 1'b1;
      end
    end
  end

  // pending sa lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sa_pending <= 1'b0;
      sa_pending_bank <= '0;
      sa_pending_bucket <= '0;
      sa_pending_mac <= '0;
      sa_pending_vid <= '0;
      sa_pending_tag <= '0;
    end else if (send_new) begin
      sa_pending <= !da_group;
      sa_pending_bank <= sa_crc[9:8];
      sa_pending_bucket <= sa_crc[7:0];
      sa_pending_mac <= sa_mac;
      sa_pending_vid <= vid;
      sa_pending_tag <= issue_tag;
    end else if (send_sa) begin
      sa_pending <= 1'b0;
    end
  end

  // crossbar request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xreq_valid <= 1'b0;
      xreq_bank <= '0;
      xreq_kind <= '0;
      xreq_bucket <= '0;
      xreq_mac <= '0;
      xreq_vid <= '0;
      xreq_tag <= '0;
      xreq_epoch <= '0;
    end else begin
      xreq_valid <= send_any;
      xreq_bank <= send_bank;
      if (send_sa) begin
        xreq_kind <= KIND_SA;
        xreq_bucket <= sa_pending_bucket;
        xreq_mac <= sa_pending_mac;
        xreq_vid <= sa_pending_vid;
        xreq_tag <= sa_pending_tag;
        xreq_epoch <= '0;
      end else if (send_learn) begin
        xreq_kind <= KIND_LEARN;
        xreq_bucket <= learn_bucket;
        xreq_mac <= learn_mac;
        xreq_vid <= learn_vid;
        xreq_tag <= '0;
        xreq_epoch <= learn_epoch;
      end else if (send_new && da_group) begin
        xreq_kind <= KIND_SA;
        xreq_bucket <= sa_crc[7:0];
        xreq_mac <= sa_mac;
        xreq_vid <= vid;
        xreq_tag <= issue_tag;
        xreq_epoch <= '0;
      end else if (send_new) begin
        xreq_kind <= KIND_DA;
        xreq_bucket <= da_crc[7:0];
        xreq_mac <= da_mac;
        xreq_vid <= vid;
        xreq_tag <= issue_tag;
        xreq_epoch <= '0;
      end
    end
  end

  // vlan request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vreq_valid <= 1'b0;
      vreq_vid <= '0;
      vreq_tag <= '0;
    end else begin
      vreq_valid <= send_new;
      if (send_new) begin
        vreq_vid <= vid;
        vreq_tag <= issue_tag;
      end
    end
  end

endmodule
