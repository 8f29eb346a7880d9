module fe_crossbar
  import fe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [SLICES-1:0]                      xreq_valid,
  input  logic [SLICES-1:0][1:0]                 xreq_bank,
  input  logic [SLICES-1:0][1:0]                 xreq_kind,
  input  logic [SLICES-1:0][7:0]                 xreq_bucket,
  input  logic [SLICES-1:0][47:0]                xreq_mac,
  input  logic [SLICES-1:0][11:0]                xreq_vid,
  input  logic [SLICES-1:0][TAG_W-1:0]           xreq_tag,
  input  logic [SLICES-1:0][1:0]                 xreq_epoch,
  output logic [SLICES-1:0][SLICES-1:0]          xreq_credit,

  output logic [SLICES-1:0][SLICES-1:0]          xrsp_valid,
  output logic [SLICES-1:0]                      xrsp_kind,
  output logic [SLICES-1:0][TAG_W-1:0]           xrsp_tag,
  output logic [SLICES-1:0]                      xrsp_hit,
  output logic [SLICES-1:0][1:0]                 xrsp_port,
  output logic [SLICES-1:0]                      xrsp_static,
  output logic [SLICES-1:0]                      xrsp_age,

  output logic [SLICES-1:0]                      breq_valid,
  output logic [SLICES-1:0][1:0]                 breq_src,
  output logic [SLICES-1:0][1:0]                 breq_kind,
  output logic [SLICES-1:0][7:0]                 breq_bucket,
  output logic [SLICES-1:0][47:0]                breq_mac,
  output logic [SLICES-1:0][11:0]                breq_vid,
  output logic [SLICES-1:0][TAG_W-1:0]           breq_tag,
  output logic [SLICES-1:0][1:0]                 breq_epoch,
  input  logic [SLICES-1:0][SLICES-1:0]          breq_credit,

  input  logic [SLICES-1:0]                      brsp_valid,
  input  logic [SLICES-1:0][1:0]                 brsp_dst,
  input  logic [SLICES-1:0]                      brsp_kind,
  input  logic [SLICES-1:0][TAG_W-1:0]           brsp_tag,
  input  logic [SLICES-1:0]                      brsp_hit,
  input  logic [SLICES-1:0][1:0]                 brsp_port,
  input  logic [SLICES-1:0]                      brsp_static,
  input  logic [SLICES-1:0]                      brsp_age,

  output logic [3:0]                             xbar_learn_epochs
);

  localparam int REQUEST_W = 2 + 8 + 48 + 12 + TAG_W + 2;
  localparam int KIND_LSB = REQUEST_W - 2;
  localparam int CREDIT_W = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int LINK_CREDIT_W = $clog2(XBAR_QUEUE_DEPTH + 1);

  // The crossbar is built in two halves, slices and banks 0 and 1 south of the band and 2 and 3 north of
  // it. A request to a bank of its own half waits in a queue at that bank's arbiter. A request to the other
  // half waits in an outbound queue of its own half, and the half's link arbiter moves one such request a
  // cycle across the band into an inbound queue at the far bank's arbiter, so only one request bus crosses
  // each band edge each way.
  localparam int HALF = SLICES / 2;
  localparam int LINKS = HALF * HALF;

  // request fields
  logic [SLICES-1:0][REQUEST_W-1:0] request;

  for (genvar source = 0; source < SLICES; source++) begin : g_request
    assign request[source] = {xreq_kind[source], xreq_bucket[source], xreq_mac[source], xreq_vid[source], xreq_tag[source], xreq_epoch[source]};
  end

  // queues written by the slices, one per source and bank
  // a queue of a bank in the source's own half is read by the bank's arbiter, any other by the link arbiter
  // of the source's half
  logic [SLICES-1:0][SLICES-1:0]                                      grant;
  logic [SLICES-1:0][SLICES-1:0]                                      queue_pop;
  logic [SLICES-1:0][SLICES-1:0]                                      queue_head_valid;
  logic [SLICES-1:0][SLICES-1:0][REQUEST_W-1:0]                       queue_head;
  logic [SLICES-1:0][SLICES-1:0][XBAR_QUEUE_DEPTH-1:0]                entry_valid;
  logic [SLICES-1:0][SLICES-1:0][XBAR_QUEUE_DEPTH-1:0][REQUEST_W-1:0] entry_data;

  for (genvar bank = 0; bank < SLICES; bank++) begin : g_queue_bank
    for (genvar source = 0; source < SLICES; source++) begin : g_queue_source
      fe_xbar_queue #(
        .WIDTH(REQUEST_W),
        .DEPTH(XBAR_QUEUE_DEPTH)
      ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(xreq_valid[source] && xreq_bank[source] == 2'(bank)),
        .push_data(request[source]),
        .pop(queue_pop[bank][source]),
        .head_valid(queue_head_valid[bank][source]),
        .head_data(queue_head[bank][source]),
        .entry_valid(entry_valid[bank][source]),
        .entry_data(entry_data[bank][source])
      );
    end
  end

  // links across the band
  // link h carries the requests of the sources of half h to the banks of the other half; requester
  // index (source % HALF) * HALF + bank % HALF
  logic [1:0][LINKS-1:0]                  link_grant;
  logic [1:0][REQUEST_W-1:0]              link_data;
  logic [SLICES-1:0][SLICES-1:0]          inbound_push;
  logic [SLICES-1:0][SLICES-1:0]          inbound_head_valid;
  logic [SLICES-1:0][SLICES-1:0][REQUEST_W-1:0] inbound_head;
  logic [SLICES-1:0][SLICES-1:0][XBAR_QUEUE_DEPTH-1:0]                inbound_valid;
  logic [SLICES-1:0][SLICES-1:0][XBAR_QUEUE_DEPTH-1:0][REQUEST_W-1:0] inbound_data;

  for (genvar half = 0; half < 2; half++) begin : g_link
    logic [LINKS-1:0]                link_eligible;
    logic [LINKS-1:0][REQUEST_W-1:0] link_candidate;
    logic [$clog2(LINKS)-1:0]        link_index;

    for (genvar near = 0; near < HALF; near++) begin : g_near
      for (genvar far = 0; far < HALF; far++) begin : g_far
        localparam int SOURCE = half * HALF + near;
        localparam int BANK = (1 - half) * HALF + far;
        localparam int INDEX = near * HALF + far;

        logic                     credit_returned;
        logic [LINK_CREDIT_W-1:0] inbound_credit;
        logic [LINK_CREDIT_W-1:0] credit_next;
        logic                     credit_available;

        // free entries in the inbound queue at the far bank
        // the far arbiter's pop is registered on this side before it is counted
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            credit_returned <= 1'b0;
          end else begin
            credit_returned <= grant[BANK][SOURCE];
          end
        end

        assign credit_next = inbound_credit - LINK_CREDIT_W'(link_grant[half][INDEX]) + LINK_CREDIT_W'(credit_returned);

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            inbound_credit <= LINK_CREDIT_W'(XBAR_QUEUE_DEPTH);
            credit_available <= 1'b1;
          end else begin
            inbound_credit <= credit_next;
            credit_available <= credit_next != '0;
          end
        end

        assign link_eligible[INDEX] = queue_head_valid[BANK][SOURCE] && credit_available;
        assign link_candidate[INDEX] = queue_head[BANK][SOURCE];
        assign queue_pop[BANK][SOURCE] = link_grant[half][INDEX];
        assign inbound_push[BANK][SOURCE] = link_grant[half][INDEX];
      end
    end

    fe_xbar_arbiter #(
      .REQUESTERS(LINKS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(link_eligible),
      .grant(link_grant[half]),
      .grant_index(link_index)
    );

    always_comb begin
      link_data[half] = '0;
      for (int index = 0; index < LINKS; index++) begin
        link_data[half] = link_data[half] | ({REQUEST_W{link_grant[half][index]}} & link_candidate[index]);
      end
    end
  end

  // inbound queues at the far bank, written from the link in the cycle of its grant
  for (genvar bank = 0; bank < SLICES; bank++) begin : g_inbound_bank
    for (genvar source = 0; source < SLICES; source++) begin : g_inbound_source
      if (source / HALF != bank / HALF) begin : g_far
        fe_xbar_queue #(
          .WIDTH(REQUEST_W),
          .DEPTH(XBAR_QUEUE_DEPTH)
        ) u_queue (
          .clk(clk),
          .rst_n(rst_n),
          .scan_en(scan_en),
          .push(inbound_push[bank][source]),
          .push_data(link_data[source / HALF]),
          .pop(grant[bank][source]),
          .head_valid(inbound_head_valid[bank][source]),
          .head_data(inbound_head[bank][source]),
          .entry_valid(inbound_valid[bank][source]),
          .entry_data(inbound_data[bank][source])
        );
      end else begin : g_near
        assign queue_pop[bank][source] = grant[bank][source];
        assign inbound_push[bank][source] = 1'b0;
        assign inbound_head_valid[bank][source] = 1'b0;
        assign inbound_head[bank][source] = '0;
        assign inbound_valid[bank][source] = '0;
        assign inbound_data[bank][source] = '0;
      end
    end
  end

  // arbiter and request register per bank
  // every request reaches its arbiter from a queue in the bank's half, so no slice pin and no link reaches
  // an arbiter
  logic [SLICES-1:0][REQUEST_W-1:0] registered;

  for (genvar bank = 0; bank < SLICES; bank++) begin : g_bank
    logic [SLICES-1:0]                queued;
    logic [SLICES-1:0][REQUEST_W-1:0] candidate;
    logic [SLICES-1:0]                eligible;
    logic [1:0]                       grant_index;
    logic [REQUEST_W-1:0]             selected;
    logic                             request_clk;
    logic [REQUEST_W-1:0]             request_q;
    logic [1:0]                       source_q;

    for (genvar source = 0; source < SLICES; source++) begin : g_source
      logic                 credit_returned;
      logic [CREDIT_W-1:0]  bank_credit;
      logic [CREDIT_W-1:0]  credit_next;
      logic                 credit_available;

      if (source / HALF == bank / HALF) begin : g_near
        assign queued[source] = queue_head_valid[bank][source];
        assign candidate[source] = queue_head[bank][source];
      end else begin : g_far
        assign queued[source] = inbound_head_valid[bank][source];
        assign candidate[source] = inbound_head[bank][source];
      end

      // free entries in the bank's queue for this source
      // the returned credit is registered at the top before it is counted
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          credit_returned <= 1'b0;
        end else begin
          credit_returned <= breq_credit[bank][source];
        end
      end

      assign credit_next = bank_credit - CREDIT_W'(grant[bank][source]) + CREDIT_W'(credit_returned);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_credit <= CREDIT_W'(BANK_QUEUE_DEPTH);
          credit_available <= 1'b1;
        end else begin
          bank_credit <= credit_next;
          credit_available <= credit_next != '0;
        end
      end

      assign eligible[source] = queued[source] && credit_available;
    end

    fe_xbar_arbiter #(
      .REQUESTERS(SLICES)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(eligible),
      .grant(grant[bank]),
      .grant_index(grant_index)
    );

    always_comb begin
      selected = '0;
      for (int source = 0; source < SLICES; source++) begin
        selected = selected | ({REQUEST_W{grant[bank][source]}} & candidate[source]);
      end
    end

    // request register
    fe_clock_gate u_request_gate (
      .clk(clk),
      .enable(eligible != '0),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_q <= '0;
        source_q <= '0;
      end else begin
        request_q <= selected;
        source_q <= grant_index;
      end
    end

    assign registered[bank] = request_q;
    assign breq_src[bank] = source_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        breq_valid[bank] <= 1'b0;
      end else begin
        breq_valid[bank] <= eligible != '0;
      end
    end

    assign {breq_kind[bank], breq_bucket[bank], breq_mac[bank], breq_vid[bank], breq_tag[bank], breq_epoch[bank]} = registered[bank];
  end

  // credits back to the sources, for the queue that each slice writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xreq_credit <= '0;
    end else begin
      for (int source = 0; source < SLICES; source++) begin
        for (int bank = 0; bank < SLICES; bank++) begin
          xreq_credit[source][bank] <= queue_pop[bank][source];
        end
      end
    end
  end

  // answer stage
  localparam int ANSWER_W = 1 + TAG_W + 1 + 2 + 1 + 1;

  for (genvar bank = 0; bank < SLICES; bank++) begin : g_answer
    logic                answer_clk;
    logic [ANSWER_W-1:0] answer;

    fe_clock_gate u_gate (
      .clk(clk),
      .enable(brsp_valid[bank]),
      .test_enable(scan_en),
      .gated_clk(answer_clk)
    );

    always_ff @(posedge answer_clk or negedge rst_n) begin
      if (!rst_n) begin
        answer <= '0;
      end else begin
        answer <= {brsp_kind[bank], brsp_tag[bank], brsp_hit[bank], brsp_port[bank], brsp_static[bank], brsp_age[bank]};
      end
    end

    assign {xrsp_kind[bank], xrsp_tag[bank], xrsp_hit[bank], xrsp_port[bank], xrsp_static[bank], xrsp_age[bank]} = answer;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_lane
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          xrsp_valid[slice][bank] <= 1'b0;
        end else begin
          xrsp_valid[slice][bank] <= brsp_valid[bank] && brsp_dst[bank] == 2'(slice);
        end
      end
    end
  end

  // learn epochs held in the queues and request registers
  logic [3:0] queued_epochs;

  always_comb begin
    queued_epochs = '0;
    for (int bank = 0; bank < SLICES; bank++) begin
      if (breq_valid[bank] && registered[bank][KIND_LSB +: 2] == KIND_LEARN) begin
        queued_epochs[registered[bank][1:0]] = 1'b1;
      end
      for (int source = 0; source < SLICES; source++) begin
        for (int i = 0; i < XBAR_QUEUE_DEPTH; i++) begin
          if (entry_valid[bank][source][i] && entry_data[bank][source][i][KIND_LSB +: 2] == KIND_LEARN) begin
            queued_epochs[entry_data[bank][source][i][1:0]] = 1'b1;
          end
          if (inbound_valid[bank][source][i] && inbound_data[bank][source][i][KIND_LSB +: 2] == KIND_LEARN) begin
            queued_epochs[inbound_data[bank][source][i][1:0]] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbar_learn_epochs <= '0;
    end else begin
      xbar_learn_epochs <= queued_epochs;
    end
  end

endmodule
