module fe_ctl_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        core_rst_n,
  input  logic        core_reset_pulse,
  input  logic        loss_pulse,
  input  logic        restore_pulse,
  output logic        request,
  output logic [7:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        core_busy,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // product code, major release and the metal revision field
  logic [7:0] revision;

  fe_ctl_revision #(
    .VALUE(8'h40)
  ) u_revision (
    .revision(revision)
  );

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;

  logic       core_running;
  logic       acknowledge_seen;
  logic       busy_seen;
  logic [9:0] word;
  logic       local_register;
  logic       core_register;
  logic       access;
  logic       waiting;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_clear;
  logic [31:0] local_rdata;

  // crossings into pclk
  fe_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(core_rst_n),
    .sync_out(core_running)
  );

  // both read as set after a pclk reset, so no request starts before the clk side is seen idle
  fe_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in({core_busy, acknowledge}),
    .sync_out({busy_seen, acknowledge_seen})
  );

  // address decode
  assign word = apb_paddr[11:2];

  always_comb begin
    local_register = 1'b0;
    core_register = 1'b0;
    if (apb_paddr[1:0] == 2'b00) begin
      if (word == WORD_ID || word == WORD_IRQ_STATUS || word == WORD_IRQ_ENABLE) begin
        local_register = 1'b1;
      end else if (word <= 10'h011 || (word >= 10'h014 && word <= 10'h01A) || (word >= 10'h01C && word <= 10'h01F)) begin
        core_register = 1'b1;
      end else if (word[9:5] == 5'b00010 && word[2:0] <= 3'd5) begin
        core_register = 1'b1;
      end
    end
  end

  assign access = apb_psel && apb_penable && !apb_pready;

  always_comb begin
    case (word)
      WORD_ID: local_rdata = {16'h4D46, 8'h01, revision};
      WORD_IRQ_STATUS: local_rdata = {29'd0, irq_status};
      WORD_IRQ_ENABLE: local_rdata = {29'd0, irq_enable};
      default: local_rdata = 32'd0;
    endcase
  end

  // access sequencer
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      request <= 1'b0;
      waiting <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (waiting) begin
        if (!core_running) begin
          request <= 1'b0;
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end else if (acknowledge_seen) begin
          request <= 1'b0;
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_rdata;
        end
      end else if (access) begin
        if (local_register) begin
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : local_rdata;
        end else if (!core_register) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end else if (!core_running) begin
          // status stays readable while the core is in reset
          apb_pready <= 1'b1;
          apb_pslverr <= apb_pwrite || word != WORD_STATUS;
          apb_prdata <= {31'd0, word == WORD_STATUS && !apb_pwrite};
        end else if (!busy_seen && !acknowledge_seen) begin
          request <= 1'b1;
          waiting <= 1'b1;
        end
      end
    end
  end

  // request payload, held while the request is high
  // not reset by presetn, because the clk side may still be sampling it
  always_ff @(posedge pclk) begin
    if (access && !waiting && !request && core_register && core_running && !busy_seen && !acknowledge_seen) begin
      request_address <= word[7:0];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // interrupt status and enable
  assign irq_clear = (access && local_register && apb_pwrite && word == WORD_IRQ_STATUS) ? apb_pwdata[2:0] : 3'd0;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      apb_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {restore_pulse, loss_pulse, !core_running || core_reset_pulse};
      if (access && local_register && apb_pwrite && word == WORD_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[2:0];
      end
      apb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
