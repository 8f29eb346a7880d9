module fe_ctl_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] ring_mask,
  input  logic        block_set,
  input  logic        block_clear,
  input  logic        loss_clear,
  input  logic [3:0]  write_ports,
  input  logic [3:0]  write_instance,
  input  logic        loss_valid,
  input  logic [1:0]  loss_port,
  output logic [63:0] blocked,
  output logic [3:0]  loss,
  output logic        oam_raps_valid,
  output logic [3:0]  oam_raps_inst,
  output logic [1:0]  oam_raps_port,
  input  logic        oam_raps_ready
);

  logic [63:0] loss_block;
  logic [63:0] raps_pending;
  logic [63:0] raps_next;
  logic        raps_found;
  logic [5:0]  raps_index;

  // instances whose ring mask has the failed port
  always_comb begin
    loss_block = 64'd0;
    for (int i = 0; i < 16; i++) begin
      loss_block[4*i + int'(loss_port)] = loss_valid && ring_mask[4*i + int'(loss_port)];
    end
  end

  // blocked ports
  // a software clear leaves a port blocked while its loss flag is set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 64'd0;
      loss <= 4'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (block_set && write_instance == 4'(i)) begin
          blocked[4*i +: 4] <= blocked[4*i +: 4] | write_ports | loss_block[4*i +: 4];
        end else if (block_clear && write_instance == 4'(i)) begin
          blocked[4*i +: 4] <= (blocked[4*i +: 4] & ~(write_ports & ~loss)) | loss_block[4*i +: 4];
        end else begin
          blocked[4*i +: 4] <= blocked[4*i +: 4] | loss_block[4*i +: 4];
        end
      end
      loss <= (loss & ~(loss_clear ? write_ports : 4'd0)) | (loss_valid ? 4'(1 << loss_port) : 4'd0);
    end
  end

  // r-aps(sf) requests, one per instance and failed port, lowest instance first
  always_comb begin
    raps_found = 1'b0;
    raps_index = 6'd0;
    for (int j = 63; j >= 0; j--) begin
      if (raps_pending[j]) begin
        raps_found = 1'b1;
        raps_index = 6'(j);
      end
    end
  end

  always_comb begin
    raps_next = raps_pending | loss_block;
    if (!oam_raps_valid && raps_found) begin
      raps_next[raps_index] = loss_block[raps_index];
    end
  end

  // the output register reloads one cycle after a transfer, to keep ready off the encoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raps_pending <= 64'd0;
      oam_raps_valid <= 1'b0;
      oam_raps_inst <= 4'd0;
      oam_raps_port <= 2'd0;
    end else begin
      raps_pending <= raps_next;
      if (oam_raps_valid) begin
        if (oam_raps_ready) begin
          oam_raps_valid <= 1'b0;
        end
      end else if (raps_found) begin
        oam_raps_valid <= 1'b1;
        oam_raps_inst <= raps_index[5:2];
        oam_raps_port <= raps_index[1:0];
      end
    end
  end

endmodule
