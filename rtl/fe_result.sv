module fe_result
  import fe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               slice_id,

  input  logic                     head_complete,
  input  logic [79:0]              head_descriptor,
  input  logic                     head_da_group,
  input  logic [1:0]               head_sa_bank,
  input  logic [7:0]               head_sa_bucket,
  input  logic                     head_da_hit,
  input  logic [1:0]               head_da_port,
  input  logic                     head_da_static,
  input  logic                     head_sa_hit,
  input  logic [1:0]               head_sa_port,
  input  logic                     head_sa_static,
  input  logic                     head_sa_age,
  input  logic [VLAN_RECORD_W-1:0] head_record,
  input  logic [3:0]               head_blocked,
  input  logic [1:0]               head_epoch,
  output logic                     head_pop,

  output logic                     res_valid,
  output logic [63:0]              res_data,
  input  logic                     res_ready,

  output logic                     learn_valid,
  output logic [1:0]               learn_bank,
  output logic [7:0]               learn_bucket,
  output logic [47:0]              learn_mac,
  output logic [11:0]              learn_vid,
  output logic [1:0]               learn_epoch,
  input  logic                     learn_taken
);

  // descriptor fields, as stored from desc_data[79:0]
  logic [47:0] sa_mac;
  logic [11:0] vid;
  logic [2:0]  pcp;
  logic [11:0] buffer;
  logic [4:0]  length;

  assign sa_mac = head_descriptor[DESC_SA_LSB +: 48];
  assign vid = head_descriptor[DESC_VID_LSB +: 12];
  assign pcp = head_descriptor[DESC_PCP_LSB +: 3];
  assign buffer = head_descriptor[DESC_BUF_LSB +: 12];
  assign length = head_descriptor[DESC_LEN_LSB +: 5];

  // vlan record
  logic [3:0] member;
  logic [3:0] untag;
  logic [3:0] instance_id;
  logic       learn_enable;

  assign member = head_record[VREC_MEMBER_LSB +: 4];
  assign untag = head_record[VREC_UNTAG_LSB +: 4];
  assign instance_id = head_record[VREC_INST_LSB +: 4];
  assign learn_enable = head_record[VREC_LEARN];

  // forwarding decision
  logic [3:0] source_bit;
  logic [3:0] da_port_bit;
  logic [3:0] flood_map;
  logic       drop;
  logic       da_hit;
  logic       flood;
  logic       hairpin;
  logic [3:0] dest_map;
  logic       sa_moved;
  logic       sa_static;
  logic       learn;

  assign source_bit = 4'b0001 << slice_id;
  assign da_port_bit = 4'b0001 << head_da_port;
  assign flood_map = member & ~head_blocked & ~source_bit;

  assign drop = ((member & source_bit) == '0) || ((head_blocked & source_bit) != '0);
  assign da_hit = !head_da_group && head_da_hit && ((head_blocked & da_port_bit) == '0);
  assign flood = !drop && !da_hit;

  // A DA on the source port filters the frame. Learning still takes its SA, so only the result's drop
  // bit sees it.
  assign hairpin = da_hit && (head_da_port == slice_id);

  always_comb begin
    if (drop) begin
      dest_map = '0;
    end else if (da_hit) begin
      dest_map = da_port_bit & member & ~source_bit;
    end else begin
      dest_map = flood_map;
    end
  end

  assign sa_static = head_sa_hit && head_sa_static;
  assign sa_moved = head_sa_hit && !head_sa_static && (head_sa_port != slice_id);
  assign learn = !drop && learn_enable && !sa_mac[MAC_GROUP_BIT] && !sa_static
                 && (!head_sa_hit || (head_sa_port != slice_id) || !head_sa_age);

  // A result waits while the learn register is full, whether or not it learns
  // itself. This keeps the learn decision out of the load path.
  logic load;

  assign load = head_complete && (!res_valid || res_ready) && !learn_valid;
  assign head_pop = load;

  // sequence number, results leave in acceptance order
  logic [7:0] sequence_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= '0;
    end else if (load) begin
      sequence_count <= sequence_count + 8'd1;
    end
  end

  // result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (load) begin
      res_valid <= 1'b1;
      res_data[RES_DEST_LSB +: 4] <= dest_map;
      res_data[RES_UNTAG_LSB +: 4] <= untag;
      res_data[RES_FLOOD] <= flood;
      res_data[RES_DROP] <= drop || hairpin;
      res_data[RES_DA_HIT] <= da_hit;
      res_data[RES_SA_HIT] <= head_sa_hit;
      res_data[RES_SRC_LSB +: 2] <= slice_id;
      res_data[RES_INST_LSB +: 4] <= instance_id;
      res_data[RES_VID_LSB +: 12] <= vid;
      res_data[RES_PCP_LSB +: 3] <= pcp;
      res_data[RES_BUF_LSB +: 12] <= buffer;
      res_data[RES_LEN_LSB +: 5] <= length;
      res_data[RES_SEQ_LSB +: 8] <= sequence_count;
      res_data[RES_DA_PORT_LSB +: 2] <= da_hit ? head_da_port : 2'd0;
      res_data[RES_DA_STATIC] <= da_hit && head_da_static;
      res_data[RES_SA_MOVED] <= sa_moved;
      res_data[RES_LEARN] <= learn;
      res_data[RES_SA_STATIC] <= sa_static;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // learn register, issued by the request port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_valid <= 1'b0;
      learn_bank <= '0;
      learn_bucket <= '0;
      learn_mac <= '0;
      learn_vid <= '0;
      learn_epoch <= '0;
    end else if (load && learn) begin
      learn_valid <= 1'b1;
      learn_bank <= head_sa_bank;
      learn_bucket <= head_sa_bucket;
      learn_mac <= sa_mac;
      learn_vid <= vid;
      learn_epoch <= head_epoch;
    end else if (learn_taken) begin
      learn_valid <= 1'b0;
    end
  end

endmodule
