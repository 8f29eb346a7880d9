module fe_ctl_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic [7:0]   request_address,
  input  logic         request_write,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic         core_busy,
  output logic [31:0]  response_rdata,
  output logic         response_error,
  output logic         fwd_enable,
  output logic         clears_done,
  output logic [15:0]  tick_period,
  output logic [63:0]  ring_mask,
  output logic         block_set,
  output logic         block_clear,
  output logic         loss_clear,
  output logic         flush_write,
  output logic [3:0]   write_ports,
  output logic [3:0]   write_instance,
  input  logic [63:0]  blocked,
  input  logic [3:0]   loss,
  input  logic [63:0]  mep_lost,
  input  logic [767:0] counts,
  input  logic [1:0]   epoch,
  input  logic         flush_pending,
  input  logic [3:0]   slice_clear_done,
  input  logic         vlan_clear_done,
  input  logic         mep_clear_done,
  input  logic [3:0]   slice_flush_busy,
  input  logic [3:0]   slice_age_busy,
  input  logic         mbist_done,
  output logic         ctl_age_start,
  output logic [3:0]   ctl_mgmt_valid,
  output logic         ctl_mgmt_write,
  output logic [7:0]   ctl_mgmt_bucket,
  output logic [1:0]   ctl_mgmt_way,
  output logic [63:0]  ctl_mgmt_wdata,
  input  logic [3:0]   slice_mgmt_done,
  input  logic [255:0] slice_mgmt_rdata,
  output logic         vlan_mgmt_valid,
  output logic         vlan_mgmt_write,
  output logic [11:0]  vlan_mgmt_vid,
  output logic [15:0]  vlan_mgmt_wdata,
  input  logic         vlan_mgmt_done,
  input  logic [15:0]  vlan_mgmt_rdata,
  output logic         mep_mgmt_valid,
  output logic         mep_mgmt_write,
  output logic [5:0]   mep_mgmt_address,
  output logic [63:0]  mep_mgmt_wdata,
  input  logic         mep_mgmt_done,
  input  logic [63:0]  mep_mgmt_rdata
);

  localparam logic [7:0] WORD_CTRL = 8'h01;
  localparam logic [7:0] WORD_STATUS = 8'h02;
  localparam logic [7:0] WORD_AGE_PERIOD = 8'h05;
  localparam logic [7:0] WORD_FLUSH = 8'h06;
  localparam logic [7:0] WORD_TICK = 8'h07;
  localparam logic [7:0] WORD_BLOCK_SET = 8'h08;
  localparam logic [7:0] WORD_BLOCK_CLR = 8'h09;
  localparam logic [7:0] WORD_BLOCKED_LO = 8'h0A;
  localparam logic [7:0] WORD_BLOCKED_HI = 8'h0B;
  localparam logic [7:0] WORD_LOSS = 8'h0C;
  localparam logic [7:0] WORD_LOSS_CLR = 8'h0D;
  localparam logic [7:0] WORD_RINGMASK_LO = 8'h0E;
  localparam logic [7:0] WORD_RINGMASK_HI = 8'h0F;
  localparam logic [7:0] WORD_MEP_LOST_LO = 8'h10;
  localparam logic [7:0] WORD_MEP_LOST_HI = 8'h11;
  localparam logic [7:0] WORD_FDB_ADDR = 8'h14;
  localparam logic [7:0] WORD_FDB_DATA_LO = 8'h15;
  localparam logic [7:0] WORD_FDB_DATA_HI = 8'h16;
  localparam logic [7:0] WORD_FDB_CMD = 8'h17;
  localparam logic [7:0] WORD_VLAN_ADDR = 8'h18;
  localparam logic [7:0] WORD_VLAN_DATA = 8'h19;
  localparam logic [7:0] WORD_VLAN_CMD = 8'h1A;
  localparam logic [7:0] WORD_MEP_ADDR = 8'h1C;
  localparam logic [7:0] WORD_MEP_DATA_LO = 8'h1D;
  localparam logic [7:0] WORD_MEP_DATA_HI = 8'h1E;
  localparam logic [7:0] WORD_MEP_CMD = 8'h1F;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_EXECUTE = 3'd1;
  localparam logic [2:0] STATE_TABLE_WAIT_CLEAR = 3'd2;
  localparam logic [2:0] STATE_TABLE_WAIT_DONE = 3'd3;
  localparam logic [2:0] STATE_ACKNOWLEDGE = 3'd4;

  localparam logic [1:0] TABLE_FDB = 2'd0;
  localparam logic [1:0] TABLE_VLAN = 2'd1;
  localparam logic [1:0] TABLE_MEP = 2'd2;

  logic        request_seen;
  logic [2:0]  state;
  logic [7:0]  word;
  logic        write;
  logic [31:0] wdata;
  logic        write_strobe;
  logic        command;
  logic [1:0]  table_select;
  logic        table_write;

  logic [1:0]  control;
  logic [23:0] age_period;
  logic [15:0] tick;
  logic [11:0] fdb_address;
  logic [63:0] fdb_data;
  logic [11:0] vlan_address;
  logic [15:0] vlan_data;
  logic [5:0]  mep_address;
  logic [63:0] mep_data;

  logic [3:0]  slice_clear_done_q;
  logic        vlan_clear_done_q;
  logic [3:0]  slice_flush_busy_q;
  logic [3:0]  slice_age_busy_q;
  logic        mbist_done_q;
  logic [3:0]  slice_mgmt_done_q;
  logic [63:0] fdb_rdata;
  logic [31:0] read_value;
  logic [191:0] port_counts;

  logic [7:0]  age_prescale;
  logic [23:0] age_units;

  // request from pclk, payload stable while it is high
  fe_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_seen)
  );

  // status inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_clear_done_q <= 4'd0;
      vlan_clear_done_q <= 1'b0;
      slice_flush_busy_q <= 4'd0;
      slice_age_busy_q <= 4'd0;
      mbist_done_q <= 1'b0;
      slice_mgmt_done_q <= 4'd0;
      clears_done <= 1'b0;
      fwd_enable <= 1'b0;
    end else begin
      slice_clear_done_q <= slice_clear_done;
      vlan_clear_done_q <= vlan_clear_done;
      slice_flush_busy_q <= slice_flush_busy;
      slice_age_busy_q <= slice_age_busy;
      mbist_done_q <= mbist_done;
      slice_mgmt_done_q <= slice_mgmt_done;
      clears_done <= (&slice_clear_done_q) && vlan_clear_done_q && mep_clear_done;
      fwd_enable <= control[0] && clears_done;
    end
  end

  // access sequencer
  assign write_strobe = state == STATE_EXECUTE && write;
  assign command = (word == WORD_FDB_CMD || word == WORD_VLAN_CMD || word == WORD_MEP_CMD) && (wdata[1:0] == 2'd1 || wdata[1:0] == 2'd2) && wdata[31:2] == 30'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      core_busy <= 1'b0;
      acknowledge <= 1'b0;
      table_select <= TABLE_FDB;
      table_write <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_seen) begin
            core_busy <= 1'b1;
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (write && command) begin
            table_write <= wdata[1];
            if (word == WORD_FDB_CMD) begin
              table_select <= TABLE_FDB;
            end else if (word == WORD_VLAN_CMD) begin
              table_select <= TABLE_VLAN;
            end else begin
              table_select <= TABLE_MEP;
            end
            state <= STATE_TABLE_WAIT_CLEAR;
          end else begin
            acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_TABLE_WAIT_CLEAR: begin
          if (clears_done) begin
            state <= STATE_TABLE_WAIT_DONE;
          end
        end
        STATE_TABLE_WAIT_DONE: begin
          if ((table_select == TABLE_FDB && slice_mgmt_done_q[fdb_address[11:10]]) || (table_select == TABLE_VLAN && vlan_mgmt_done) || (table_select == TABLE_MEP && mep_mgmt_done)) begin
            acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_busy <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // captured request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 8'd0;
      write <= 1'b0;
      wdata <= 32'd0;
    end else if (state == STATE_IDLE && request_seen) begin
      word <= request_address;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  // read data and refusal
  // Not cleared by rst_n. A core reset can cut an access after the acknowledge has risen and before
  // pclk has seen the core reset, and pclk then still takes the answer, which must be the one given.
  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      response_rdata <= write ? 32'd0 : read_value;
      response_error <= write && word == WORD_BLOCK_CLR && |(wdata[3:0] & loss);
    end
  end

  // table commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_mgmt_valid <= 4'd0;
      vlan_mgmt_valid <= 1'b0;
      mep_mgmt_valid <= 1'b0;
    end else begin
      ctl_mgmt_valid <= 4'd0;
      vlan_mgmt_valid <= 1'b0;
      if (state == STATE_TABLE_WAIT_CLEAR && clears_done) begin
        if (table_select == TABLE_FDB) begin
          ctl_mgmt_valid[fdb_address[11:10]] <= 1'b1;
        end
        if (table_select == TABLE_VLAN) begin
          vlan_mgmt_valid <= 1'b1;
        end
        if (table_select == TABLE_MEP) begin
          mep_mgmt_valid <= 1'b1;
        end
      end
      if (mep_mgmt_done) begin
        mep_mgmt_valid <= 1'b0;
      end
    end
  end

  assign ctl_mgmt_write = table_write;
  assign ctl_mgmt_bucket = fdb_address[9:2];
  assign ctl_mgmt_way = fdb_address[1:0];
  assign ctl_mgmt_wdata = fdb_data;
  assign vlan_mgmt_write = table_write;
  assign vlan_mgmt_vid = vlan_address;
  assign vlan_mgmt_wdata = vlan_data;
  assign mep_mgmt_write = table_write;
  assign mep_mgmt_address = mep_address;
  // a software write clears the state fields
  assign mep_mgmt_wdata = {mep_data[63:40], 21'd0, mep_data[18:0]};

  // rdata is held by the bank after its done pulse
  assign fdb_rdata = slice_mgmt_rdata[64*fdb_address[11:10] +: 64];

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 2'd0;
      age_period <= 24'd0;
      tick <= 16'd1024;
      ring_mask <= 64'd0;
      fdb_address <= 12'd0;
      fdb_data <= 64'd0;
      vlan_address <= 12'd0;
      vlan_data <= 16'd0;
      mep_address <= 6'd0;
      mep_data <= 64'd0;
    end else begin
      if (write_strobe) begin
        case (word)
          WORD_CTRL: control <= wdata[1:0];
          WORD_AGE_PERIOD: age_period <= wdata[23:0];
          WORD_TICK: tick <= wdata[15:0];
          WORD_RINGMASK_LO: ring_mask[31:0] <= wdata;
          WORD_RINGMASK_HI: ring_mask[63:32] <= wdata;
          WORD_FDB_ADDR: fdb_address <= wdata[11:0];
          WORD_FDB_DATA_LO: fdb_data[31:0] <= wdata;
          WORD_FDB_DATA_HI: fdb_data[63:32] <= wdata;
          WORD_VLAN_ADDR: vlan_address <= wdata[11:0];
          WORD_VLAN_DATA: vlan_data <= wdata[15:0];
          WORD_MEP_ADDR: mep_address <= wdata[5:0];
          WORD_MEP_DATA_LO: mep_data[31:0] <= wdata;
          WORD_MEP_DATA_HI: mep_data[63:32] <= wdata;
          default: ;
        endcase
      end
      if (state == STATE_TABLE_WAIT_DONE && !table_write) begin
        if (table_select == TABLE_FDB && slice_mgmt_done_q[fdb_address[11:10]]) begin
          fdb_data <= fdb_rdata;
        end
        if (table_select == TABLE_VLAN && vlan_mgmt_done) begin
          vlan_data <= vlan_mgmt_rdata;
        end
        if (table_select == TABLE_MEP && mep_mgmt_done) begin
          mep_data <= mep_mgmt_rdata;
        end
      end
    end
  end

  assign tick_period = tick;

  // strobes to ring state and flush
  assign block_set = write_strobe && word == WORD_BLOCK_SET;
  assign block_clear = write_strobe && word == WORD_BLOCK_CLR;
  assign loss_clear = write_strobe && word == WORD_LOSS_CLR;
  assign flush_write = write_strobe && word == WORD_FLUSH;
  assign write_ports = wdata[3:0];
  assign write_instance = wdata[11:8];

  // read mux
  assign port_counts = counts[192*word[4:3] +: 192];

  always_comb begin
    read_value = 32'd0;
    if (word[7:5] == 3'b010) begin
      case (word[2:0])
        3'd0: read_value = port_counts[31:0];
        3'd1: read_value = port_counts[63:32];
        3'd2: read_value = port_counts[95:64];
        3'd3: read_value = port_counts[127:96];
        3'd4: read_value = port_counts[159:128];
        3'd5: read_value = port_counts[191:160];
        default: read_value = 32'd0;
      endcase
    end else begin
      case (word)
        WORD_CTRL: read_value = {30'd0, control};
        WORD_STATUS: read_value = {25'd0, mbist_done_q, epoch, |slice_age_busy_q, (|slice_flush_busy_q) || flush_pending, !clears_done, 1'b0};
        WORD_AGE_PERIOD: read_value = {8'd0, age_period};
        WORD_TICK: read_value = {16'd0, tick};
        WORD_BLOCKED_LO: read_value = blocked[31:0];
        WORD_BLOCKED_HI: read_value = blocked[63:32];
        WORD_LOSS: read_value = {28'd0, loss};
        WORD_RINGMASK_LO: read_value = ring_mask[31:0];
        WORD_RINGMASK_HI: read_value = ring_mask[63:32];
        WORD_MEP_LOST_LO: read_value = mep_lost[31:0];
        WORD_MEP_LOST_HI: read_value = mep_lost[63:32];
        WORD_FDB_ADDR: read_value = {20'd0, fdb_address};
        WORD_FDB_DATA_LO: read_value = fdb_data[31:0];
        WORD_FDB_DATA_HI: read_value = fdb_data[63:32];
        WORD_VLAN_ADDR: read_value = {20'd0, vlan_address};
        WORD_VLAN_DATA: read_value = {16'd0, vlan_data};
        WORD_MEP_ADDR: read_value = {26'd0, mep_address};
        WORD_MEP_DATA_LO: read_value = mep_data[31:0];
        WORD_MEP_DATA_HI: read_value = mep_data[63:32];
        default: read_value = 32'd0;
      endcase
    end
  end

  // aging timer, in units of 256 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_prescale <= 8'd0;
      age_units <= 24'd0;
      ctl_age_start <= 1'b0;
    end else begin
      ctl_age_start <= 1'b0;
      if (!control[1] || age_period == 24'd0 || !clears_done) begin
        age_prescale <= 8'd0;
        age_units <= 24'd0;
      end else begin
        age_prescale <= age_prescale + 8'd1;
        if (age_prescale == 8'hFF) begin
          if (age_units + 24'd1 >= age_period) begin
            age_units <= 24'd0;
            ctl_age_start <= 1'b1;
          end else begin
            age_units <= age_units + 24'd1;
          end
        end
      end
    end
  end

endmodule
