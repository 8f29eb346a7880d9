module fe_vlan_stage
  import fe_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic [SLICES-1:0]                          vreq_valid,
  input  logic [SLICES-1:0][11:0]                    vreq_vid,
  input  logic [SLICES-1:0][TAG_W-1:0]               vreq_tag,
  output logic [SLICES-1:0][3:0]                     vreq_credit,

  output logic [SLICES-1:0][3:0]                     vrsp_valid,
  output logic [3:0][TAG_W-1:0]                      vrsp_tag,
  output logic [3:0][VLAN_RECORD_W-1:0]              vrsp_record,
  output logic [3:0][3:0]                            vrsp_blocked,
  output logic [3:0][1:0]                            vrsp_epoch,

  input  logic [1:0]                                 epoch,
  input  logic [INSTANCES*4-1:0]                     blocked,

  input  logic                                       vlan_mgmt_valid,
  input  logic                                       vlan_mgmt_write,
  input  logic [11:0]                                vlan_mgmt_vid,
  input  logic [15:0]                                vlan_mgmt_wdata,
  output logic                                       vlan_mgmt_done,
  output logic [15:0]                                vlan_mgmt_rdata,
  output logic                                       vlan_clear_done,
  output logic [3:0]                                 vlan_learn_epochs,

  input  logic [3:0]                                 bist_enable,
  input  logic [3:0]                                 bist_mem_enable,
  input  logic [3:0]                                 bist_write_enable,
  input  logic [3:0]                                 bist_read_enable,
  input  logic [3:0][7:0]                            bist_address,
  input  logic [3:0][63:0]                           bist_write_data,
  output logic [3:0][63:0]                           read_capture
);

  localparam int MEMORIES = 4;
  localparam int ENTRY_W = 8 + 2 + TAG_W;

  // table clear after reset
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      vlan_clear_done <= 1'b0;
    end else if (!vlan_clear_done) begin
      clear_address <= clear_address + 1'b1;
      vlan_clear_done <= clear_address == 8'hFF;
    end
  end

  // management request, held until an idle cycle of its memory
  logic                mgmt_pending;
  logic [3:0]          mgmt_wait;
  logic                mgmt_first;
  logic                mgmt_write;
  logic [11:0]         mgmt_vid;
  logic [15:0]         mgmt_wdata;
  logic [MEMORIES-1:0] mgmt_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mgmt_pending <= 1'b0;
      mgmt_write <= 1'b0;
      mgmt_vid <= '0;
      mgmt_wdata <= '0;
    end else if (vlan_mgmt_valid) begin
      mgmt_pending <= 1'b1;
      mgmt_write <= vlan_mgmt_write;
      mgmt_vid <= vlan_mgmt_vid;
      mgmt_wdata <= vlan_mgmt_wdata;
    end else if (mgmt_issue != '0) begin
      mgmt_pending <= 1'b0;
    end
  end

  // after 16 cycles of waiting the access goes ahead of the lookups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mgmt_wait <= '0;
      mgmt_first <= 1'b0;
    end else if (vlan_mgmt_valid || mgmt_issue != '0) begin
      mgmt_wait <= '0;
      mgmt_first <= 1'b0;
    end else if (mgmt_pending) begin
      mgmt_wait <= mgmt_wait + 1'b1;
      if (mgmt_wait == 4'd15) begin
        mgmt_first <= 1'b1;
      end
    end
  end

  // per memory
  logic [MEMORIES-1:0][SLICES-1:0] queue_pop;
  logic [MEMORIES-1:0]             answer_mgmt;
  logic [MEMORIES-1:0][15:0]       answer_lane;

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    logic [SLICES-1:0]              head_valid;
    logic [SLICES-1:0][ENTRY_W-1:0] head_data;
    logic [SLICES-1:0]              request;
    logic [SLICES-1:0]              grant;
    logic [1:0]                     grant_index;
    logic [ENTRY_W-1:0]             selected;
    logic                           lookup;

    for (genvar source = 0; source < SLICES; source++) begin : g_source
      logic arriving;

      assign arriving = vreq_valid[source] && vreq_vid[source][3:2] == 2'(memory);

      fe_xbar_queue #(
        .WIDTH(ENTRY_W),
        .DEPTH(VLAN_QUEUE_DEPTH)
      ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(arriving),
        .push_data({vreq_vid[source][11:4], vreq_vid[source][1:0], vreq_tag[source]}),
        .pop(queue_pop[memory][source]),
        .head_valid(head_valid[source]),
        .head_data(head_data[source]),
        .entry_valid(),
        .entry_data()
      );
    end

    // lookups wait for the end of the clear and for a management access that
    // has waited long enough. A held head is not popped and keeps its credit.
    assign request = vlan_clear_done && !(mgmt_first && mgmt_vid[3:2] == 2'(memory)) ? head_valid : '0;

    fe_xbar_arbiter #(
      .REQUESTERS(SLICES)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .grant(grant),
      .grant_index(grant_index)
    );

    assign queue_pop[memory] = grant;
    assign lookup = request != '0;
    assign mgmt_issue[memory] = mgmt_pending && vlan_clear_done && !lookup && mgmt_vid[3:2] == 2'(memory);

    always_comb begin
      selected = '0;
      for (int source = 0; source < SLICES; source++) begin
        selected = selected | ({ENTRY_W{grant[source]}} & head_data[source]);
      end
    end

    // macro inputs, all from flops
    logic        mem_enable;
    logic        write_enable;
    logic        read_enable;
    logic [7:0]  address;
    logic [15:0] write_data;
    logic [3:0]  write_lanes;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_enable <= 1'b0;
        write_enable <= 1'b0;
        read_enable <= 1'b0;
        address <= '0;
      end else if (!vlan_clear_done) begin
        mem_enable <= 1'b1;
        write_enable <= 1'b1;
        read_enable <= 1'b0;
        address <= clear_address;
      end else if (lookup) begin
        mem_enable <= 1'b1;
        write_enable <= 1'b0;
        read_enable <= 1'b1;
        address <= selected[ENTRY_W-1 -: 8];
      end else if (mgmt_issue[memory]) begin
        mem_enable <= 1'b1;
        write_enable <= mgmt_write;
        read_enable <= !mgmt_write;
        address <= mgmt_vid[11:4];
      end else begin
        mem_enable <= 1'b0;
        write_enable <= 1'b0;
        read_enable <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_data <= '0;
        write_lanes <= '0;
      end else if (!vlan_clear_done) begin
        write_data <= '0;
        write_lanes <= 4'b1111;
      end else if (mgmt_issue[memory] && mgmt_write) begin
        write_data <= mgmt_wdata;
        write_lanes <= 4'b0001 << mgmt_vid[1:0];
      end
    end

    // records interleaved bit by bit
    // Bit i of record k is word bit 4i+k. The four candidates of a record bit are then neighbours on the pin
    // edge, so the lane select and the write data stay beside the pins instead of running along the strip.
    logic [63:0] word_data;
    logic [63:0] word_mask;
    logic [63:0] read_data;

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_word_bit
      assign word_data[4 * bit_index +: 4] = {4{write_data[bit_index]}};
      assign word_mask[4 * bit_index +: 4] = write_lanes;
    end

    fe_sram_256x64 u_sram (
      .clk(clk),
      .mem_enable(mem_enable),
      .write_enable(write_enable),
      .read_enable(read_enable),
      .address(address),
      .write_data(word_data),
      .write_mask(word_mask),
      .read_data(read_data),
      .bist_enable(bist_enable[memory]),
      .bist_mem_enable(bist_mem_enable[memory]),
      .bist_write_enable(bist_write_enable[memory]),
      .bist_read_enable(bist_read_enable[memory]),
      .bist_address(bist_address[memory]),
      .bist_write_data(bist_write_data[memory])
    );

    // read data is late, so it goes straight into the capture flops
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_capture[memory] <= '0;
      end else begin
        read_capture[memory] <= read_data;
      end
    end

    // access details, kept in step with the macro
    logic             issue_valid;
    logic             issue_mgmt;
    logic [1:0]       issue_source;
    logic [TAG_W-1:0] issue_tag;
    logic [1:0]       issue_lane;
    logic             access_valid;
    logic             access_mgmt;
    logic [1:0]       access_source;
    logic [TAG_W-1:0] access_tag;
    logic [1:0]       access_lane;
    logic             data_valid;
    logic             data_mgmt;
    logic [1:0]       data_source;
    logic [TAG_W-1:0] data_tag;
    logic [1:0]       data_lane;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
        issue_mgmt <= 1'b0;
        issue_source <= '0;
        issue_tag <= '0;
        issue_lane <= '0;
        access_valid <= 1'b0;
        access_mgmt <= 1'b0;
        access_source <= '0;
        access_tag <= '0;
        access_lane <= '0;
        data_valid <= 1'b0;
        data_mgmt <= 1'b0;
        data_source <= '0;
        data_tag <= '0;
        data_lane <= '0;
      end else begin
        issue_valid <= lookup || mgmt_issue[memory];
        issue_mgmt <= !lookup;
        issue_source <= grant_index;
        issue_tag <= selected[TAG_W-1:0];
        issue_lane <= lookup ? selected[TAG_W +: 2] : mgmt_vid[1:0];
        access_valid <= issue_valid;
        access_mgmt <= issue_mgmt;
        access_source <= issue_source;
        access_tag <= issue_tag;
        access_lane <= issue_lane;
        data_valid <= access_valid;
        data_mgmt <= access_mgmt;
        data_source <= access_source;
        data_tag <= access_tag;
        data_lane <= access_lane;
      end
    end

    // lane select and answer
    logic [15:0] lane;
    logic [3:0]  instance_number;
    logic        answer_valid;
    logic        answer_clk;

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_lane_bit
      assign lane[bit_index] = read_capture[memory][4 * bit_index + data_lane];
    end

    assign instance_number = lane[VREC_INST_LSB +: 4];
    assign answer_valid = data_valid && !data_mgmt;
    assign answer_mgmt[memory] = data_valid && data_mgmt;
    assign answer_lane[memory] = lane;

    fe_clock_gate u_answer_gate (
      .clk(clk),
      .enable(answer_valid),
      .test_enable(scan_en),
      .gated_clk(answer_clk)
    );

    logic [TAG_W-1:0]         answer_tag;
    logic [VLAN_RECORD_W-1:0] answer_record;
    logic [3:0]               answer_blocked;
    logic [1:0]               answer_epoch;

    always_ff @(posedge answer_clk or negedge rst_n) begin
      if (!rst_n) begin
        answer_tag <= '0;
        answer_record <= '0;
        answer_blocked <= '0;
        answer_epoch <= '0;
      end else begin
        answer_tag <= data_tag;
        answer_record <= lane[VLAN_RECORD_W-1:0];
        answer_blocked <= blocked[4 * instance_number +: 4];
        answer_epoch <= epoch;
      end
    end

    assign vrsp_tag[memory] = answer_tag;
    assign vrsp_record[memory] = answer_record;
    assign vrsp_blocked[memory] = answer_blocked;
    assign vrsp_epoch[memory] = answer_epoch;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_lane
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          vrsp_valid[slice][memory] <= 1'b0;
        end else begin
          vrsp_valid[slice][memory] <= answer_valid && data_source == 2'(slice);
        end
      end
    end
  end

  // epochs of answers on their way to the windows
  // The windows report an answer from the cycle after they write it, so this report covers the cycle before.
  logic [3:0] answer_epochs;

  always_comb begin
    answer_epochs = '0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (vrsp_valid[slice][memory]) begin
          answer_epochs[vrsp_epoch[memory]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan_learn_epochs <= '0;
    end else begin
      vlan_learn_epochs <= answer_epochs;
    end
  end

  // credits back to the sources
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vreq_credit <= '0;
    end else begin
      for (int source = 0; source < SLICES; source++) begin
        for (int memory = 0; memory < MEMORIES; memory++) begin
          vreq_credit[source][memory] <= queue_pop[memory][source];
        end
      end
    end
  end

  // management answer
  logic [15:0] mgmt_lane;

  always_comb begin
    mgmt_lane = '0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      mgmt_lane = mgmt_lane | ({16{answer_mgmt[memory]}} & answer_lane[memory]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan_mgmt_done <= 1'b0;
      vlan_mgmt_rdata <= '0;
    end else begin
      vlan_mgmt_done <= answer_mgmt != '0;
      if (answer_mgmt != '0) begin
        vlan_mgmt_rdata <= mgmt_lane;
      end
    end
  end

endmodule
