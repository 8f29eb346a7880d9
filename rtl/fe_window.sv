module fe_window
  import fe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       allocate,
  output logic                       room,

  input  logic                       issue_valid,
  input  logic [TAG_W-1:0]           issue_tag,
  input  logic [79:0]                issue_descriptor,
  input  logic                       issue_da_group,
  input  logic [1:0]                 issue_sa_bank,
  input  logic [7:0]                 issue_sa_bucket,

  input  logic [3:0]                 xrsp_valid,
  input  logic [3:0]                 xrsp_kind,
  input  logic [4*TAG_W-1:0]         xrsp_tag,
  input  logic [3:0]                 xrsp_hit,
  input  logic [7:0]                 xrsp_port,
  input  logic [3:0]                 xrsp_static,
  input  logic [3:0]                 xrsp_age,

  input  logic [3:0]                 vrsp_valid,
  input  logic [4*TAG_W-1:0]         vrsp_tag,
  input  logic [4*VLAN_RECORD_W-1:0] vrsp_record,
  input  logic [15:0]                vrsp_blocked,
  input  logic [7:0]                 vrsp_epoch,

  output logic                       head_complete,
  output logic [79:0]                head_descriptor,
  output logic                       head_da_group,
  output logic [1:0]                 head_sa_bank,
  output logic [7:0]                 head_sa_bucket,
  output logic                       head_da_hit,
  output logic [1:0]                 head_da_port,
  output logic                       head_da_static,
  output logic                       head_sa_hit,
  output logic [1:0]                 head_sa_port,
  output logic                       head_sa_static,
  output logic                       head_sa_age,
  output logic [VLAN_RECORD_W-1:0]   head_record,
  output logic [3:0]                 head_blocked,
  output logic [1:0]                 head_epoch,
  input  logic                       head_pop,

  output logic [3:0]                 learn_epochs
);

  localparam int DESC_W = 91;
  localparam int DA_W = 4;
  localparam int ANSWER_W = 5;
  localparam int VLAN_W = VLAN_RECORD_W + 6;

  // entry storage
  logic [DESC_W-1:0]   desc_word [REORDER_DEPTH];
  logic [DA_W-1:0]     da_word [REORDER_DEPTH];
  logic [ANSWER_W-1:0] sa_word [REORDER_DEPTH];
  logic [VLAN_W-1:0]   vlan_word [REORDER_DEPTH];

  logic [REORDER_DEPTH-1:0] desc_done;
  logic [REORDER_DEPTH-1:0] da_done;
  logic [REORDER_DEPTH-1:0] sa_done;
  logic [REORDER_DEPTH-1:0] vlan_done;

  // occupancy, counted from acceptance
  logic [TAG_W:0]   count;
  logic [TAG_W:0]   count_next;
  logic [TAG_W-1:0] head_pointer;

  always_comb begin
    count_next = count;
    if (allocate && !head_pop) begin
      count_next = count + 1'b1;
    end else if (head_pop && !allocate) begin
      count_next = count - 1'b1;
    end
  end

  // entries freed in this cycle count only from the next one. This keeps
  // res_ready and the answer lanes out of the desc_ready path.
  assign room = (count + (TAG_W + 1)'(allocate)) < (TAG_W + 1)'(REORDER_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head_pointer <= '0;
    end else begin
      count <= count_next;
      if (head_pop) begin
        if (head_pointer == TAG_W'(REORDER_DEPTH - 1)) begin
          head_pointer <= '0;
        end else begin
          head_pointer <= head_pointer + 1'b1;
        end
      end
    end
  end

  // the descriptor is written one cycle after it leaves the hash, so that the
  // hash and the entry enables are not in one path across the slice.
  logic              write_valid;
  logic [TAG_W-1:0]  write_tag;
  logic [DESC_W-1:0] write_word;
  logic              write_clk;

  fe_clock_gate u_write_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tag <= '0;
      write_word <= '0;
    end else begin
      write_tag <= issue_tag;
      write_word <= {issue_da_group, issue_sa_bank, issue_sa_bucket, issue_descriptor};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= issue_valid;
    end
  end

  // answer lanes
  logic [ANSWER_W-1:0]      xrsp_answer [4];
  logic [VLAN_W-1:0]        vrsp_answer [4];
  logic [TAG_W-1:0]         xrsp_lane_tag [4];
  logic [TAG_W-1:0]         vrsp_lane_tag [4];

  for (genvar b = 0; b < 4; b++) begin : g_lane
    assign xrsp_answer[b] = {xrsp_hit[b], xrsp_port[2*b +: 2], xrsp_static[b], xrsp_age[b]};
    assign vrsp_answer[b] = {vrsp_epoch[2*b +: 2], vrsp_blocked[4*b +: 4],
                             vrsp_record[VLAN_RECORD_W*b +: VLAN_RECORD_W]};
    assign xrsp_lane_tag[b] = xrsp_tag[TAG_W*b +: TAG_W];
    assign vrsp_lane_tag[b] = vrsp_tag[TAG_W*b +: TAG_W];
  end

  logic [REORDER_DEPTH-1:0] desc_write;
  logic [REORDER_DEPTH-1:0] da_write;
  logic [REORDER_DEPTH-1:0] sa_write;
  logic [REORDER_DEPTH-1:0] vlan_write;
  logic [REORDER_DEPTH-1:0] head_select;
  logic [3:0]               entry_epochs [REORDER_DEPTH];

  for (genvar i = 0; i < REORDER_DEPTH; i++) begin : g_entry
    logic [DA_W-1:0]     da_data;
    logic [ANSWER_W-1:0] sa_data;
    logic [VLAN_W-1:0]   vlan_data;
    logic                desc_clk;
    logic                da_clk;
    logic                sa_clk;
    logic                vlan_clk;
    logic [DESC_W-1:0]   desc_stored;
    logic [DA_W-1:0]     da_stored;
    logic [ANSWER_W-1:0] sa_stored;
    logic [VLAN_W-1:0]   vlan_stored;

    // at most one lane carries an answer of each kind for a tag
    always_comb begin
      da_write[i] = 1'b0;
      sa_write[i] = 1'b0;
      vlan_write[i] = 1'b0;
      da_data = '0;
      sa_data = '0;
      vlan_data = '0;
      for (int b = 0; b < 4; b++) begin
        if (xrsp_valid[b] && (xrsp_lane_tag[b] == TAG_W'(i))) begin
          if (xrsp_kind[b]) begin
            sa_write[i] = 1'b1;
            sa_data = sa_data | xrsp_answer[b];
          end else begin
            da_write[i] = 1'b1;
            da_data = da_data | xrsp_answer[b][ANSWER_W-1:1];
          end
        end
        if (vrsp_valid[b] && (vrsp_lane_tag[b] == TAG_W'(i))) begin
          vlan_write[i] = 1'b1;
          vlan_data = vlan_data | vrsp_answer[b];
        end
      end
    end

    assign desc_write[i] = write_valid && (write_tag == TAG_W'(i));
    assign head_select[i] = head_pop && (head_pointer == TAG_W'(i));

    // gated entry fields
    fe_clock_gate u_desc_gate (
      .clk(clk),
      .enable(desc_write[i]),
      .test_enable(scan_en),
      .gated_clk(desc_clk)
    );

    fe_clock_gate u_da_gate (
      .clk(clk),
      .enable(da_write[i]),
      .test_enable(scan_en),
      .gated_clk(da_clk)
    );

    fe_clock_gate u_sa_gate (
      .clk(clk),
      .enable(sa_write[i]),
      .test_enable(scan_en),
      .gated_clk(sa_clk)
    );

    fe_clock_gate u_vlan_gate (
      .clk(clk),
      .enable(vlan_write[i]),
      .test_enable(scan_en),
      .gated_clk(vlan_clk)
    );

    always_ff @(posedge desc_clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_stored <= '0;
      end else begin
        desc_stored <= write_word;
      end
    end

    always_ff @(posedge da_clk or negedge rst_n) begin
      if (!rst_n) begin
        da_stored <= '0;
      end else begin
        da_stored <= da_data;
      end
    end

    always_ff @(posedge sa_clk or negedge rst_n) begin
      if (!rst_n) begin
        sa_stored <= '0;
      end else begin
        sa_stored <= sa_data;
      end
    end

    always_ff @(posedge vlan_clk or negedge rst_n) begin
      if (!rst_n) begin
        vlan_stored <= '0;
      end else begin
        vlan_stored <= vlan_data;
      end
    end

    assign desc_word[i] = desc_stored;
    assign da_word[i] = da_stored;
    assign sa_word[i] = sa_stored;
    assign vlan_word[i] = vlan_stored;

    // completion flags, cleared when the result leaves
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_done[i] <= 1'b0;
        da_done[i] <= 1'b0;
        sa_done[i] <= 1'b0;
        vlan_done[i] <= 1'b0;
      end else if (head_select[i]) begin
        desc_done[i] <= 1'b0;
        da_done[i] <= 1'b0;
        sa_done[i] <= 1'b0;
        vlan_done[i] <= 1'b0;
      end else begin
        desc_done[i] <= desc_done[i] || desc_write[i];
        da_done[i] <= da_done[i] || da_write[i] || (desc_write[i] && write_word[DESC_W-1]);
        sa_done[i] <= sa_done[i] || sa_write[i];
        vlan_done[i] <= vlan_done[i] || vlan_write[i];
      end
    end

    // epoch of a learn that this entry may still issue
    always_comb begin
      entry_epochs[i] = '0;
      if (vlan_done[i] && vlan_word[i][VREC_LEARN]) begin
        entry_epochs[i][vlan_word[i][VLAN_RECORD_W + 4 +: 2]] = 1'b1;
      end
    end
  end

  always_comb begin
    learn_epochs = '0;
    for (int i = 0; i < REORDER_DEPTH; i++) begin
      learn_epochs = learn_epochs | entry_epochs[i];
    end
  end

  // head entry
  logic [DESC_W-1:0]   head_desc_word;
  logic [DA_W-1:0]     head_da_word;
  logic [ANSWER_W-1:0] head_sa_word;
  logic [VLAN_W-1:0]   head_vlan_word;

  // the sa lookup leaves one cycle after the da lookup, so its answer is
  // taken straight from the lanes when it is for the head. This keeps the
  // result in the cycle after the da answer is written.
  logic                da_bypass;
  logic                sa_bypass;
  logic [DA_W-1:0]     da_bypass_word;
  logic [ANSWER_W-1:0] sa_bypass_word;

  always_comb begin
    da_bypass = 1'b0;
    sa_bypass = 1'b0;
    da_bypass_word = '0;
    sa_bypass_word = '0;
    for (int b = 0; b < 4; b++) begin
      if (xrsp_valid[b] && (xrsp_lane_tag[b] == head_pointer)) begin
        if (xrsp_kind[b]) begin
          sa_bypass = 1'b1;
          sa_bypass_word = sa_bypass_word | xrsp_answer[b];
        end else begin
          da_bypass = 1'b1;
          da_bypass_word = da_bypass_word | xrsp_answer[b][ANSWER_W-1:1];
        end
      end
    end
  end

  assign head_complete = desc_done[head_pointer] && vlan_done[head_pointer]
                         && (da_done[head_pointer] || da_bypass)
                         && (sa_done[head_pointer] || sa_bypass);
  assign head_desc_word = desc_word[head_pointer];
  assign head_da_word = da_bypass ? da_bypass_word : da_word[head_pointer];
  assign head_sa_word = sa_bypass ? sa_bypass_word : sa_word[head_pointer];
  assign head_vlan_word = vlan_word[head_pointer];

  assign head_descriptor = head_desc_word[79:0];
  assign head_sa_bucket = head_desc_word[87:80];
  assign head_sa_bank = head_desc_word[89:88];
  assign head_da_group = head_desc_word[90];
  assign head_da_hit = head_da_word[3];
  assign head_da_port = head_da_word[2:1];
  assign head_da_static = head_da_word[0];
  assign head_sa_hit = head_sa_word[4];
  assign head_sa_port = head_sa_word[3:2];
  assign head_sa_static = head_sa_word[1];
  assign head_sa_age = head_sa_word[0];
  assign head_record = head_vlan_word[VLAN_RECORD_W-1:0];
  assign head_blocked = head_vlan_word[VLAN_RECORD_W +: 4];
  assign head_epoch = head_vlan_word[VLAN_RECORD_W + 4 +: 2];

endmodule
