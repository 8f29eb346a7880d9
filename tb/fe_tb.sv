`timescale 1ns / 1ps

module fe_tb;
  import fe_ref_model::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_AGE_PERIOD = 12'h014;
  localparam logic [11:0] REG_FLUSH = 12'h018;
  localparam logic [11:0] REG_TICK = 12'h01C;
  localparam logic [11:0] REG_BLOCK_SET = 12'h020;
  localparam logic [11:0] REG_BLOCK_CLR = 12'h024;
  localparam logic [11:0] REG_BLOCKED_LO = 12'h028;
  localparam logic [11:0] REG_BLOCKED_HI = 12'h02C;
  localparam logic [11:0] REG_LOSS = 12'h030;
  localparam logic [11:0] REG_LOSS_CLR = 12'h034;
  localparam logic [11:0] REG_RINGMASK_LO = 12'h038;
  localparam logic [11:0] REG_RINGMASK_HI = 12'h03C;
  localparam logic [11:0] REG_MEP_LOST_LO = 12'h040;
  localparam logic [11:0] REG_MEP_LOST_HI = 12'h044;
  localparam logic [11:0] REG_FDB_ADDR = 12'h050;
  localparam logic [11:0] REG_FDB_DATA_LO = 12'h054;
  localparam logic [11:0] REG_FDB_DATA_HI = 12'h058;
  localparam logic [11:0] REG_FDB_CMD = 12'h05C;
  localparam logic [11:0] REG_VLAN_ADDR = 12'h060;
  localparam logic [11:0] REG_VLAN_DATA = 12'h064;
  localparam logic [11:0] REG_VLAN_CMD = 12'h068;
  localparam logic [11:0] REG_MEP_ADDR = 12'h070;
  localparam logic [11:0] REG_MEP_DATA_LO = 12'h074;
  localparam logic [11:0] REG_MEP_DATA_HI = 12'h078;
  localparam logic [11:0] REG_MEP_CMD = 12'h07C;
  localparam logic [11:0] REG_CNT = 12'h100;

  // ID: product code, major and minor release, metal revision
  localparam logic [15:0] ID_PRODUCT = 16'h4D46;
  localparam logic [7:0] ID_MAJOR = 8'h01;
  localparam logic [3:0] ID_MINOR = 4'd4;
  localparam logic [3:0] ID_METAL = 4'd0;
  localparam logic [31:0] ID_VALUE = {ID_PRODUCT, ID_MAJOR, ID_MINOR, ID_METAL};

  // results a stopped queue manager leaves outside the window: output register, skid entry and
  // the slice's result register
  localparam int HELD_BEYOND_WINDOW = 3;
  localparam int WINDOW_BOUND = fe_pkg::REORDER_DEPTH + HELD_BEYOND_WINDOW;

  // ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic [3:0] desc_valid;
  logic [127:0] desc_data[4];
  logic [3:0] desc_ready;
  logic [3:0] res_valid;
  logic [63:0] res_data[4];
  logic [3:0] res_ready;
  logic oam_ccm_valid;
  logic [5:0] oam_ccm_mep;
  logic oam_flush_valid;
  logic [3:0] oam_flush_ports;
  logic oam_raps_valid;
  logic [3:0] oam_raps_inst;
  logic [1:0] oam_raps_port;
  logic oam_raps_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic test_mode;
  logic scan_en;
  logic [43:0] scan_in;
  logic [43:0] scan_out;
  logic mbist_en;
  logic mbist_done;
  logic [4:0] mbist_fail;

  maduraite_fe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .desc0_valid(desc_valid[0]),
    .desc0_data(desc_data[0]),
    .desc0_ready(desc_ready[0]),
    .desc1_valid(desc_valid[1]),
    .desc1_data(desc_data[1]),
    .desc1_ready(desc_ready[1]),
    .desc2_valid(desc_valid[2]),
    .desc2_data(desc_data[2]),
    .desc2_ready(desc_ready[2]),
    .desc3_valid(desc_valid[3]),
    .desc3_data(desc_data[3]),
    .desc3_ready(desc_ready[3]),
    .res0_valid(res_valid[0]),
    .res0_data(res_data[0]),
    .res0_ready(res_ready[0]),
    .res1_valid(res_valid[1]),
    .res1_data(res_data[1]),
    .res1_ready(res_ready[1]),
    .res2_valid(res_valid[2]),
    .res2_data(res_data[2]),
    .res2_ready(res_ready[2]),
    .res3_valid(res_valid[3]),
    .res3_data(res_data[3]),
    .res3_ready(res_ready[3]),
    .oam_ccm_valid(oam_ccm_valid),
    .oam_ccm_mep(oam_ccm_mep),
    .oam_flush_valid(oam_flush_valid),
    .oam_flush_ports(oam_flush_ports),
    .oam_raps_valid(oam_raps_valid),
    .oam_raps_inst(oam_raps_inst),
    .oam_raps_port(oam_raps_port),
    .oam_raps_ready(oam_raps_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  fe_model model = new();

  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 6.4;
  real pclk_period = 20.0;
  longint cycle = 0;
  longint pclk_cycle = 0;
  int errors = 0;
  int error_limit = 20;
  bit finished = 0;
  event clk_sample;
  event pclk_sample;
  event cycle_done;

  fe_traffic traffic;

  function automatic logic [31:0] random32();
    return traffic.random.next();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return traffic.random.below(limit);
  endfunction

  function automatic logic [47:0] random_unicast();
    return traffic.random.unicast();
  endfunction

  function void fail(string message);
    errors++;
    $display("BENCH FAIL %0d ns cycle %0d: %s", $time, cycle, message);
    if (errors >= error_limit) finish_run();
  endfunction

  function void finish_run();
    if (finished) return;
    finished = 1;
    $display("digests: stimulus %h response %h", stimulus_digest, response_digest);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    #(clk_period / 2.0 - 0.05);
    forever begin
      -> clk_sample;
      #0.05 clk = 1'b1;
      cycle++;
      #(clk_period / 2.0) clk = 1'b0;
      #(clk_period / 2.0 - 0.05);
    end
  end

  // pclk runs from its own phase
  initial begin
    pclk = 1'b0;
    #7.37;
    forever begin
      -> pclk_sample;
      #0.05 pclk = 1'b1;
      pclk_cycle++;
      #(pclk_period / 2.0) pclk = 1'b0;
      #(pclk_period / 2.0 - 0.05);
    end
  end

  // descriptor sources
  typedef struct {
    desc_t  desc;
    longint not_before;
  } offer_t;

  offer_t offers[4][$];
  bit ready_allowed = 0;
  bit measure_stalls = 0;
  longint stalls = 0;
  longint accepted_count[4] = '{0, 0, 0, 0};
  longint result_count[4] = '{0, 0, 0, 0};
  longint first_visible[4] = '{-1, -1, -1, -1};
  longint result_at[4][$];
  logic [63:0] last_result[4];
  longint worst_latency = 0;
  int res_ready_percent = 100;
  bit res_hold[4] = '{0, 0, 0, 0};
  bit result_waiting[4] = '{0, 0, 0, 0};
  logic [63:0] waiting_result[4];

  // oam side
  int ccm_queue[$];
  bit ccm_active[64];
  longint ccm_last[64];
  int ccm_period = 0;
  logic [3:0] flush_request = '0;
  fe_span flush_span_out;
  longint flush_request_cycle = 0;
  int raps_ready_percent = 100;

  // states retired during a bucket read stay visible to it
  longint bucket_read_start = -1;

  typedef struct {
    longint at;
    logic [3:0] instance_id;
    logic [1:0] port;
  } raps_t;

  raps_t raps_seen[$];

  bit background = 0;
  int background_period = 4;

  // the bench's own view of the core clock domain
  // Background traffic is drawn here, before cycle_done. As a process of its own it woke with the
  // test on cycle_done, and the two simulators ran them in either order for the same random draws.
  always begin
    @(clk_sample);
    sample_cycle();
    @(posedge clk);
    #0.05;
    drive_cycle();
    background_traffic();
    -> cycle_done;
  end

  // In cycle plant_unknown_at the bench sees res0_valid and bit 0 of res0_data unknown, which
  // a four-state run must report. Two-state simulators see some known value instead.
  longint plant_unknown_at = -1;

  initial void'($value$plusargs("plant_unknown=%d", plant_unknown_at));

  function automatic void see_results(output logic [3:0] valid, output logic [63:0] data[4]);
    valid = res_valid;
    foreach (data[p]) data[p] = res_data[p];
    if (cycle == plant_unknown_at) begin
      valid[0] = 1'bx;
      data[0][0] = 1'bx;
    end
  endfunction

  // +trace_ports prints every accepted descriptor, result, flush request and register access with its
  // cycle, so that the runs of two simulators can be compared line by line. The digests printed at the
  // end of every run cover the same items on the core clock.
  bit trace_ports = 0;
  logic [63:0] stimulus_digest = 64'hCBF2_9CE4_8422_2325;
  logic [63:0] response_digest = 64'hCBF2_9CE4_8422_2325;

  initial trace_ports = $test$plusargs("trace_ports");

  function automatic logic [63:0] fold(logic [63:0] digest, longint at, int port, logic [127:0] value);
    logic [191:0] item;
    item = {at[61:0], port[1:0], value};
    for (int i = 0; i < 3; i++) digest = (digest ^ item[64*i +: 64]) * 64'h0000_0100_0000_01B3;
    return digest;
  endfunction

  // Without contention a lookup of a bank in the other half answers one cycle later, since its
  // request crosses a link. The SA lookup leaves one cycle after the DA lookup and so sets the
  // latency, unless the DA is a group address and the SA lookup leaves alone, a cycle earlier.
  localparam int NEAR_LATENCY = 11;
  localparam int FAR_LATENCY = 12;

  bit uncontended = 0;
  longint latency_range[2][2];

  function automatic bit crosses_link(int port, logic [11:0] vid, logic [47:0] mac);
    return fe_keys::slot(vid, mac) >> 9 != port >> 1;
  endfunction

  function automatic void note_latency(int port, desc_t desc, longint latency);
    bit far;
    int expected;
    if (latency > worst_latency) worst_latency = latency;
    if (!uncontended) return;
    far = crosses_link(port, desc.vid, desc.sa) || !desc.da[40] && crosses_link(port, desc.vid, desc.da);
    if (latency_range[far][0] < 0 || latency < latency_range[far][0]) latency_range[far][0] = latency;
    if (latency > latency_range[far][1]) latency_range[far][1] = latency;
    expected = crosses_link(port, desc.vid, desc.sa) ? FAR_LATENCY : NEAR_LATENCY;
    if (desc.da[40]) expected--;
    if (latency != expected)
      fail($sformatf("port %0d descriptor with DA %s and SA of bank %0d took %0d cycles without contention, expected %0d", port,
                     desc.da[40] ? "group" : $sformatf("of bank %0d", fe_keys::slot(desc.vid, desc.da) >> 8),
                     fe_keys::slot(desc.vid, desc.sa) >> 8, latency, expected));
  endfunction

  // the design state is undefined until the first reset
  bit reset_applied = 0;

  function automatic void sample_cycle();
    string message;
    longint edge_cycle;
    bit live;
    logic [3:0] valid_seen;
    logic [63:0] data_seen[4];
    edge_cycle = cycle + 1;
    if (!rst_n) reset_applied = 1;
    live = rst_n && reset_applied && !test_mode;
    see_results(valid_seen, data_seen);
    if (live && unknown({desc_ready, valid_seen})) fail($sformatf("unknown handshake: desc_ready %b res_valid %b", desc_ready, valid_seen));
    if (live && (unknown(oam_raps_valid) || oam_raps_valid && unknown({oam_raps_inst, oam_raps_port})))
      fail($sformatf("unknown R-APS request: valid %b instance %b port %b", oam_raps_valid, oam_raps_inst, oam_raps_port));
    for (int p = 0; p < 4; p++) begin
      if (!rst_n && reset_applied && !test_mode && differs(valid_seen[p], 1'b0)) fail($sformatf("res%0d_valid high during core reset", p));
      if (desc_valid[p] && desc_ready[p]) begin
        if (!ready_allowed) fail($sformatf("desc%0d accepted before forwarding was enabled", p));
        if (offers[p].size() == 0) begin
          fail($sformatf("desc%0d accepted with nothing offered", p));
        end else begin
          model.accept(p, offers[p][0].desc, edge_cycle);
          stimulus_digest = fold(stimulus_digest, edge_cycle, p, offers[p][0].desc);
          if (trace_ports) $display("trace %0d accept %0d %h", edge_cycle, p, offers[p][0].desc);
          void'(offers[p].pop_front());
        end
        accepted_count[p]++;
      end
      if (measure_stalls && desc_valid[p] && !desc_ready[p]) stalls++;

      // a result refused by res_ready stays offered, unchanged
      if (live && result_waiting[p] && (differs(valid_seen[p], 1'b1) || differs(data_seen[p], waiting_result[p])))
        fail($sformatf("res%0d_valid %b data %h in the cycle after result %h waited with res%0d_ready low", p, valid_seen[p],
                       data_seen[p], waiting_result[p], p));
      result_waiting[p] = live && valid_seen[p] === 1'b1 && !res_ready[p];
      waiting_result[p] = data_seen[p];

      if (live && valid_seen[p] && first_visible[p] < 0) first_visible[p] = cycle;
      if (live && valid_seen[p] && res_ready[p]) begin
        if (model.pending[p].size() > 0 && res_ready_percent == 100) note_latency(p, model.pending[p][0].desc, first_visible[p] - model.pending[p][0].accepted);
        response_digest = fold(response_digest, edge_cycle, p, data_seen[p]);
        if (trace_ports) $display("trace %0d result %0d %h", edge_cycle, p, data_seen[p]);
        message = model.check_result(p, data_seen[p], edge_cycle);
        if (message != "") fail(message);
        result_count[p]++;
        result_at[p].push_back(edge_cycle);
        last_result[p] = data_seen[p];
        if (result_at[p].size() > 8) void'(result_at[p].pop_front());
        first_visible[p] = -1;
      end
    end
    if (live && oam_raps_valid && oam_raps_ready) raps_seen.push_back('{at: edge_cycle, instance_id: oam_raps_inst, port: oam_raps_port});
    if (live && oam_ccm_valid) ccm_last[oam_ccm_mep] = edge_cycle;
    if (oam_flush_valid) begin
      $display("cycle %0d: flush request for ports %b", edge_cycle, oam_flush_ports);
      stimulus_digest = fold(stimulus_digest, edge_cycle, 0, oam_flush_ports);
      flush_span_out = model.flush(oam_flush_ports, edge_cycle);
      flush_request_cycle = edge_cycle;
    end
    if (cycle % 256 == 0) model.prune(bucket_read_start >= 0 ? bucket_read_start : cycle);
  endfunction

  function automatic void drive_cycle();
    for (int p = 0; p < 4; p++) begin
      if (offers[p].size() > 0 && offers[p][0].not_before <= cycle) begin
        desc_valid[p] = 1'b1;
        desc_data[p] = offers[p][0].desc;
      end else begin
        desc_valid[p] = 1'b0;
        // word by word, since the operands of a concatenation have no set order of evaluation
        for (int word = 0; word < 4; word++) desc_data[p][32*word +: 32] = random32();
      end
      res_ready[p] = random_below(100) < res_ready_percent && !res_hold[p];
    end
    oam_raps_ready = random_below(100) < raps_ready_percent;

    // continuity checks keep every active meep alive
    if (ccm_period > 0 && cycle % ccm_period == 0) begin
      for (int m = 0; m < 64; m++) if (ccm_active[m]) ccm_queue.push_back(m);
    end
    if (ccm_queue.size() > 0) begin
      oam_ccm_valid = 1'b1;
      oam_ccm_mep = ccm_queue.pop_front();
    end else begin
      oam_ccm_valid = 1'b0;
      oam_ccm_mep = '0;
    end
    if (flush_request != '0) begin
      oam_flush_valid = 1'b1;
      oam_flush_ports = flush_request;
      flush_request = '0;
    end else begin
      oam_flush_valid = 1'b0;
      oam_flush_ports = '0;
    end
  endfunction

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // apb master, one transfer at a time for every caller
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  logic [31:0] apb_reply_data = '0;
  bit apb_reply_error = 0;
  bit apb_reply_aborted = 0;
  int apb_issued = 0;
  int apb_served = 0;
  bit apb_abort = 0;

  // access-phase pclk cycles of the transfer in progress, or of the last one once it has ended
  int apb_access_cycles = 0;
  event apb_kick;
  event apb_finished;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int ticket;
    apb_requests.push_back('{write: write, address: address, data: data});
    apb_issued++;
    ticket = apb_issued;
    -> apb_kick;
    while (apb_served < ticket) @(apb_finished);
    rdata = apb_reply_data;
    error = apb_reply_error;
    aborted = apb_reply_aborted;
  endtask

  always begin
    apb_request_t request;
    int waited;
    bit chained;
    chained = 0;
    forever begin
      if (!chained) begin
        while (apb_requests.size() == 0) @(apb_kick);
        @(posedge pclk);
        #0.05;
      end
      request = apb_requests[0];
      apb_reply_aborted = 0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : random32();
      @(posedge pclk);
      #0.05;
      apb_penable = 1'b1;
      waited = 0;
      apb_access_cycles = 0;
      forever begin
        @(pclk_sample);
        apb_access_cycles = waited + 1;
        if (!presetn || apb_abort) begin
          apb_reply_aborted = 1;
          break;
        end
        if (apb_pready) break;
        waited++;
        if (waited > 4000) begin
          fail($sformatf("apb access to %h never completed", request.address));
          apb_reply_aborted = 1;
          break;
        end
      end
      apb_reply_data = apb_prdata;
      apb_reply_error = apb_pslverr;
      if (!apb_reply_aborted && unknown(apb_pslverr)) fail($sformatf("apb access to %h: PSLVERR unknown", request.address));
      if (trace_ports)
        $display("trace %0d apb write %0d address %h data %h aborted %0d", cycle, request.write, request.address,
                 request.write ? request.data : apb_reply_data, apb_reply_aborted);
      void'(apb_requests.pop_front());
      apb_served++;
      chained = 0;
      if (!apb_reply_aborted) begin
        @(posedge pclk);
        -> apb_finished;

        // the next transfer of the same caller follows without an idle cycle
        #0.05;
        chained = apb_requests.size() > 0 && presetn;
      end else begin
        -> apb_finished;
      end
      if (!chained) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1, address, data, rdata, error, aborted);
    if (error) fail($sformatf("apb write %h <= %h got PSLVERR", address, data));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit aborted;
    apb_access(0, address, 0, rdata, error, aborted);
    if (error) fail($sformatf("apb read %h got PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (differs(rdata & mask, expected & mask))
      fail($sformatf("apb read %h = %h, expected %h (mask %h)", address, rdata, expected, mask));
  endtask

  function automatic string id_fields(logic [31:0] value);
    return $sformatf("product %h, major %0d, minor %0d, metal revision %0d", value[31:16], value[15:8], value[7:4], value[3:0]);
  endfunction

  // every field of ID that differs is named
  task automatic read_id(input string when);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    string fields;
    apb_access(0, REG_ID, 0, rdata, error, aborted);
    if (error) begin
      fail($sformatf("ID read %s got PSLVERR", when));
      return;
    end
    fields = "";
    if (differs(rdata[31:16], ID_PRODUCT)) fields = {fields, " product code"};
    if (differs(rdata[15:8], ID_MAJOR)) fields = {fields, " major release"};
    if (differs(rdata[7:4], ID_MINOR)) fields = {fields, " minor release"};
    if (differs(rdata[3:0], ID_METAL)) fields = {fields, " metal revision"};
    if (fields != "")
      fail($sformatf("ID %s reads %h (%s), expected %h (%s), wrong field:%s", when, rdata, id_fields(rdata), ID_VALUE,
                     id_fields(ID_VALUE), fields));
  endtask

  // clk-domain registers may refuse while the core is still in reset as pclk sees it
  task automatic apb_write_retry(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    for (int tries = 0; tries < 64; tries++) begin
      apb_access(1, address, data, rdata, error, aborted);
      if (!error) return;
    end
    fail($sformatf("apb write %h kept getting PSLVERR after reset", address));
  endtask

  // table access through the management registers
  task automatic vlan_write(input logic [11:0] vid, input logic [15:0] record);
    apb_write(REG_VLAN_ADDR, {20'h0, vid});
    apb_write(REG_VLAN_DATA, {16'h0, record});
    apb_write(REG_VLAN_CMD, 32'd2);
    model.vlan[vid] = record;
  endtask

  task automatic vlan_read(input logic [11:0] vid, output logic [15:0] record);
    logic [31:0] rdata;
    apb_write(REG_VLAN_ADDR, {20'h0, vid});
    apb_write(REG_VLAN_CMD, 32'd1);
    apb_read(REG_VLAN_DATA, rdata);
    record = rdata[15:0];
  endtask

  task automatic fdb_read(input logic [9:0] slot, input logic [1:0] way, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_FDB_ADDR, {20'h0, slot, way});
    apb_write(REG_FDB_CMD, 32'd1);
    apb_read(REG_FDB_DATA_LO, low);
    apb_read(REG_FDB_DATA_HI, high);
    word = {high, low};
  endtask

  task automatic fdb_write(input logic [9:0] slot, input logic [1:0] way, input logic [63:0] word);
    apb_write(REG_FDB_ADDR, {20'h0, slot, way});
    apb_write(REG_FDB_DATA_LO, word[31:0]);
    apb_write(REG_FDB_DATA_HI, word[63:32]);
    apb_write(REG_FDB_CMD, 32'd2);
  endtask

  // The ways are read one at a time over some hundreds of cycles, and a flush may sweep the
  // bucket between two of them, so each way is checked from the cycle its read began.
  task automatic check_bucket(input logic [9:0] slot);
    logic [63:0] ways[4];
    longint read_from[4];
    string message;
    bucket_read_start = cycle;
    for (int w = 0; w < 4; w++) begin
      read_from[w] = cycle;
      fdb_read(slot, w[1:0], ways[w]);
    end
    message = model.check_bucket(slot, ways, read_from);
    bucket_read_start = -1;
    if (message != "") fail(message);
  endtask

  task automatic mep_write(input int mep, input logic [1:0] port, input logic [15:0] quarter, input bit enable);
    apb_write(REG_MEP_ADDR, mep);
    apb_write(REG_MEP_DATA_LO, {13'h0, quarter, port, enable});
    apb_write(REG_MEP_DATA_HI, 32'h0);
    apb_write(REG_MEP_CMD, 32'd2);
  endtask

  task automatic mep_read(input int mep, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_MEP_ADDR, mep);
    apb_write(REG_MEP_CMD, 32'd1);
    apb_read(REG_MEP_DATA_LO, low);
    apb_read(REG_MEP_DATA_HI, high);
    word = {high, low};
  endtask

  task automatic block_change(input bit set, input logic [3:0] instance_id, input logic [3:0] ports);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    logic [63:0] value;
    fe_span span;
    value = model.blocked;
    if (set) value[4*instance_id +: 4] = value[4*instance_id +: 4] | ports;
    else value[4*instance_id +: 4] = value[4*instance_id +: 4] & ~ports;
    span = new(OPEN);
    model.change_blocked(value, cycle, span);
    apb_access(1, set ? REG_BLOCK_SET : REG_BLOCK_CLR, {20'h0, instance_id, 4'h0, ports}, rdata, error, aborted);
    if (error) fail($sformatf("%s of instance %0d ports %b got PSLVERR", set ? "BLOCK_SET" : "BLOCK_CLR", instance_id, ports));
    span.expiry = cycle;
  endtask

  task automatic check_blocked();
    apb_expect(REG_BLOCKED_LO, model.blocked[31:0], '1);
    apb_expect(REG_BLOCKED_HI, model.blocked[63:32], '1);
  endtask

  task automatic status(output logic [31:0] value);
    apb_read(REG_STATUS, value);
  endtask

  // waits for the flush engine and returns the cycle at which it was seen idle
  task automatic wait_flush_idle(input longint limit, output longint idle_at);
    logic [31:0] value;
    idle_at = -1;
    while (cycle < limit) begin
      status(value);
      if (!differs(value[2], 1'b0)) begin
        idle_at = cycle;
        return;
      end
    end
    fail($sformatf("flush still busy at cycle %0d, STATUS %h", cycle, value));
  endtask

  // A sweep reads each of the 256 buckets through the single port, so no flush can end sooner
  // after its request or join. Once idle, flush_busy stays low while nothing new is requested.
  task automatic wait_sweep_end(input longint joined, input longint limit, output longint idle_at);
    logic [31:0] value;
    wait_flush_idle(limit, idle_at);
    if (idle_at < 0) return;
    if (idle_at < joined + 256) fail($sformatf("flush requested at cycle %0d reported idle at %0d, before a sweep of 256 buckets", joined, idle_at));
    for (int n = 0; n < 3; n++) begin
      status(value);
      if (differs(value[2], 1'b0)) fail($sformatf("flush_busy rose again at cycle %0d with no new request, STATUS %h", cycle, value));
    end
  endtask

  // with no flush requested and aging disabled, traffic alone never shows a sweep
  task automatic expect_no_sweep(input longint end_cycle);
    logic [31:0] value;
    while (cycle < end_cycle) begin
      status(value);
      if (differs(value[3:2], 2'b00)) fail($sformatf("STATUS %h shows a sweep under traffic with no flush or aging", value));
    end
  endtask

  task automatic wait_clear_done();
    logic [31:0] value;
    longint limit;
    bit error;
    bit aborted;
    limit = cycle + 2000;
    forever begin
      apb_access(0, REG_STATUS, 0, value, error, aborted);
      if (!error && !differs(value[1:0], 2'b00)) return;
      if (cycle > limit) begin
        fail("table clear never ended");
        return;
      end
    end
  endtask

  // traffic drains and posted learns land
  task automatic wait_quiet();
    longint limit;
    limit = cycle + 20000;
    while (model.in_flight() > 0 || offers[0].size() + offers[1].size() + offers[2].size() + offers[3].size() > 0) begin
      cycles(1);
      if (cycle > limit) begin
        fail($sformatf("traffic did not drain: %0d outstanding", model.in_flight()));
        return;
      end
    end
    cycles(LEARN_SLACK);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 5; k++) begin
        apb_read(REG_CNT + 12'h20 * p + 12'h4 * k, value);
        if (differs(value, model.counter[p][k][31:0]))
          fail($sformatf("CNT port %0d counter %0d = %0d, expected %0d", p, k, value, model.counter[p][k]));
      end
      apb_read(REG_CNT + 12'h20 * p + 12'h14, value);
      if (unknown(value) || value > model.learns_to_bank[p])
        fail($sformatf("CNT bank %0d discarded %0d learns of %0d sent to it", p, value, model.learns_to_bank[p]));
    end
  endtask

  function automatic desc_t make_desc(logic [47:0] da, logic [47:0] sa, logic [11:0] vid);
    return traffic.make_desc(da, sa, vid);
  endfunction

  function automatic void offer(int port, desc_t desc, longint not_before);
    offers[port].push_back('{desc: desc, not_before: not_before});
  endfunction

  // Arguments of one call are evaluated in no set order, and the two simulators take them in opposite
  // orders, so the destination is drawn in a statement of its own before the source.
  function automatic void offer_to_station(int port, int stations, logic [11:0] vid);
    logic [47:0] destination;
    destination = traffic.pool[random_below(stations)].mac;
    offer(port, make_desc(destination, random_unicast(), vid), 0);
  endfunction

  // resets
  real core_reset_ns;
  real apb_reset_ns;

  task automatic core_reset_pulse();
    ready_allowed = 0;
    rst_n = 1'b0;
    model.clear();
    foreach (first_visible[p]) first_visible[p] = -1;
    #(core_reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(core_reset_ns);
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    cycles(4);
    wait_clear_done();
  endtask

  // vlan records {learn_en, inst, untag, member} and ring masks used by every run
  logic [11:0] vids[6] = '{12'd10, 12'd20, 12'd30, 12'd40, 12'd50, 12'd4095};
  logic [15:0] records[6] = '{16'h1_1_1_F, 16'h1_2_0_F, 16'h1_3_6_7, 16'h0_0_F_F, 16'h1_1_4_B, 16'h1_5_9_F};

  task automatic configure();
    logic [63:0] masks;
    apb_write(REG_IRQ_STATUS, 32'h7);
    apb_write(REG_IRQ_ENABLE, 32'h7);
    for (int i = 0; i < 6; i++) vlan_write(vids[i], records[i]);
    masks = '0;
    masks[4*1 +: 4] = 4'b0011;
    masks[4*2 +: 4] = 4'b1100;
    masks[4*3 +: 4] = 4'b1001;
    masks[4*5 +: 4] = 4'b0110;
    apb_write(REG_RINGMASK_LO, masks[31:0]);
    apb_write(REG_RINGMASK_HI, masks[63:32]);
    for (int i = 0; i < 16; i++) model.ring_mask[i] = masks[4*i +: 4];
    enable_forwarding();
  endtask

  task automatic enable_forwarding();
    ready_allowed = 1;
    apb_write(REG_CTRL, 32'h1);
  endtask

  task automatic make_pool(int count, logic [11:0] vid, int per_slot, logic [9:0] skip_slot, bit skip);
    traffic.make_pool(count, vid, per_slot, skip_slot, skip);
  endtask

  // every pool key sent once as a source, at full rate
  task automatic learn_pool();
    foreach (traffic.pool[i]) offer(traffic.pool[i].port, make_desc(BROADCAST, traffic.pool[i].mac, traffic.pool[i].vid), 0);
    wait_quiet();
  endtask

  function automatic desc_t random_desc(bit fresh_source);
    return traffic.random_desc(fresh_source);
  endfunction

  // one descriptor every period cycles on every port
  task automatic paced_traffic(longint start, int period, int count, bit fresh_source);
    for (int n = 0; n < count; n++)
      for (int p = 0; p < 4; p++) offer(p, random_desc(fresh_source), start + longint'(n) * period);
  endtask

  task automatic sample_buckets(int count);
    station_key_t station_key;
    for (int i = 0; i < count; i++) begin
      station_key = traffic.pool[random_below(traffic.pool.size())];
      check_bucket(fe_keys::slot(station_key.vid, station_key.mac));
    end
  endtask

  task automatic flush_run(bit hot, output longint flush_cycles, output longint flush_stalls);
    longint start;
    longint requested;
    longint idle_at;
    logic [47:0] hot_mac;
    logic [9:0] hot_slot;
    station_t gateway;

    // the hot destination is a static gateway entry in way 0 of its bucket
    hot_mac = random_unicast();
    hot_slot = fe_keys::slot(12'd10, hot_mac);
    make_pool(4095, 12'd10, 4, hot_slot, 1);
    gateway = '{present: 1'b1, port: 2'd3, fixed: 1'b1, age: 1'b0};
    fdb_write(hot_slot, 2'd0, fe_keys::word(fe_keys::key(12'd10, hot_mac), gateway));
    model.install(fe_keys::key(12'd10, hot_mac), gateway, cycle);
    learn_pool();
    $display("cycle %0d: table filled", cycle);
    sample_buckets(1);
    check_bucket(hot_slot);

    // flush of all ports under one descriptor per 10 cycles on every port
    // Each arm offers its own descriptor. The two-state simulator turned an if-else that assigned one
    // 128-bit variable into a select that made the random draws of both arms, so its stimulus drifted.
    start = cycle + 20;
    for (int n = 0; n < 150; n++) begin
      for (int p = 0; p < 4; p++) begin
        if (hot) offer(p, make_desc(hot_mac, random_unicast(), 12'd10), start + longint'(n) * 10);
        else offer(p, random_desc(1), start + longint'(n) * 10);
      end
    end
    cycles(40);
    stalls = 0;
    measure_stalls = 1;
    flush_request = 4'hF;
    cycles(2);
    requested = flush_request_cycle;
    wait_sweep_end(requested, requested + 4000, idle_at);
    measure_stalls = 0;
    flush_cycles = idle_at - requested;
    flush_stalls = stalls;
    if (flush_cycles > FLUSH_BOUND) fail($sformatf("flush took %0d cycles", flush_cycles));
    if (flush_stalls > 0) fail($sformatf("%0d descriptor stalls during the flush", flush_stalls));
    wait_quiet();

    // after the bound no learned station of the pool may answer
    while (cycle < requested + FLUSH_BOUND) cycles(1);
    for (int n = 0; n < 40; n++)
      for (int p = 0; p < 4; p++) begin
        station_key_t station_key;
        station_key = traffic.pool[random_below(traffic.pool.size())];
        offer(p, make_desc(station_key.mac, random_unicast(), station_key.vid), 0);
      end
    for (int p = 0; p < 4; p++) offer(p, make_desc(hot_mac, random_unicast(), 12'd10), 0);
    wait_quiet();
    sample_buckets(1);
    check_bucket(hot_slot);
    if (!hot) check_counters();
  endtask

  task automatic run_workload();
    longint flush_cycles;
    longint flush_stalls;
    power_on();
    configure();
    flush_run(0, flush_cycles, flush_stalls);
    $display("FIGURE flush_cycles %0d", flush_cycles);
    $display("FIGURE flush_stalls %0d", flush_stalls);
  endtask

  task automatic run_hot();
    longint flush_cycles;
    longint flush_stalls;
    power_on();
    configure();
    flush_run(1, flush_cycles, flush_stalls);
    $display("FIGURE hot_flush_cycles %0d", flush_cycles);
    $display("FIGURE hot_flush_stalls %0d", flush_stalls);
  endtask

  // registers, reset values and isolated descriptors
  task automatic run_latency();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    station_t entry;
    logic [47:0] mac;
    power_on();
    read_id("after power-on");
    apb_expect(REG_CTRL, 32'h0, '1);
    apb_expect(REG_TICK, 32'd1024, '1);
    apb_expect(REG_AGE_PERIOD, 32'h0, '1);
    apb_expect(REG_LOSS, 32'h0, '1);
    apb_expect(REG_BLOCKED_LO, 32'h0, '1);
    apb_expect(REG_MEP_LOST_HI, 32'h0, '1);
    apb_expect(REG_IRQ_STATUS, 32'h1, 32'h7);
    if (differs(apb_irq, 1'b1)) begin
      apb_write(REG_IRQ_ENABLE, 32'h1);
      cycles(8);
      if (differs(apb_irq, 1'b1)) fail("core-reset interrupt enabled but apb_irq low");
    end
    apb_access(0, 12'h04C, 0, rdata, error, aborted);
    if (!error) fail("read of unmapped address 0x04C did not get PSLVERR");
    apb_access(1, 12'hFFC, 32'h1, rdata, error, aborted);
    if (!error) fail("write of unmapped address 0xFFC did not get PSLVERR");
    apb_write(REG_AGE_PERIOD, 32'h00A5_5A5A);
    apb_expect(REG_AGE_PERIOD, 32'h00A5_5A5A, 32'h00FF_FFFF);
    apb_write(REG_AGE_PERIOD, 32'h0);
    apb_write(REG_TICK, 32'h0000_1234);
    apb_expect(REG_TICK, 32'h0000_1234, 32'h0000_FFFF);
    apb_write(REG_TICK, 32'h0000_0010);
    apb_expect(REG_TICK, 32'h0000_0010, 32'h0000_FFFF);
    apb_write(REG_TICK, 32'd1024);
    apb_write(REG_FDB_ADDR, 32'h0000_0ABD);
    apb_expect(REG_FDB_ADDR, 32'h0000_0ABD, 32'h0000_0FFF);
    apb_write(REG_MEP_DATA_HI, 32'hDEAD_BEEF);
    apb_expect(REG_MEP_DATA_HI, 32'hDEAD_BEEF, '1);
    configure();
    apb_expect(REG_CTRL, 32'h1, 32'h3);
    apb_expect(REG_RINGMASK_LO, 32'h0060_9C30, '1);
    for (int i = 0; i < 6; i++) begin
      logic [15:0] record;
      vlan_read(vids[i], record);
      if (differs(record, records[i])) fail($sformatf("VLAN %0d reads %h, written %h", vids[i], record, records[i]));
    end

    // static and learned stations on every bank
    make_pool(64, 12'd10, 1, 0, 0);
    for (int i = 0; i < 4; i++) begin
      entry = '{present: 1'b1, port: i[1:0], fixed: 1'b1, age: 1'b0};
      fdb_write(fe_keys::slot(traffic.pool[i].vid, traffic.pool[i].mac), 2'd0, fe_keys::word(fe_keys::key(traffic.pool[i].vid, traffic.pool[i].mac), entry));
      model.install(fe_keys::key(traffic.pool[i].vid, traffic.pool[i].mac), entry, cycle);
    end
    for (int i = 4; i < 64; i++) offer(traffic.pool[i].port, make_desc(BROADCAST, traffic.pool[i].mac, traffic.pool[i].vid), 0);
    wait_quiet();
    for (int i = 0; i < 2; i++) check_bucket(fe_keys::slot(traffic.pool[i].vid, traffic.pool[i].mac));

    // one descriptor at a time, uncontended
    worst_latency = 0;
    latency_range = '{'{-1, -1}, '{-1, -1}};
    uncontended = 1;
    for (int n = 0; n < 48; n++) begin
      int port;
      port = n % 4;
      offer(port, random_desc(n % 3 == 0), 0);
      wait_quiet_short();
    end

    // every source to every bank, with its DA and SA lookups in either half
    for (int port = 0; port < 4; port++)
      for (int da_bank = 0; da_bank < 5; da_bank++)
        for (int sa_bank = 0; sa_bank < 4; sa_bank++) begin
          logic [47:0] da;
          da = BROADCAST;
          if (da_bank < 4) da = sa_bank % 2 == 0 ? station_in_bank(da_bank) : mac_in_bank(12'd10, da_bank);
          offer(port, make_desc(da, mac_in_bank(12'd10, sa_bank), 12'd10), 0);
          wait_quiet_short();
        end
    uncontended = 0;
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE latency_near_cycles %0d", latency_range[0][1]);
    $display("FIGURE latency_far_cycles %0d", latency_range[1][1]);
    $display("uncontended latency: %0d to %0d cycles within a half, %0d to %0d across a link",
             latency_range[0][0], latency_range[0][1], latency_range[1][0], latency_range[1][1]);
    if (worst_latency > 13) fail($sformatf("uncontended latency %0d cycles", worst_latency));
    if (worst_latency < 3) fail($sformatf("latency of %0d cycles is not believable", worst_latency));
    lookups_beside_a_learn();

    // station moves, refreshes and a static source
    mac = traffic.pool[8].mac;
    offer(2, make_desc(BROADCAST, mac, 12'd10), 0);
    wait_quiet_short();
    offer(1, make_desc(mac, traffic.pool[0].mac, 12'd10), 0);
    wait_quiet_short();
    offer(3, make_desc(BROADCAST, traffic.pool[1].mac, 12'd10), 0);
    wait_quiet();
    full_buckets();
    check_counters();

    // bench runs are limited to twelve, so this run also covers the records of one VLAN word
    // and the hairpin filter
    records_of_one_word();
    check_counters();
    hairpin_filter();
    check_counters();
  endtask

  // A group DA leaves the SA lookup alone on the way to the result. It meets a learn write of
  // another bucket of bank 0 at every offset and may lose one cycle, to the learn in the
  // crossbar or to its write, since a read waits for a modify step of its own bucket only.
  task automatic lookups_beside_a_learn();
    logic [9:0] slot;
    logic [47:0] station[2];
    longint alone;
    slot = 10'h080;
    worst_latency = 0;
    for (int offset = -1; offset < 20; offset++) begin
      for (int i = 0; i < 2; i++) begin
        while (!slot_empty(slot)) slot = slot + 10'd1;
        station[i] = mac_in_slot(12'd10, slot);
        slot = slot + 10'd1;
      end
      if (offset >= 0) offer(1, make_desc(BROADCAST, station[0], 12'd10), cycle + 2);
      offer(2, make_desc(BROADCAST, station[1], 12'd10), cycle + 2 + offset);
      wait_quiet_short();
      if (offset < 0) begin
        alone = worst_latency;
        worst_latency = 0;
      end
    end
    if (worst_latency > alone + 1)
      fail($sformatf("a lookup beside a learn write of another bucket took %0d cycles, %0d alone", worst_latency, alone));
  endtask

  function automatic logic [47:0] mac_in_slot(logic [11:0] vid, logic [9:0] slot);
    logic [47:0] mac;
    mac = random_unicast();
    while (fe_keys::slot(vid, mac) != slot) mac = random_unicast();
    return mac;
  endfunction

  function automatic logic [47:0] mac_in_bank(logic [11:0] vid, int bank);
    logic [47:0] mac;
    mac = random_unicast();
    while (fe_keys::slot(vid, mac) >> 8 != bank) mac = random_unicast();
    return mac;
  endfunction

  // a station of the pool whose bucket is in the bank
  function automatic logic [47:0] station_in_bank(int bank);
    int first;
    first = random_below(traffic.pool.size());
    for (int i = 0; i < traffic.pool.size(); i++) begin
      station_key_t station_key;
      station_key = traffic.pool[(first + i) % traffic.pool.size()];
      if (fe_keys::slot(station_key.vid, station_key.mac) >> 8 == bank) return station_key.mac;
    end
    fail($sformatf("no station of the pool in bank %0d", bank));
    return BROADCAST;
  endfunction

  function automatic bit slot_empty(logic [9:0] slot);
    foreach (model.slot_members[slot][i]) if (model.slot_members[slot][i].maybe_present()) return 0;
    return 1;
  endfunction

  // a learned station of the port in another bank, as a source that refreshes nothing
  function automatic int own_source(int port, int bank);
    for (int k = 10; k < traffic.pool.size(); k++)
      if (traffic.pool[k].port == port && fe_keys::slot(traffic.pool[k].vid, traffic.pool[k].mac) >> 8 != bank) return k;
    fail($sformatf("no learned station of port %0d outside bank %0d", port, bank));
    return 0;
  endfunction

  task automatic expect_discards(input int expected[4]);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      apb_read(REG_CNT + 12'h20 * b + 12'h14, value);
      if (differs(value, expected[b])) fail($sformatf("CNT bank %0d discarded %0d learns, expected exactly %0d", b, value, expected[b]));
    end
  endtask

  // one bucket per bank filled by learns, the station of way 3 moves, then new stations find no room
  task automatic full_buckets();
    logic [9:0] slot[4];
    logic [47:0] mac[4][6];
    int two[4] = '{2, 2, 2, 2};
    for (int b = 0; b < 4; b++) begin
      slot[b] = {b[1:0], 8'h40};
      while (!slot_empty(slot[b])) slot[b] = slot[b] + 10'd1;
      for (int i = 0; i < 6; i++) mac[b][i] = mac_in_slot(12'd10, slot[b]);
      for (int i = 0; i < 4; i++) offer((b + 1) % 4, make_desc(BROADCAST, mac[b][i], 12'd10), 0);
    end
    wait_quiet();

    // the lookup loads the bucket copy, the move writes one way, the next lookup must see the move
    for (int w = 3; w >= 0; w--) begin
      for (int b = 0; b < 4; b++) offer((b + 2) % 4, make_desc(mac[b][w], traffic.pool[own_source((b + 2) % 4, b)].mac, 12'd10), 0);
      wait_quiet_short();
      for (int b = 0; b < 4; b++) offer((b + 3) % 4, make_desc(BROADCAST, mac[b][w], 12'd10), 0);
      wait_quiet();
      for (int b = 0; b < 4; b++) offer((b + 2) % 4, make_desc(mac[b][w], traffic.pool[own_source((b + 2) % 4, b)].mac, 12'd10), 0);
      wait_quiet_short();
    end

    // no learn was discarded before in this run, so the counts are exact
    for (int b = 0; b < 4; b++) begin
      offer(b, make_desc(BROADCAST, mac[b][4], 12'd10), 0);
      offer(b, make_desc(BROADCAST, mac[b][5], 12'd10), 0);
    end
    wait_quiet();
    expect_discards(two);

    // management reads of a bank while lookups of the same bucket run
    for (int n = 0; n < 60; n++)
      for (int p = 0; p < 4; p++)
        offer(p, make_desc(n % 2 == 0 ? mac[2][n % 4] : traffic.pool[n].mac, traffic.pool[own_source(p, -1)].mac, 12'd10), cycle + 3 * n);
    for (int w = 0; w < 4; w += 3) begin
      logic [63:0] word;
      station_t entry;
      entry = '{present: 1'b1, port: 2'd1, fixed: 1'b0, age: 1'b1};
      fdb_read(slot[2], w[1:0], word);
      if (differs(word, fe_keys::word(fe_keys::key(12'd10, mac[2][w]), entry)))
        fail($sformatf("FDB read of bucket %0d way %0d under traffic: %h", slot[2][7:0], w, word));
    end
    wait_quiet();
  endtask

  task automatic wait_quiet_short();
    longint limit;
    limit = cycle + 2000;
    while (model.in_flight() > 0 || offers[0].size() + offers[1].size() + offers[2].size() + offers[3].size() > 0) begin
      cycles(1);
      if (cycle > limit) begin
        fail("descriptor got no result");
        return;
      end
    end
    cycles(20);
  endtask

  // a read must never write: every rw register read twice after other reads and writes,
  // while the registers that steer the core are written with the values they hold
  task automatic registers_stand(input logic [31:0] irq_enable, input logic [31:0] tick, input logic [63:0] ring_mask);
    logic [11:0] address[13] = '{REG_IRQ_ENABLE, REG_AGE_PERIOD, REG_TICK, REG_RINGMASK_LO, REG_RINGMASK_HI, REG_FDB_ADDR,
                                 REG_FDB_DATA_LO, REG_FDB_DATA_HI, REG_VLAN_ADDR, REG_VLAN_DATA, REG_MEP_ADDR, REG_MEP_DATA_LO, REG_MEP_DATA_HI};
    logic [31:0] mask[13] = '{32'h7, 32'h00FF_FFFF, 32'hFFFF, '1, '1, 32'hFFF, '1, '1, 32'hFFF, 32'hFFFF, 32'h3F, '1, '1};
    logic [31:0] value[13];
    foreach (address[i]) value[i] = random32() & mask[i];
    value[0] = irq_enable;
    value[2] = tick;
    value[3] = ring_mask[31:0];
    value[4] = ring_mask[63:32];
    foreach (address[i]) apb_write(address[i], value[i]);
    apb_expect(REG_CTRL, 32'h1, '1);
    foreach (address[i]) begin
      apb_expect(address[i], value[i], mask[i]);
      apb_expect(address[i], value[i], mask[i]);
    end
    apb_expect(REG_CTRL, 32'h1, '1);
    apb_write(REG_AGE_PERIOD, 32'h0);
  endtask

  // Each source sends one request a descriptor (a group DA, and a group SA that learns nothing) to
  // one bank at the highest rate. Two credits in a loop of four cycles carry one request every second
  // cycle into the top and into the bank, and the link's loop is shorter, so a credit missing at any
  // queue lowers the rate. The sources take a different bank in each round, so that every queue and
  // both links are used.
  localparam int RATE_WINDOW = 200;

  task automatic full_credit_rates(input string after);
    logic [11:0] lane_vid[4] = '{12'd50, 12'd20, 12'd10, 12'd30};
    longint start;
    longint counted[4];
    for (int round = 0; round < 4; round++) begin
      start = cycle + 4;
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < RATE_WINDOW / 2 + 40; n++) begin
          logic [47:0] group;
          group = mac_in_bank(lane_vid[n % 4], (p + round) % 4);
          group[40] = 1'b1;
          offer(p, make_desc(BROADCAST, group, lane_vid[n % 4]), start);
        end
      while (cycle < start + 40) cycles(1);
      foreach (counted[p]) counted[p] = accepted_count[p];
      cycles(RATE_WINDOW);
      for (int p = 0; p < 4; p++) begin
        counted[p] = accepted_count[p] - counted[p];
        if (counted[p] != RATE_WINDOW / 2)
          fail($sformatf("after %s, port %0d accepted %0d descriptors to bank %0d in %0d cycles, expected %0d",
                         after, p, counted[p], (p + round) % 4, RATE_WINDOW, RATE_WINDOW / 2));
      end
      wait_quiet_short();
    end
  endtask

  // Random chain inputs for as many cycles as the longest chain may hold flops leave every flop of a
  // netlist at random, the credit counters and queue pointers among them, and only the resets bring
  // the core back. In the RTL, which has no chains, the shift only opens every clock gate. Both resets
  // are asserted before test_mode falls, since test_mode holds the slices out of reset.
  localparam int SHIFT_CYCLES = 1000;

  task automatic shift_then_reset();
    ready_allowed = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      scan_in = {random32(), random32()};
      cycles(1);
    end
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    model.clear();
    foreach (first_visible[p]) first_visible[p] = -1;
    cycles(1);
    test_mode = 1'b0;
    power_on();
  endtask

  // memory test
  task automatic run_mbist(input bit faulty);
    longint start;
    longint done_at;
    string pattern;
    logic [4:0] expected;
    power_on();
    expected = '0;
    if (faulty) begin
      if (!$value$plusargs("sram_fault=%s", pattern)) begin
        fail("mbist_fault run needs +sram_fault=INSTANCE");
        return;
      end
      expected = alternatives_fail(pattern);

      // a bridged cell is found by the checkerboard background alone
      if ($value$plusargs("sram_bridge=%s", pattern)) expected = expected | alternatives_fail(pattern);
    end
    cycles(5);
    mbist_en = 1'b1;
    start = cycle;
    done_at = -1;
    while (cycle < start + 12000) begin
      cycles(1);
      if (!differs(mbist_done, 1'b1)) begin
        done_at = cycle;
        break;
      end
    end
    if (done_at < 0) begin
      fail("mbist_done never rose");
      return;
    end
    $display("FIGURE mbist_cycles %0d", done_at - start);
    if (done_at - start > 6000) fail($sformatf("MBIST took %0d cycles", done_at - start));
    cycles(4);
    if (differs(mbist_fail, expected)) fail($sformatf("mbist_fail = %b, expected %b", mbist_fail, expected));
    if (faulty) begin
      coupled_cell_in_each_way(expected);
      return;
    end
    apb_expect(REG_STATUS, 32'h40, 32'h40);

    // leaving the test through a core reset clears what it left behind
    mbist_en = 1'b0;
    cycles(3);
    core_reset_pulse();
    cycles(4);
    wait_clear_done();
    if (differs({mbist_done, mbist_fail}, '0)) fail($sformatf("MBIST outputs not cleared by reset: done %b fail %b", mbist_done, mbist_fail));
    for (int i = 4; i < 6; i++) begin
      logic [15:0] record;
      vlan_read(vids[i], record);
      if (differs(record, '0)) fail($sformatf("VLAN %0d reads %h after reset", vids[i], record));
    end
    for (int m = 63; m < 64; m++) begin
      logic [63:0] word;
      mep_read(m, word);
      if (differs({word[39], word[0]}, 2'b00)) fail($sformatf("MEP %0d reads %h after reset", m, word));
    end
    check_bucket(10'h3FF);
    configure();
    full_credit_rates("memory test");
    make_pool(256, 12'd10, 2, 0, 0);
    learn_pool();
    paced_traffic(cycle, 3, 100, 0);
    wait_quiet();
    sample_buckets(1);
    check_counters();

    // from scan shift back to traffic
    shift_then_reset();
    configure();
    full_credit_rates("scan shift");
    make_pool(64, 12'd10, 1, 0, 0);
    learn_pool();
    paced_traffic(cycle, 3, 40, 0);
    wait_quiet();
    check_counters();
  endtask

  // Further tests after a core reset, each with a coupled cell in one way of every slice, which
  // only the solid background finds. Each way has its own write enable, so each takes a turn.
  task automatic coupled_cell_in_each_way(input logic [4:0] faulty);
    longint start;
    for (int way = 0; way < 4; way++) begin
      mbist_en = 1'b0;
      cycles(3);
      core_reset_pulse();
      cycles(4);
      wait_clear_done();
      if (differs({mbist_done, mbist_fail}, '0)) fail($sformatf("MBIST outputs not cleared by reset: done %b fail %b", mbist_done, mbist_fail));
      fe_sram_faults::coupled_ways = 4'b0001 << way;
      mbist_en = 1'b1;
      start = cycle;
      while (differs(mbist_done, 1'b1) && cycle < start + 12000) cycles(1);
      if (differs(mbist_done, 1'b1)) fail($sformatf("mbist_done never rose with coupled cells in way %0d", way));
      cycles(4);
      if (differs(mbist_fail, faulty | 5'b01111)) fail($sformatf("mbist_fail = %b with a coupled cell in way %0d of every slice", mbist_fail, way));
    end
    fe_sram_faults::coupled_ways = '0;
  endtask

  // each slash-separated alternative fails its slice's controller, or the top's when it names no slice
  function automatic logic [4:0] alternatives_fail(string pattern);
    logic [4:0] expected;
    string alternative;
    int from;
    bit named;
    expected = '0;
    from = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "/") begin
        alternative = pattern.substr(from, i - 1);
        named = 0;
        for (int k = 0; k < 4; k++) begin
          if (contains(alternative, $sformatf("u_slice%0d", k))) begin
            expected[k] = 1'b1;
            named = 1;
          end
        end
        if (!named) expected[4] = 1'b1;
        from = i + 1;
      end
    end
    return expected;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() > text.len()) return 0;
    for (int i = 0; i + part.len() <= text.len(); i++) if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // steady random traffic running beside a test
  function automatic void background_traffic();
    if (background && ready_allowed && cycle % background_period == 0) begin
      for (int p = 0; p < 4; p++) if (offers[p].size() < 4) offer(p, random_desc(random_below(100) < 30), 0);
    end
  endfunction

  // clk registers that software writes and reads back, CTRL aside
  logic [11:0] core_settings[12] = '{REG_AGE_PERIOD, REG_TICK, REG_RINGMASK_LO, REG_RINGMASK_HI, REG_FDB_ADDR, REG_FDB_DATA_LO,
                                     REG_FDB_DATA_HI, REG_VLAN_ADDR, REG_VLAN_DATA, REG_MEP_ADDR, REG_MEP_DATA_LO, REG_MEP_DATA_HI};

  function automatic logic [31:0] setting_mask(logic [11:0] address);
    case (address)
      REG_AGE_PERIOD: return 32'h00FF_FFFF;
      REG_TICK, REG_VLAN_DATA: return 32'h0000_FFFF;
      REG_FDB_ADDR, REG_VLAN_ADDR: return 32'h0000_0FFF;
      REG_MEP_ADDR: return 32'h0000_003F;
      default: return '1;
    endcase
  endfunction

  function automatic logic [31:0] setting_reset(logic [11:0] address);
    return address == REG_TICK ? 32'd1024 : 32'h0;
  endfunction

  // every setting away from its reset value before a core reset, with no table command
  task automatic load_core_settings();
    logic [31:0] value[12];
    logic [63:0] masks;
    foreach (core_settings[i]) begin
      value[i] = random32() & setting_mask(core_settings[i]);
      if (value[i] == setting_reset(core_settings[i])) value[i] = value[i] ^ 32'h1;
      apb_write(core_settings[i], value[i]);
      if (core_settings[i] == REG_RINGMASK_LO) masks[31:0] = value[i];
      if (core_settings[i] == REG_RINGMASK_HI) masks[63:32] = value[i];
    end
    foreach (core_settings[i]) apb_expect(core_settings[i], value[i], setting_mask(core_settings[i]));
    for (int i = 0; i < 16; i++) model.ring_mask[i] = masks[4*i +: 4];
  endtask

  task automatic expect_setting_reset(input logic [11:0] address);
    apb_expect(address, setting_reset(address), setting_mask(address));
  endtask

  task automatic first_access_after_core_reset();
    logic [31:0] rdata;
    bit error;
    bit aborted;

    // in the first pclk cycle after the release the core may still be in reset as pclk sees it
    apb_access(0, REG_CTRL, 0, rdata, error, aborted);
    if (!error && differs(rdata[1:0], 2'b00)) fail($sformatf("CTRL reads %h right after core reset", rdata));
    read_id("right after core reset");
    apb_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
  endtask

  task automatic core_reset_checks();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    logic [15:0] record;
    logic [63:0] word;
    station_t entry;
    station_key_t station_key;
    logic [47:0] destination;

    // The VLAN pair is read back first, since the table write below uses it. That write must still
    // meet the clear, so the other settings are read after it.
    for (int tries = 0; tries < 64; tries++) begin
      apb_access(0, REG_VLAN_ADDR, 0, rdata, error, aborted);
      if (!error) break;
    end
    if (error) fail("VLAN_ADDR read kept getting PSLVERR after reset");
    else if (differs(rdata & setting_mask(REG_VLAN_ADDR), setting_reset(REG_VLAN_ADDR)))
      fail($sformatf("VLAN_ADDR reads %h after core reset, expected %h", rdata, setting_reset(REG_VLAN_ADDR)));
    expect_setting_reset(REG_VLAN_DATA);

    // the table write right after reset waits for the clear and survives it
    apb_write_retry(REG_VLAN_ADDR, 32'd4095);
    apb_write(REG_VLAN_DATA, 32'h0000_1A5F);
    apb_write(REG_VLAN_CMD, 32'd2);
    model.vlan[4095] = 16'h1A5F;
    vlan_read(12'd4095, record);
    if (differs(record, 16'h1A5F)) fail($sformatf("VLAN 4095 written right after reset reads %h", record));
    if (differs(desc_ready, '0)) fail($sformatf("descriptors accepted again before enable: ready %b", desc_ready));
    apb_expect(REG_STATUS, 32'h0, 32'h3);
    apb_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h7);
    cycles(8);
    if (differs(apb_irq, 1'b1)) fail("apb_irq low with IRQ_STATUS.core_reset set and enabled");
    apb_write(REG_IRQ_STATUS, 32'h1);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
    apb_expect(REG_CTRL, 32'h0, 32'h3);
    apb_expect(REG_BLOCKED_LO, 32'h0, '1);
    foreach (core_settings[i])
      if (core_settings[i] != REG_VLAN_ADDR && core_settings[i] != REG_VLAN_DATA) expect_setting_reset(core_settings[i]);
    for (int k = 0; k < 5; k++) apb_expect(REG_CNT + 12'h4 * k, 32'h0, '1);

    // tables are empty again
    for (int i = 0; i < 2; i++) begin
      vlan_read(vids[i], record);
      if (differs(record, '0)) fail($sformatf("VLAN %0d reads %h after core reset", vids[i], record));
    end
    if (traffic.pool.size() > 0) for (int i = 0; i < 1; i++) begin
      station_key = traffic.pool[random_below(traffic.pool.size())];
      check_bucket(fe_keys::slot(station_key.vid, station_key.mac));
    end
    mep_read(3, word);
    if (differs(word[0], 1'b0)) fail($sformatf("MEP 3 enabled after core reset: %h", word));

    // a station written right after the clear is found by traffic
    station_key.mac = random_unicast();
    entry = '{present: 1'b1, port: 2'd1, fixed: 1'b1, age: 1'b0};
    fdb_write(fe_keys::slot(12'd10, station_key.mac), 2'd1, fe_keys::word(fe_keys::key(12'd10, station_key.mac), entry));
    model.install(fe_keys::key(12'd10, station_key.mac), entry, cycle);
    configure();
    model.vlan[4095] = 16'h1A5F;
    vlan_write(12'd4095, 16'h1A5F);
    for (int p = 0; p < 4; p++) offer(p, make_desc(station_key.mac, random_unicast(), 12'd10), 0);
    for (int p = 0; p < 4; p++) begin
      destination = random_unicast();
      offer(p, make_desc(destination, random_unicast(), 12'd4095), 0);
    end
  endtask

  task automatic run_core_reset();
    real offset;
    power_on();
    configure();
    make_pool(256, 12'd10, 2, 0, 0);
    learn_pool();
    load_core_settings();
    for (int p = 0; p < 4; p++) offer(p, make_desc(BROADCAST, random_unicast(), 12'd10), 0);
    background = 1;
    expect_no_sweep(cycle + 300);

    // mid-traffic, off both clock edges
    offset = (random_below(1000) + 1) * clk_period / 1001.0;
    #(offset);
    background = 0;
    fork
      core_reset_pulse();
      begin
        #60;
        check_during_core_reset();
      end
    join
    foreach (offers[p]) offers[p].delete();
    for (int p = 0; p < 4; p++) offer(p, make_desc(BROADCAST, random_unicast(), 12'd10), 0);
    first_access_after_core_reset();

    // IRQ_ENABLE is a pclk register and keeps what configure wrote
    apb_expect(REG_IRQ_ENABLE, 32'h7, 32'h7);
    core_reset_checks();
    background = 1;
    expect_no_sweep(cycle + 600);
    background = 0;
    wait_quiet();
    full_credit_rates("a core reset in traffic");
    check_counters();
    reads_cut_by_core_reset();
  endtask

  task automatic check_during_core_reset();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(0, REG_CTRL, 0, rdata, error, aborted);
    if (!error) fail("CTRL read during core reset did not get PSLVERR");
    read_id("during core reset");
  endtask

  // A read of a clk register cut by a core reset ends with PSLVERR, or OKAY with what the register
  // held. The reset falls at steps over the whole access, 2 ns apart over the last two pclk cycles
  // before PREADY, where the acknowledge may already be on its way to pclk, and 6 ns apart elsewhere.
  // Each step starts from the previous step's reset while the clear still runs, so STATUS holds
  // clear_busy and a read that ends OKAY shows clear_busy or core_in_reset.
  localparam logic [31:0] CUT_TICK = 32'h0000_1234;

  function automatic bit cut_read_allowed(logic [11:0] address, logic [31:0] value);
    if (address == REG_TICK) return !differs(value, CUT_TICK);
    return value[0] === 1'b1 || !differs(value, 32'h2);
  endfunction

  // The access phase begins on the same pclk edge of the eight that one clk phase pattern spans,
  // so that every step sees the crossing in the same phase.
  task automatic read_cut_by_core_reset(input logic [11:0] address, input real delay, output logic [31:0] rdata,
                                        output bit error, output int taken);
    bit aborted;
    apb_write_retry(REG_TICK, CUT_TICK);
    do @(pclk_sample); while (pclk_cycle % 8 != 7);
    fork
      apb_access(0, address, 0, rdata, error, aborted);
      if (delay >= 0) begin
        @(posedge apb_penable);
        #(delay);
        core_reset_pulse();
      end
    join
    taken = apb_access_cycles;
  endtask

  task automatic reads_cut_by_core_reset();
    logic [11:0] address[2] = '{REG_TICK, REG_STATUS};
    logic [31:0] rdata;
    bit error;
    int taken;
    real ready_at;
    real delay;
    int steps;
    int refused;
    int wrong;
    string first_wrong;
    core_reset_pulse();
    foreach (address[r]) begin
      read_cut_by_core_reset(address[r], -1, rdata, error, taken);
      if (error || !cut_read_allowed(address[r], rdata))
        fail($sformatf("read of %h alone after a core reset: %h, PSLVERR %b", address[r], rdata, error));
      ready_at = (taken - 1) * pclk_period;
      steps = 0;
      refused = 0;
      wrong = 0;
      delay = 0.0;
      while (delay < ready_at + pclk_period) begin
        read_cut_by_core_reset(address[r], delay, rdata, error, taken);
        steps++;
        if (error) refused++;
        if (!error && !cut_read_allowed(address[r], rdata)) begin
          if (wrong == 0) begin
            first_wrong = $sformatf("%.1f ns", ready_at - delay);
            fail($sformatf("read of %h with a core reset falling %.1f ns before PREADY ended OKAY with %h", address[r],
                           ready_at - delay, rdata));
          end
          wrong++;
        end
        delay += delay >= ready_at - 2 * pclk_period - 4.0 && delay < ready_at + 4.0 ? 2.0 : 6.0;
      end
      $display("read of %h cut by a core reset at %0d steps: %0d PSLVERR, %0d OKAY with another value", address[r], steps, refused, wrong);
      if (wrong > 1) fail($sformatf("read of %h cut by a core reset ended OKAY with another value at %0d of %0d steps, from %s before PREADY",
                                    address[r], wrong, steps, first_wrong));
    end
    wait_clear_done();
  endtask

  // an apb reset alone, then in every cycle of one crossing transfer
  task automatic run_apb_reset();
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] second;
    bit error;
    bit aborted;
    int transfer_cycles;
    longint begin_cycle;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int step;
    power_on();
    configure();
    apb_write(REG_AGE_PERIOD, 32'h0000_0321);
    make_pool(256, 12'd10, 2, 0, 0);
    foreach (traffic.pool[i]) traffic.pool[i].port = i % 3;
    learn_pool();
    background = 1;
    cycles(200);

    // pclk domain alone in mid-traffic
    #(7.3);
    presetn = 1'b0;
    #(apb_reset_ns);
    presetn = 1'b1;
    read_id("right after apb reset");
    apb_expect(REG_AGE_PERIOD, 32'h0000_0321, '1);
    apb_expect(REG_IRQ_ENABLE, 32'h0, '1);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
    apb_expect(REG_CTRL, 32'h1, 32'h3);
    background = 0;
    wait_quiet();
    background = 1;

    // length of an undisturbed crossing write
    begin_cycle = pclk_cycle;
    apb_write(REG_AGE_PERIOD, 32'h0000_0100);
    transfer_cycles = pclk_cycle - begin_cycle - 1;
    if (transfer_cycles < 2 || transfer_cycles > 40) fail($sformatf("crossing write took %0d pclk cycles", transfer_cycles));
    previous = 32'h0000_0100;
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      written = 32'h0000_0200 + offset;
      fork
        apb_access(1, REG_AGE_PERIOD, written, rdata, error, aborted);
        begin
          @(posedge pclk);
          repeat (offset) @(posedge pclk);
          #(9.1);
          presetn = 1'b0;
          #(apb_reset_ns);
          presetn = 1'b1;
        end
      join
      apb_read(REG_AGE_PERIOD, rdata);
      apb_read(REG_AGE_PERIOD, second);
      if (differs(rdata, second)) fail($sformatf("AGE_PERIOD reads %h then %h after apb reset at offset %0d", rdata, second, offset));
      if (differs(rdata, previous) && differs(rdata, written))
        fail($sformatf("AGE_PERIOD reads %h after apb reset at offset %0d, expected %h or %h", rdata, offset, previous, written));
      if (offset >= transfer_cycles - 1 && differs(rdata, written))
        fail($sformatf("write acknowledged towards pclk was lost by the apb reset at offset %0d", offset));
      previous = rdata;
    end

    // a flush request must take effect at most once
    background = 0;
    wait_quiet();
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      longint flush_start;
      fe_span span;
      status(status_before);
      flush_start = cycle;
      fork
        apb_access(1, REG_FLUSH, 32'h8, rdata, error, aborted);
        begin
          @(posedge pclk);
          repeat (offset) @(posedge pclk);
          #(9.1);
          presetn = 1'b0;
          #(apb_reset_ns);
          presetn = 1'b1;
        end
      join
      span = model.flush(4'h8, flush_start);
      cycles(100);
      status(status_after);
      step = (status_after[5:4] - status_before[5:4]) & 3;
      if (unknown({status_before[5:4], status_after[5:4]})) fail($sformatf("epoch unknown around the apb reset at offset %0d", offset));
      if (step > 1) fail($sformatf("flush request repeated by the apb reset at offset %0d: epoch %0d to %0d", offset, status_before[5:4], status_after[5:4]));
      if (offset >= transfer_cycles - 1 && step != 1)
        fail($sformatf("acknowledged flush request lost by the apb reset at offset %0d", offset));
    end
    background = 1;
    cycles(200);
    background = 0;
    wait_quiet();
    apb_write(REG_IRQ_ENABLE, 32'h7);
    check_counters();
  endtask

  task automatic run_both_resets();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    power_on();
    configure();
    make_pool(256, 12'd10, 2, 0, 0);
    learn_pool();
    background = 1;
    cycles(250);

    // both asserted together, each released after its own minimum
    #(2.9);
    background = 0;
    fork
      core_reset_pulse();
      begin
        presetn = 1'b0;
        #(apb_reset_ns);
        presetn = 1'b1;
        read_id("after apb reset with the core in reset");
        apb_access(0, REG_CTRL, 0, rdata, error, aborted);
        if (!error) fail("CTRL read with the core in reset did not get PSLVERR");
      end
    join
    foreach (offers[p]) offers[p].delete();
    for (int p = 0; p < 4; p++) offer(p, make_desc(BROADCAST, random_unicast(), 12'd10), 0);
    first_access_after_core_reset();
    core_reset_checks();
    background = 1;
    cycles(300);

    // both asserted and released together
    #(1.3);
    background = 0;
    presetn = 1'b0;
    core_reset_pulse();
    presetn = 1'b1;
    foreach (offers[p]) offers[p].delete();
    read_id("after both resets released together");
    apb_write(REG_IRQ_ENABLE, 32'h7);
    wait_clear_done();
    apb_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    core_reset_checks();
    background = 1;
    cycles(300);
    background = 0;
    wait_quiet();
    check_counters();
  endtask

  // ring protection
  longint quarter;
  logic [47:0] waiting[$];

  // port 0 is a ring port of the instances of VLANs 10 and 30, not of VLAN 20
  function automatic logic [11:0] waiting_vid(int n);
    if (n % 3 == 0) return 12'd10;
    if (n % 3 == 1) return 12'd20;
    return 12'd30;
  endfunction

  task automatic expect_loss(input int port, input longint last_ccm, input fe_span block_span, input fe_span flush_span,
                             input int most, output longint seen_at);
    logic [15:0] instances;
    int count[16];
    longint limit;
    logic [3:0] previous;
    previous = '0;
    instances = '0;
    foreach (model.ring_mask[i]) if (model.ring_mask[i][port]) instances[i] = 1'b1;
    foreach (count[i]) count[i] = 0;
    limit = last_ccm + 17 * quarter + 400;
    seen_at = -1;
    while (cycle < limit) begin
      cycles(1);
      while (raps_seen.size() > 0) begin
        raps_t request;
        request = raps_seen.pop_front();
        if (request.at < last_ccm + 13 * quarter) fail($sformatf("R-APS for instance %0d at %0d, before the loss could occur", request.instance_id, request.at));
        if (!instances[request.instance_id] || request.port != port[1:0])
          fail($sformatf("R-APS for instance %0d port %0d, expected port %0d in instances %b", request.instance_id, request.port, port, instances));
        count[request.instance_id]++;

        // a single loss is reported once per instance, lowest instance first
        if (most == 1 && seen_at >= 0 && request.instance_id <= previous)
          fail($sformatf("R-APS for instance %0d after instance %0d", request.instance_id, previous));
        previous = request.instance_id;
        if (seen_at < 0) begin
          seen_at = request.at;
          block_span.expiry = request.at;
          flush_span.expiry = request.at + FLUSH_BOUND;
        end
      end
      if (seen_at >= 0 && cycle > seen_at + 200) break;
    end
    for (int i = 0; i < 16; i++) begin
      if (instances[i] && (count[i] < 1 || count[i] > most)) fail($sformatf("%0d R-APS requests for instance %0d after loss on port %0d", count[i], i, port));
    end
    if (seen_at < 0) begin
      logic [63:0] word;
      logic [31:0] tick;
      apb_read(REG_TICK, tick);
      mep_read(port == 1 ? 0 : (port == 2 ? 1 : 5), word);
      $display("no loss seen on port %0d: TICK %h, MEP word %h", port, tick, word);
      block_span.expiry = cycle;
      flush_span.expiry = cycle + FLUSH_BOUND;
    end
  endtask

  // the loss is scheduled at the earliest cycle the specification allows
  task automatic lose_meps(input int meps[$], input int port, input int most);
    longint last_ccm;
    logic [63:0] value;
    fe_span block_span;
    fe_span flush_span;
    longint seen_at;
    longint idle_at;
    last_ccm = 0;
    foreach (meps[i]) begin
      ccm_active[meps[i]] = 0;
    end
    cycles(10);
    foreach (meps[i]) if (ccm_last[meps[i]] > last_ccm) last_ccm = ccm_last[meps[i]];
    while (cycle < last_ccm + 13 * quarter) cycles(1);
    value = model.blocked;
    foreach (model.ring_mask[i]) if (model.ring_mask[i][port]) value[4*i + port] = 1'b1;
    block_span = new(OPEN);
    model.change_blocked(value, cycle, block_span);
    flush_span = model.flush(4'b0001 << port, cycle);
    flush_span.expiry = OPEN;
    expect_loss(port, last_ccm, block_span, flush_span, most, seen_at);
    apb_expect(REG_LOSS, 32'b1 << port, 32'b1 << port);
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    if (differs(apb_irq, 1'b1)) fail("apb_irq low after a MEP loss");
    apb_write(REG_IRQ_STATUS, 32'h2);
    check_blocked();
    wait_flush_idle(seen_at + FLUSH_BOUND + 400, idle_at);
  endtask

  task automatic run_protection();
    logic [31:0] rdata;
    logic [63:0] word;
    bit error;
    bit aborted;
    int meps[$];
    longint limit;
    int refused;
    int accepted_clear;
    longint idle_at;
    power_on();
    configure();
    // a tick below the floor is held as written and counts 256 cycles
    apb_write(REG_TICK, 32'd16);
    apb_expect(REG_TICK, 32'd16, 32'h0000_FFFF);
    quarter = 256;

    // meps: 0 on port 1, 1 on port 2, 5 to 7 on port 0, 9 on port 3
    mep_write(0, 2'd1, 16'd1, 1);
    mep_write(1, 2'd2, 16'd0, 1);
    mep_write(5, 2'd0, 16'd1, 1);
    mep_write(6, 2'd0, 16'd1, 1);
    mep_write(7, 2'd0, 16'd1, 1);
    mep_write(9, 2'd3, 16'd1, 1);
    mep_write(12, 2'd3, 16'd1, 0);
    mep_read(5, word);
    if (differs({word[39], word[18:0]}, {1'b0, 16'd1, 2'd0, 1'b1})) fail($sformatf("MEP 5 reads %h", word));
    foreach (ccm_active[m]) ccm_active[m] = 0;
    foreach (ccm_last[m]) ccm_last[m] = 0;
    ccm_active[0] = 1;
    ccm_active[1] = 1;
    ccm_active[5] = 1;
    ccm_active[6] = 1;
    ccm_active[7] = 1;
    ccm_active[9] = 1;
    ccm_period = 2 * quarter;
    make_pool(512, 12'd10, 2, 0, 0);
    for (int i = 0; i < 256; i++) traffic.pool[i].vid = 12'd20;
    learn_pool();

    // the other meps stay alive through the first loss, which the exact MEP_LOST_LO read checks
    begin
      longint start;
      logic [63:0] masks;
      start = cycle;
      foreach (model.ring_mask[i]) masks[4*i +: 4] = model.ring_mask[i];
      registers_stand(32'h7, 32'd16, masks);
      while (cycle < start + 4 * quarter) cycles(1);
    end
    apb_expect(REG_LOSS, 32'h0, '1);
    apb_expect(REG_MEP_LOST_LO, 32'h0, '1);
    if (raps_seen.size() != 0) fail("R-APS request with every MEP alive");

    // loss on port 1 under traffic
    raps_ready_percent = 70;
    background = 1;
    background_period = 6;
    meps = '{0};
    lose_meps(meps, 1, 1);
    apb_expect(REG_MEP_LOST_LO, 32'h1, '1);

    // restore, then a refused unblock while the loss flag stands
    ccm_active[0] = 1;
    cycles(ccm_period + 200);
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
    apb_expect(REG_MEP_LOST_LO, 32'h0, 32'h1);
    apb_write(REG_IRQ_STATUS, 32'h4);
    apb_access(1, REG_BLOCK_CLR, {20'h0, 4'd1, 4'h0, 4'b0010}, rdata, error, aborted);
    if (!error) fail("BLOCK_CLR of a port with LOSS set was not refused");
    check_blocked();
    apb_write(REG_LOSS_CLR, 32'h2);
    apb_expect(REG_LOSS, 32'h0, 32'h2);
    block_change(0, 4'd1, 4'b0010);
    block_change(0, 4'd5, 4'b0010);
    check_blocked();
    block_change(1, 4'd7, 4'b0100);
    block_change(1, 4'd12, 4'b1001);
    check_blocked();
    block_change(0, 4'd7, 4'b0100);
    block_change(0, 4'd12, 4'b1001);
    check_blocked();

    // port 2 joins every instance that no configured vlan uses, so its loss asks for r-aps in 14 instances
    begin
      logic [63:0] masks;
      for (int i = 0; i < 16; i++) if (i != 1 && i != 3) model.ring_mask[i][2] = 1'b1;
      foreach (model.ring_mask[i]) masks[4*i +: 4] = model.ring_mask[i];
      apb_write(REG_RINGMASK_LO, masks[31:0]);
      apb_write(REG_RINGMASK_HI, masks[63:32]);
    end

    // loss of the meep on port 2 while unblocks of port 2 keep crossing
    ccm_active[1] = 0;
    cycles(10);
    limit = ccm_last[1] + 16 * quarter;
    while (cycle < ccm_last[1] + 12 * quarter) cycles(1);
    begin
      fe_span block_span;
      fe_span flush_span;
      logic [63:0] value;
      longint seen_at;
      value = model.blocked;
      foreach (model.ring_mask[i]) if (model.ring_mask[i][2]) value[4*i + 2] = 1'b1;
      block_span = new(OPEN);
      model.change_blocked(value, cycle, block_span);
      flush_span = model.flush(4'b0100, cycle);
      flush_span.expiry = OPEN;
      refused = 0;
      accepted_clear = 0;
      while (cycle < limit) begin
        int reported;
        reported = raps_seen.size();
        apb_access(1, REG_BLOCK_CLR, {20'h0, 4'd2, 4'h0, 4'b0100}, rdata, error, aborted);
        if (error) refused++;
        else accepted_clear++;
        if (!error && reported > 0) fail("BLOCK_CLR accepted after the loss was reported");
      end
      expect_loss(2, ccm_last[1], block_span, flush_span, 1, seen_at);
      if (refused == 0) fail("no BLOCK_CLR was refused after the loss");
      apb_expect(REG_LOSS, 32'h4, 32'h4);
      check_blocked();
      wait_flush_idle(cycle + FLUSH_BOUND + 400, idle_at);
    end
    apb_write(REG_IRQ_STATUS, 32'h7);

    // three meps of port 0 lost together while its learns wait behind hot traffic
    background = 0;
    wait_quiet();
    waiting.delete();
    for (int n = 0; n < 80; n++) begin
      waiting.push_back(random_unicast());
      offer(0, make_desc(BROADCAST, waiting[$], waiting_vid(n)), 0);
      for (int p = 1; p < 4; p++) offer(p, make_desc(traffic.pool[300].mac, random_unicast(), 12'd10), 0);
    end
    cycles(40);
    meps = '{5, 6, 7};
    fork
      lose_meps(meps, 0, 3);
      begin
        cycles(4);
        for (int n = 80; n < 280; n++) begin
          waiting.push_back(random_unicast());
          offer(0, make_desc(BROADCAST, waiting[$], waiting_vid(n)), 0);
          offer(1, make_desc(traffic.pool[300].mac, random_unicast(), 12'd10), 0);
        end
      end
    join
    apb_expect(REG_MEP_LOST_LO, 32'h0000_00E0, 32'h0000_00E0);
    wait_quiet();

    // nothing learned on port 0 before the loss may remain, in any VLAN
    foreach (waiting[i]) offer(1 + i % 3, make_desc(waiting[i], random_unicast(), waiting_vid(i)), 0);
    for (int i = 0; i < 40; i++) offer_to_station(1 + i % 3, 256, 12'd20);
    wait_quiet();
    for (int i = 0; i < 2; i++) check_bucket(fe_keys::slot(waiting_vid(i), waiting[i]));
    for (int i = 0; i < 2; i++) check_bucket(fe_keys::slot(traffic.pool[4 * i].vid, traffic.pool[4 * i].mac));
    ccm_period = 0;
    check_counters();
  endtask

  // flush requests that join a running sweep and pre-empt aging
  task automatic run_flush_join();
    longint requested[3];
    longint idle_at;
    longint start;
    fe_span age_span;
    logic [31:0] value;
    int sweeps;
    bit was_busy;
    power_on();
    configure();
    requests_at_sweep_end();
    join_at_each_step();
    make_pool(768, 12'd10, 2, 0, 0);
    learn_pool();

    // flushes of ports 0, 1 and 2 arriving 400 cycles apart, the last through the register
    paced_traffic(cycle + 10, 8, 220, 0);
    cycles(30);
    flush_request = 4'b0001;
    cycles(2);
    requested[0] = flush_request_cycle;
    cycles(400);
    flush_request = 4'b0010;
    cycles(2);
    requested[1] = flush_request_cycle;
    cycles(390);
    requested[2] = cycle;
    void'(model.flush(4'b0100, cycle));
    apb_write(REG_FLUSH, 32'h4);
    wait_sweep_end(requested[2], requested[2] + FLUSH_BOUND, idle_at);
    wait_quiet();
    for (int i = 0; i < 2; i++) check_bucket(fe_keys::slot(traffic.pool[i].vid, traffic.pool[i].mac));

    // flush arriving during an aging sweep
    make_pool(256, 12'd10, 2, 0, 0);
    learn_pool();
    age_span = new(OPEN);
    model.age(age_span);
    apb_write(REG_AGE_PERIOD, 32'h1);
    apb_write(REG_CTRL, 32'h3);
    start = cycle;
    forever begin
      status(value);
      if (!differs(value[3], 1'b1)) break;
      if (cycle > start + 3000) begin
        fail("aging sweep never started");
        break;
      end
    end
    paced_traffic(cycle, 10, 100, 1);
    flush_request = 4'b1000;
    cycles(2);
    requested[0] = flush_request_cycle;

    // the join leaves its end point in every bank, and the aging sweeps below must still cover all buckets
    cycles(150);
    flush_request = 4'b0100;
    cycles(2);
    requested[0] = flush_request_cycle;
    wait_sweep_end(requested[0], requested[0] + FLUSH_BOUND, idle_at);
    wait_quiet();
    while (cycle < requested[0] + FLUSH_BOUND) cycles(1);
    for (int i = 0; i < 60; i++) offer_to_station(i % 3, 256, 12'd10);
    wait_quiet();

    // with no traffic, two whole sweeps remove every learned station
    sweeps = 0;
    was_busy = 0;
    apb_write(REG_AGE_PERIOD, 32'h3);
    start = cycle;
    while (sweeps < 3 && cycle < start + 8000) begin
      status(value);
      if (unknown(value[3])) fail($sformatf("STATUS %h during aging", value));
      if (was_busy && !value[3]) sweeps++;
      was_busy = value[3];
    end
    if (sweeps < 3) fail("aging sweeps did not repeat");
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_AGE_PERIOD, 32'h0);
    age_span.expiry = cycle;
    foreach (model.stations[key]) begin
      fe_station entry;
      entry = model.stations[key];
      if (entry.maybe_present()) model.install(key, ABSENT, cycle);
    end
    cycles(400);
    for (int i = 0; i < 40; i++) offer_to_station(i % 4, 256, 12'd10);
    wait_quiet();
    for (int i = 0; i < 2; i++) check_bucket(fe_keys::slot(traffic.pool[i].vid, traffic.pool[i].mac));
    late_learn_across_four_flushes();
    learns_right_after_flush_requests();
    flush_among_stale_learns();
    check_counters();
  endtask

  // A flush request is issued in the cycle after it arrives when nothing holds it, so stations
  // sent right after it carry the new epoch and are learned. Requests 73 cycles apart meet
  // every phase of the eight-cycle spacing between issues. Bank 1 sees no other learn meanwhile.
  task automatic learns_right_after_flush_requests();
    logic [31:0] discarded[2];
    logic [9:0] slot;
    longint next;
    apb_read(REG_CNT + 12'h20 + 12'h14, discarded[0]);
    slot = 10'h100;
    next = cycle + 20;
    for (int n = 0; n < 8; n++) begin
      while (cycle < next) cycles(1);
      flush_request = 4'b1000;
      cycles(2);
      for (int k = 0; k < 4; k++) begin
        while (!slot_empty(slot)) slot = slot + 10'd1;
        offer(0, make_desc(BROADCAST, mac_in_slot(12'd10, slot), 12'd10), 0);
        slot = slot + 10'd1;
      end
      next = next + 73;
    end
    wait_quiet();
    apb_read(REG_CNT + 12'h20 + 12'h14, discarded[1]);
    if (differs(discarded[1], discarded[0])) fail($sformatf("%0d learns sent right after flush requests were discarded", discarded[1] - discarded[0]));
  endtask

  // A learn is stale at a bank whose epoch has moved on, and the bank drops it. A learn of the
  // epoch before the current one never holds back the next issue, so a flush request that meets
  // a stream of them at bank 0 is issued as it would be alone. Stations sent to banks 1 to 3
  // around the request are kept or dropped by the epoch of their VLAN read, so every round must
  // discard as many of them as the round without the stream. The request meets the stream at
  // eight offsets, so that it finds bank 0 in each phase of its read and write slots.
  task automatic flush_among_stale_learns();
    int alone;
    int among;
    stale_learn_round(0, 0, alone);
    if (alone == 0) fail("no station sent just before a flush request was discarded, so the rounds below miss the issue");
    for (int offset = 0; offset < 8; offset++) begin
      stale_learn_round(1, offset, among);
      if (among != alone)
        fail($sformatf("%0d learns discarded around a flush request among stale learns (offset %0d), %0d without them", among, offset, alone));
    end
  endtask

  task automatic stale_learn_round(input bit stale, input int offset, output int discarded);
    logic [31:0] start_count[4];
    logic [31:0] end_count;
    logic [47:0] station;
    logic [11:0] probe_vid[4] = '{12'd10, 12'd20, 12'd30, 12'd50};
    logic [9:0] slot[4];
    int bank;

    // learns of the current epoch held in three windows, more than bank 0 takes, or sources that learn nothing
    for (int b = 1; b < 4; b++) apb_read(REG_CNT + 12'h20 * b + 12'h14, start_count[b]);
    for (int p = 1; p < 4; p++) begin
      res_hold[p] = 1'b1;
      for (int n = 0; n < 3; n++) offer(p, make_desc(BROADCAST, BROADCAST, 12'd10), 0);
      for (int n = 0; n < 24; n++) begin
        station = BROADCAST;
        if (stale) begin
          station = random_unicast();
          while (fe_keys::slot(12'd10, station) >> 8 != 0) station = random_unicast();
        end
        offer(p, make_desc(BROADCAST, station, 12'd10), 0);
      end
    end
    cycles(80);
    flush_request = 4'b1000;
    cycles(40);
    foreach (res_hold[p]) res_hold[p] = 1'b0;
    cycles(12 + offset);

    // new stations of banks 1 to 3 from port 0, read on both sides of the issue
    for (int b = 1; b < 4; b++) slot[b] = {b[1:0], 8'h00};
    for (int k = 0; k < 24; k++) begin
      bank = 1 + k % 3;
      while (!slot_empty(slot[bank])) slot[bank] = slot[bank] + 10'd1;
      offer(0, make_desc(BROADCAST, mac_in_slot(probe_vid[k % 4], slot[bank]), probe_vid[k % 4]), cycle + 1);
      slot[bank] = slot[bank] + 10'd1;
    end
    cycles(6);
    flush_request = 4'b1000;
    wait_quiet();
    discarded = 0;
    for (int b = 1; b < 4; b++) begin
      apb_read(REG_CNT + 12'h20 * b + 12'h14, end_count);
      discarded += end_count - start_count[b];
    end
  endtask

  // A learn read before three flushes of its port is held in the window by the queue manager.
  // A fourth flush brings its epoch back, so its issue must wait until the learn has passed the bank.
  task automatic late_learn_across_four_flushes();
    logic [47:0] station;
    logic [9:0] slot;
    logic [63:0] expected;
    longint idle_at;
    station = random_unicast();
    slot = fe_keys::slot(12'd10, station);
    res_hold[3] = 1'b1;
    for (int n = 0; n < 3; n++) offer(3, make_desc(BROADCAST, BROADCAST, 12'd10), 0);
    offer(3, make_desc(BROADCAST, station, 12'd10), 0);
    cycles(40);
    for (int n = 0; n < 4; n++) begin
      flush_request = n < 3 ? 4'b1000 : 4'b0001;
      cycles(12);
    end

    // the sweep of port 3 must end first, so that only the epoch can remove the learn
    cycles(FLUSH_BOUND);

    // lookups from the other ports keep the learn's bank busy when it is released
    for (int n = 0; n < 12; n++)
      for (int p = 0; p < 3; p++) offer(p, make_desc(mac_in_slot(12'd10, {slot[9:8], 8'(random_below(256))}), BROADCAST, 12'd10), 0);
    cycles(6);
    res_hold[3] = 1'b0;
    wait_flush_idle(cycle + FLUSH_BOUND, idle_at);
    wait_quiet();
    expected = fe_keys::word(fe_keys::key(12'd10, station), '{present: 1'b1, port: 2'd3, fixed: 1'b0, age: 1'b1});
    for (int w = 0; w < 4; w++) begin
      logic [63:0] word;
      fdb_read(slot, w[1:0], word);
      if (differs(word[63:4] == expected[63:4], 1'b0))
        fail($sformatf("station %h learned from a lookup made before three flushes of its port", station));
    end
  endtask

  // A flush of port 0 whose sweep of bank 0 is met at its end by a request for port 1, the second
  // request stepped over the cycles in which the sweep's last buckets may still be between read
  // and write. Port 0 has stations only in the last buckets of bank 0, learned before each step.
  localparam int SWEEP_END_FIRST = 635;
  localparam int SWEEP_END_STEPS = 7;
  localparam int SWEEP_END_BUCKETS = 3;

  task automatic port_results(input int port, input int count, output logic [63:0] results[$]);
    longint seen;
    longint limit;
    seen = result_count[port];
    limit = cycle + 200;
    results.delete();
    while (results.size() < count && cycle < limit) begin
      cycles(1);
      if (result_count[port] > seen) begin
        results.push_back(last_result[port]);
        seen++;
      end
    end
    if (results.size() < count) fail($sformatf("port %0d returned %0d of %0d results", port, results.size(), count));
  endtask

  task automatic requests_at_sweep_end();
    logic [47:0] station[SWEEP_END_BUCKETS];
    logic [63:0] results[$];
    longint requested;
    longint idle_at;
    int offset;
    for (int step = 0; step < SWEEP_END_STEPS; step++) begin
      offset = SWEEP_END_FIRST + step;
      foreach (station[b]) begin
        station[b] = mac_in_slot(12'd10, 10'(256 - SWEEP_END_BUCKETS + b));
        offer(0, make_desc(BROADCAST, station[b], 12'd10), 0);
      end
      wait_quiet_short();
      cycles(20);
      flush_request = 4'b0001;
      cycles(2);
      requested = flush_request_cycle;
      while (cycle < requested + offset - 2) cycles(1);
      flush_request = 4'b0010;
      cycles(2);
      wait_flush_idle(flush_request_cycle + FLUSH_BOUND, idle_at);
      while (cycle < requested + FLUSH_BOUND) cycles(1);

      // every station of port 0 must miss
      foreach (station[b]) offer(3, make_desc(station[b], BROADCAST, 12'd10), 0);
      port_results(3, SWEEP_END_BUCKETS, results);
      foreach (results[b])
        if (differs(results[b][53], 1'b0))
          fail($sformatf("station of port 0 in bank 0 bucket %0d found after its flush, with the flush of port 1 requested %0d cycles after it: da_hit %b da_port %0d",
                         256 - SWEEP_END_BUCKETS + b, flush_request_cycle - requested, results[b][53], results[b][5:4]));
    end
  endtask

  // A flush of port 1 joins a sweep of bank 0 for port 0 at four consecutive cycles, so that at
  // least one join meets a step issued in its own cycle. That step is the first of the joined sweep,
  // which ends just before it, so it must take port 1 as well. Port 1 has a station in each of the
  // first JOIN_BUCKETS buckets, where the sweep stands at the join.
  localparam int JOIN_FIRST = 100;
  localparam int JOIN_STEPS = 4;
  localparam int JOIN_BUCKETS = 64;

  task automatic join_at_each_step();
    logic [47:0] station[JOIN_BUCKETS];
    logic [63:0] results[$];
    longint requested;
    longint idle_at;
    foreach (station[b]) station[b] = mac_in_slot(12'd10, 10'(b));
    for (int step = 0; step < JOIN_STEPS; step++) begin
      foreach (station[b]) offer(1, make_desc(BROADCAST, station[b], 12'd10), 0);
      wait_quiet_short();
      cycles(20);
      flush_request = 4'b0001;
      cycles(2);
      requested = flush_request_cycle;
      while (cycle < requested + JOIN_FIRST + step - 2) cycles(1);
      flush_request = 4'b0010;
      cycles(2);
      wait_flush_idle(flush_request_cycle + FLUSH_BOUND, idle_at);

      // every station of port 1 must miss
      for (int first = 0; first < JOIN_BUCKETS; first += 32) begin
        for (int b = first; b < first + 32; b++) offer(3, make_desc(station[b], BROADCAST, 12'd10), 0);
        port_results(3, 32, results);
        foreach (results[n])
          if (differs(results[n][53], 1'b0))
            fail($sformatf("station of port 1 in bank 0 bucket %0d found after a flush of port 1 that joined a sweep %0d cycles after its start: da_hit %b da_port %0d",
                           first + n, flush_request_cycle - requested, results[n][53], results[n][5:4]));
      end
    end
  endtask

  // clear after reset, ignored oam events, simultaneous learns of one station
  task automatic run_table_clear();
    logic [31:0] value;
    logic [63:0] word;
    logic [15:0] record;
    station_t entry;
    logic [47:0] mac;
    rst_n = 1'b0;
    presetn = 1'b0;
    for (int p = 0; p < 4; p++) offer(p, make_desc(BROADCAST, random_unicast(), 12'd10), 0);
    #(core_reset_ns);
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    ccm_queue.push_back(3);
    flush_request = 4'hF;
    begin
      bit error;
      bit aborted;
      apb_access(0, REG_STATUS, 0, value, error, aborted);
      if (!error && differs(value[1:0] == 2'b00, 1'b0)) fail($sformatf("STATUS %h shows no clear right after reset", value));
    end
    wait_clear_done();

    // oam events before forwarding is enabled are ignored
    flush_request = 4'hF;
    model.flushes.delete();
    cycles(40);
    status(value);
    if (differs({value[5:4], value[2]}, 3'b000)) fail($sformatf("flush request before enable was acted on: STATUS %h", value));
    foreach (offers[p]) offers[p].delete();
    configure();

    // statics in every way of one bucket, then learns
    make_pool(256, 12'd10, 1, 0, 0);
    for (int w = 0; w < 4; w++) begin
      entry = '{present: 1'b1, port: w[1:0], fixed: 1'b1, age: 1'b0};
      mac = random_unicast();
      while (fe_keys::slot(12'd20, mac) != 10'h155) mac = random_unicast();
      fdb_write(10'h155, w[1:0], fe_keys::word(fe_keys::key(12'd20, mac), entry));
      model.install(fe_keys::key(12'd20, mac), entry, cycle);
      offer(w, make_desc(BROADCAST, mac, 12'd20), 0);
    end
    learn_pool();
    check_bucket(10'h155);

    // one new station sent by all four ports in one cycle
    for (int n = 0; n < 4; n++) begin
      mac = random_unicast();
      for (int p = 0; p < 4; p++) offer(p, make_desc(BROADCAST, mac, 12'd20), cycle + 4);
      wait_quiet_short();
      check_bucket(fe_keys::slot(12'd20, mac));
      for (int p = 0; p < 4; p++) offer(p, make_desc(mac, random_unicast(), 12'd20), 0);
      wait_quiet_short();
    end
    mep_write(3, 2'd1, 16'd5, 1);
    wait_quiet();
    check_counters();

    // core reset clears all of it
    core_reset_pulse();
    first_access_after_core_reset();
    core_reset_checks();
    check_bucket(10'h155);
    for (int slot = 0; slot < 1024; slot += 700) check_bucket(slot[9:0]);
    mep_read(3, word);
    if (differs({word[39], word[18:0]}, '0)) fail($sformatf("MEP 3 reads %h after the clear", word));
    wait_quiet();
    check_counters();
  endtask

  // hairpin filter
  localparam logic [11:0] LEARN_VID = 12'd10;
  localparam logic [11:0] QUIET_VID = 12'd40;
  localparam logic [11:0] NARROW_VID = 12'd30;

  // dest_map, flood, drop, da_hit, da_port, da_static and learn
  localparam logic [63:0] OUTCOME_MASK = 64'hF0E0_0000_0000_003A;

  logic [9:0] hairpin_slots[$];
  longint unsigned tally[4][6];

  function automatic logic [63:0] outcome(logic [3:0] dest, bit flood, bit drop, bit da_hit, int da_port, bit da_static, bit learn);
    logic [63:0] value;
    value = '0;
    value[63:60] = dest;
    value[55] = flood;
    value[54] = drop;
    value[53] = da_hit;
    value[5:4] = da_port[1:0];
    value[3] = da_static;
    value[1] = learn;
    return value;
  endfunction

  function automatic string show_outcome(logic [63:0] value);
    return $sformatf("dest %b flood %0d drop %0d da_hit %0d da_port %0d da_static %0d learn %0d", value[63:60], value[55], value[54],
                     value[53], value[5:4], value[3], value[1]);
  endfunction

  // a station whose bucket holds nothing, so that way 0 is free and a learn always finds room
  function automatic logic [47:0] station_in_empty_bucket(logic [11:0] vid);
    logic [47:0] mac;
    logic [9:0] slot;
    forever begin
      mac = random_unicast();
      slot = fe_keys::slot(vid, mac);
      if (slot_empty(slot) && !(slot inside {hairpin_slots})) break;
    end
    hairpin_slots.push_back(slot);
    return mac;
  endfunction

  task automatic install_station(input logic [11:0] vid, input logic [47:0] mac, input int port, input bit fixed);
    station_t entry;
    entry = '{present: 1'b1, port: port[1:0], fixed: fixed, age: !fixed};
    fdb_write(fe_keys::slot(vid, mac), 2'd0, fe_keys::word(fe_keys::key(vid, mac), entry));
    model.install(fe_keys::key(vid, mac), entry, cycle);
  endtask

  // One descriptor alone, whose outcome is checked here as well as by the model, and counted. A
  // descriptor that learns is given time for its learn write, which the next lookup may depend on.
  task automatic expect_outcome(input string what, input int port, input desc_t desc, input logic [63:0] expected);
    longint sent;
    sent = result_count[port];
    offer(port, desc, 0);
    if (expected[1]) wait_quiet();
    else wait_quiet_short();
    if (result_count[port] != sent + 1) begin
      fail($sformatf("%s on port %0d gave %0d results", what, port, result_count[port] - sent));
      return;
    end
    if (differs(last_result[port] & OUTCOME_MASK, expected))
      fail($sformatf("%s on port %0d: %s, expected %s", what, port, show_outcome(last_result[port]), show_outcome(expected)));
    tally[port][0]++;
    tally[port][1]++;
    if (expected[55]) tally[port][2]++;
    if (expected[54]) tally[port][3]++;
    if (expected[1]) tally[port][4]++;
  endtask

  // A DA that hits an entry on the source port drops the result and keeps da_hit and da_port. The
  // SA is learned as for any frame that rule 1 lets through, and the drop counter counts the result.
  task automatic hairpin_filter();
    logic [31:0] at_start[4][6];
    logic [31:0] value;
    logic [47:0] own[4];
    logic [47:0] taught[4];
    logic [47:0] quiet_own[4];
    logic [47:0] untaught[4];
    logic [47:0] refused[4];
    logic [47:0] narrow[2];
    int other;
    hairpin_slots.delete();
    foreach (tally[p, k]) tally[p][k] = 0;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 6; k++) apb_read(REG_CNT + 12'h20 * p + 12'h4 * k, at_start[p][k]);

    // learning on, a learned station on ports 0 and 2 and a static one on ports 1 and 3
    for (int p = 0; p < 4; p++) begin
      own[p] = station_in_empty_bucket(LEARN_VID);
      if (p % 2 == 0) expect_outcome("new station", p, make_desc(BROADCAST, own[p], LEARN_VID), outcome(4'hF & ~(4'b1 << p), 1, 0, 0, 0, 0, 1));
      else install_station(LEARN_VID, own[p], p, 1);
    end
    for (int p = 0; p < 4; p++) begin
      other = (p + 1) % 4;
      taught[p] = station_in_empty_bucket(LEARN_VID);
      expect_outcome("hairpin, learning on", p, make_desc(own[p], taught[p], LEARN_VID), outcome(4'h0, 0, 1, 1, p, p % 2, 1));
      expect_outcome("frame to the SA of a hairpin", other, make_desc(taught[p], BROADCAST, LEARN_VID), outcome(4'b1 << p, 0, 0, 1, p, 0, 0));
      expect_outcome("hairpin to the SA it taught", p, make_desc(taught[p], BROADCAST, LEARN_VID), outcome(4'h0, 0, 1, 1, p, 0, 0));
    end

    // learning off, stations written through the management port
    for (int p = 0; p < 4; p++) begin
      quiet_own[p] = station_in_empty_bucket(QUIET_VID);
      install_station(QUIET_VID, quiet_own[p], p, 0);
    end
    for (int p = 0; p < 4; p++) begin
      other = (p + 1) % 4;
      untaught[p] = station_in_empty_bucket(QUIET_VID);
      expect_outcome("hairpin, learning off", p, make_desc(quiet_own[p], untaught[p], QUIET_VID), outcome(4'h0, 0, 1, 1, p, 0, 0));
      expect_outcome("frame to the SA of a hairpin, learning off", other, make_desc(untaught[p], BROADCAST, QUIET_VID),
                     outcome(4'hF & ~(4'b1 << other), 1, 0, 0, 0, 0, 0));
    end

    // rule 1 first: the source port blocked in the VLAN's instance, then unblocked
    for (int p = 0; p < 4; p++) begin
      other = (p + 1) % 4;
      refused[p] = station_in_empty_bucket(LEARN_VID);
      block_change(1, 4'd1, 4'b1 << p);
      expect_outcome("hairpin from a blocked port", p, make_desc(own[p], refused[p], LEARN_VID), outcome(4'h0, 0, 1, 0, 0, 0, 0));
      expect_outcome("frame to the SA of a hairpin from a blocked port", other, make_desc(refused[p], BROADCAST, LEARN_VID),
                     outcome(4'hF & ~(4'b1 << p) & ~(4'b1 << other), 1, 0, 0, 0, 0, 0));
      block_change(0, 4'd1, 4'b1 << p);
      expect_outcome("hairpin after the unblock", p, make_desc(own[p], refused[p], LEARN_VID), outcome(4'h0, 0, 1, 1, p, p % 2, 1));
    end
    check_blocked();

    // rule 1 first: port 3 is no member of VLAN 30
    narrow[0] = station_in_empty_bucket(NARROW_VID);
    narrow[1] = station_in_empty_bucket(NARROW_VID);
    install_station(NARROW_VID, narrow[0], 3, 1);
    expect_outcome("hairpin from a port outside the VLAN", 3, make_desc(narrow[0], narrow[1], NARROW_VID), outcome(4'h0, 0, 1, 1, 3, 1, 0));

    wait_quiet();
    check_bucket(fe_keys::slot(LEARN_VID, taught[3]));
    check_bucket(fe_keys::slot(QUIET_VID, untaught[0]));

    // the drop counter counts every filtered result and the flood counter none
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 6; k++) begin
        apb_read(REG_CNT + 12'h20 * p + 12'h4 * k, value);
        if (differs(value - at_start[p][k], tally[p][k][31:0]))
          fail($sformatf("CNT port %0d counter %0d rose by %0d over the hairpin checks, expected %0d", p, k, value - at_start[p][k], tally[p][k]));
      end
  endtask

  task automatic run_hairpin();
    power_on();
    read_id("after power-on");
    configure();
    hairpin_filter();
    check_counters();
  endtask

  // The four records of one VLAN word share a memory word, bit i of record k at word bit 4i+k,
  // so a write must change its own record alone and a read must pick its own lane.
  localparam logic [11:0] WORD_VID = 12'hA5C;
  localparam int NEIGHBOURS_AFTER = 10;

  task automatic check_word_records(input logic [15:0] expected[4]);
    logic [15:0] record;
    for (int k = 0; k < 4; k++) begin
      vlan_read(WORD_VID + 12'(k), record);
      if (differs(record, expected[k]))
        fail($sformatf("VLAN %0d (record %0d of its word) reads %h, expected %h", WORD_VID + 12'(k), k, record, expected[k]));
    end
  endtask

  // sources learned on every port, then unicast to the neighbouring port's station
  task automatic word_traffic(input logic [47:0] station[4][4]);
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < 4; p++) offer(p, make_desc(BROADCAST, station[k][p], WORD_VID + 12'(k)), 0);
    wait_quiet();
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < 4; p++) begin
        offer(p, make_desc(station[k][(p + 1) % 4], random_unicast(), WORD_VID + 12'(k)), 0);
        offer(p, make_desc(station[k][(p + 3) % 4], station[k][p], WORD_VID + 12'(k)), 0);
      end
    wait_quiet();
  endtask

  task automatic run_vlan_word();
    power_on();
    configure();
    records_of_one_word();
    check_counters();
  endtask

  task automatic records_of_one_word();
    logic [15:0] first[4] = '{16'h3_1_3_5, 16'hC_4_A_E, 16'h0_0_0_0, 16'hF_3_9_B};
    logic [15:0] second[4] = '{16'h8_5_6_3, 16'h7_2_1_D, 16'h5_2_C_F, 16'h2_1_F_6};
    int order[4] = '{2, 0, 3, 1};
    longint limit;
    logic [15:0] expected[4];
    logic [47:0] station[4][4];

    // record 2 stays as the clear left it
    expected = '{16'h0, 16'h0, 16'h0, 16'h0};
    check_word_records(expected);
    for (int k = 0; k < 4; k++) begin
      if (k != 2) vlan_write(WORD_VID + 12'(k), first[k]);
      expected[k] = first[k];
      check_word_records(expected);
    end
    foreach (station[k, p]) station[k][p] = random_unicast();
    word_traffic(station);

    // Each record is rewritten while lookups of its three neighbours reach the same memory every
    // second cycle. The write takes one of the idle cycles, so a lookup is issued right after it.
    // Group addresses on both sides keep the banks out of the way, which keeps the spacing even.
    for (int n = 0; n < 4; n++) begin
      int k;
      longint start;
      k = order[n];
      start = cycle + 4;
      for (int i = 0; i < 200; i++)
        offer(n, make_desc(BROADCAST, BROADCAST, WORD_VID + 12'((k + 1 + i % 3) % 4)), start + 2 * longint'(i));
      cycles(6);
      vlan_write(WORD_VID + 12'(k), second[k]);

      // Another port looks up the rewritten record while the neighbours' lookups still reach its word.
      // A design that keeps the last word read must not answer these from the old word.
      for (int j = 0; j < 4; j++) offer((n + 1) % 4, make_desc(BROADCAST, BROADCAST, WORD_VID + 12'(k)), 0);
      limit = cycle + 200;
      while (offers[(n + 1) % 4].size() > 0 && cycle < limit) cycles(1);
      if (offers[n].size() < NEIGHBOURS_AFTER)
        fail($sformatf("VLAN %0d: %0d neighbour lookups left when its own four were accepted, expected %0d or more",
                       WORD_VID + 12'(k), offers[n].size(), NEIGHBOURS_AFTER));
      wait_quiet();
      expected[k] = second[k];
      check_word_records(expected);
    end
    word_traffic(station);
    check_word_records(expected);

    // the word of VLAN 10 in another memory is untouched
    begin
      logic [15:0] record;
      for (int v = 8; v < 12; v++) begin
        vlan_read(12'(v), record);
        if (differs(record, model.vlan[v])) fail($sformatf("VLAN %0d reads %h, expected %h", v, record, model.vlan[v]));
      end
    end
  endtask

  // the queue manager stops, queues and window fill, then release
  task automatic run_stall();
    longint baseline[4];
    logic [47:0] mac;
    power_on();
    configure();
    make_pool(512, 12'd10, 2, 0, 0);
    learn_pool();
    res_ready_percent = 0;
    foreach (baseline[p]) baseline[p] = accepted_count[p];
    for (int n = 0; n < 120; n++) begin
      for (int p = 0; p < 4; p++) begin
        if (n % 2 == 0) offer(p, make_desc(traffic.pool[7].mac, random_unicast(), 12'd10), 0);
        else offer(p, random_desc(0), 0);
      end
    end
    cycles(600);
    for (int p = 0; p < 4; p++) begin
      if (accepted_count[p] - baseline[p] > WINDOW_BOUND)
        fail($sformatf("port %0d accepted %0d descriptors with its results held", p, accepted_count[p] - baseline[p]));
      if (accepted_count[p] - baseline[p] < 8)
        fail($sformatf("port %0d accepted only %0d descriptors before filling", p, accepted_count[p] - baseline[p]));
    end
    res_ready_percent = 100;
    wait_quiet();

    // random back-pressure on a full load
    res_ready_percent = 35;
    for (int n = 0; n < 300; n++) for (int p = 0; p < 4; p++) offer(p, random_desc(random_below(100) < 40), 0);
    for (int n = 0; n < 6; n++) begin
      mac = random_unicast();
      for (int p = 0; p < 4; p++) offer(p, make_desc(BROADCAST, mac, 12'd20), 0);
    end
    wait_quiet();

    // every port asks the same VLAN memory for every descriptor, which round robin shares evenly
    begin
      longint start_count[4];
      longint fewest;
      longint most;
      res_ready_percent = 100;
      for (int p = 0; p < 4; p++) for (int n = 0; n < 150; n++) offer(p, make_desc(BROADCAST, BROADCAST, 12'd30), 0);
      cycles(40);
      foreach (start_count[p]) start_count[p] = accepted_count[p];
      cycles(200);
      fewest = accepted_count[0] - start_count[0];
      most = fewest;
      for (int p = 1; p < 4; p++) begin
        if (accepted_count[p] - start_count[p] < fewest) fewest = accepted_count[p] - start_count[p];
        if (accepted_count[p] - start_count[p] > most) most = accepted_count[p] - start_count[p];
      end
      $display("VLAN memory shared by four ports: %0d to %0d descriptors each in 200 cycles", fewest, most);
      if (2 * fewest < most) fail($sformatf("VLAN memory shared unevenly: %0d to %0d descriptors a port in 200 cycles", fewest, most));
      wait_quiet();
    end

    commands_under_load();
    links_loaded();

    // With the queue manager stopped, the output register, the skid entry and the slice's
    // result register hold one result each and a fourth waits in the window. All four must
    // leave back to back. Group sources are never learned, so no learn write holds them back.
    res_ready_percent = 0;
    for (int p = 0; p < 4; p++) for (int n = 0; n < 4; n++) offer(p, make_desc(BROADCAST, BROADCAST, 12'd10), 0);
    cycles(60);
    res_ready_percent = 100;
    cycles(8);
    for (int p = 0; p < 4; p++)
      if (result_at[p].size() < 4 || result_at[p][$] - result_at[p][$ - 3] != 3)
        fail($sformatf("port %0d: four held results did not leave in consecutive cycles", p));
    absorbed_stall();
    tags_wrap_in_a_flush();
    sample_buckets(4);
    check_counters();
  endtask

  // A table command under traffic that asks its memory for more than it can serve may wait for the
  // memory's port, and must still end within the interface's bound, counted in pclk cycles from the
  // first access cycle to PREADY. A command that waits longer stops the traffic, so that it ends and
  // its wait is reported.
  localparam int FDB_COMMAND_BOUND = 68;
  localparam int VLAN_COMMAND_BOUND = 16;

  // offers not yet presented are withdrawn, a presented one stays until it is taken
  function automatic void stop_offers();
    foreach (offers[p]) while (offers[p].size() > 1) void'(offers[p].pop_back());
  endfunction

  task automatic timed_command(input logic [11:0] address, input logic [31:0] command, input int limit, input string name,
                               output int taken, output bit stopped);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit done;
    done = 0;
    stopped = 0;
    fork
      begin
        apb_access(1, address, command, rdata, error, aborted);
        done = 1;
      end
      begin
        @(posedge apb_penable);
        while (!done && apb_access_cycles <= limit) @(posedge pclk);
        if (!done) begin
          stop_offers();
          stopped = 1;
        end
      end
    join
    taken = apb_access_cycles;
    if (error) fail($sformatf("%s got PSLVERR", name));
    if (stopped)
      fail($sformatf("%s still waited after %0d pclk cycles, %0d allowed; with the traffic stopped it ended after %0d",
                     name, limit + 1, limit, taken));
  endtask

  task automatic commands_under_load();
    logic [11:0] quiet_vid;
    logic [9:0] slot;
    logic [47:0] destination;
    int alone[2];
    int taken;
    int worst[2];
    bit stopped;
    longint start;

    // each command alone
    quiet_vid = 12'd44;
    slot = {2'd2, 8'h5A};
    apb_write(REG_FDB_ADDR, {20'h0, slot, 2'd1});
    timed_command(REG_FDB_CMD, 32'd1, FDB_COMMAND_BOUND, "FDB read alone", alone[0], stopped);
    apb_write(REG_VLAN_ADDR, {20'h0, quiet_vid});
    apb_write(REG_VLAN_DATA, 32'h0000_1A5F);
    model.vlan[quiet_vid] = 16'h1A5F;
    timed_command(REG_VLAN_CMD, 32'd2, VLAN_COMMAND_BOUND, "VLAN write alone", alone[1], stopped);

    // rated load with every DA and every new SA in bank 2, so that the parsers are back-pressured
    start = cycle + 4;
    for (int n = 0; n < 90; n++)
      for (int p = 0; p < 4; p++) begin
        destination = mac_in_bank(12'd10, 2);
        offer(p, make_desc(destination, mac_in_bank(12'd10, 2), 12'd10), start + 10 * longint'(n));
      end
    while (cycle < start + 400) cycles(1);
    worst[0] = 0;
    for (int n = 0; n < 2 && !stopped; n++) begin
      apb_write(REG_FDB_ADDR, {20'h0, slot + 10'(n), 2'(n)});
      timed_command(REG_FDB_CMD, 32'd1, FDB_COMMAND_BOUND, "FDB read of bank 2 under traffic", taken, stopped);
      if (taken > worst[0]) worst[0] = taken;
    end
    stop_offers();
    wait_quiet();

    // every port faster than the rated load, every VID in VLAN memory 3 as is quiet_vid
    stopped = 0;
    for (int p = 0; p < 4; p++) for (int n = 0; n < 200; n++) offer(p, make_desc(BROADCAST, BROADCAST, 12'd30), 0);
    cycles(400);
    worst[1] = 0;
    for (int n = 0; n < 2 && !stopped; n++) begin
      timed_command(REG_VLAN_CMD, 32'd2, VLAN_COMMAND_BOUND, "VLAN write to memory 3 under traffic", taken, stopped);
      if (taken > worst[1]) worst[1] = taken;
    end
    stop_offers();
    wait_quiet();
    $display("table commands under load, pclk cycles from the access phase to PREADY: FDB read %0d (alone %0d, bound %0d), VLAN write %0d (alone %0d, bound %0d)",
             worst[0], alone[0], FDB_COMMAND_BOUND, worst[1], alone[1], VLAN_COMMAND_BOUND);
  endtask

  // Every source sends only to banks of the other half, as fast as its ingress takes descriptors,
  // with the DA and SA lookups of each descriptor back to back to one far bank. Both links then
  // carry a request in most cycles. In the first two phases both sources of a half share one far
  // bank, which also takes the learn writes of the new sources, so its inbound queues fill.
  task automatic links_loaded();
    longint start;
    longint sent;
    int bank;
    logic [47:0] da;
    logic [47:0] sa;
    start = cycle;
    sent = accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3];
    for (int phase = 0; phase < 3; phase++)
      for (int n = 0; n < 60; n++)
        for (int p = 0; p < 4; p++) begin
          bank = 2 * (1 - p / 2) + (phase < 2 ? phase : random_below(2));
          da = n % 2 == 0 ? station_in_bank(bank) : mac_in_bank(12'd10, bank);
          sa = n % 3 == 0 ? station_in_bank(bank) : mac_in_bank(12'd10, bank);
          offer(p, make_desc(da, sa, 12'd10), 0);
        end
    wait_quiet();
    sent = accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3] - sent;
    $display("both links loaded: %0d descriptors in %0d cycles", sent, cycle - start);
  endtask

  // A source learned on its own port and a learned destination, so that no learn write
  // changes the latency from one trial to the next
  function automatic desc_t settled_desc(int port);
    int source;
    source = 4 * random_below(16) + port;
    return make_desc(traffic.pool[random_below(64)].mac, traffic.pool[source].mac, traffic.pool[source].vid);
  endfunction

  // One descriptor per 10 cycles on every port while res0_ready is held low for hold cycles,
  // starting 5 cycles after an arrival. Reports whether desc0_ready fell with a descriptor waiting.
  task automatic stall_trial(input int hold, output bit pressed);
    longint start;
    longint count;
    start = cycle + 10;
    count = 8 + hold / 10 + 12;
    for (int n = 0; n < count; n++)
      for (int p = 0; p < 4; p++) offer(p, settled_desc(p), start + 10 * longint'(n));
    while (cycle < start + 80 + 5) cycles(1);
    stalls = 0;
    measure_stalls = 1;
    res_hold[0] = 1'b1;
    cycles(hold);
    res_hold[0] = 1'b0;
    while (offers[0].size() > 0) cycles(1);
    measure_stalls = 0;
    pressed = stalls > 0;
    wait_quiet_short();
  endtask

  // The window and the three registers behind it hold REORDER_DEPTH + 3 results. The stall
  // starts 5 cycles after an arrival whose result takes one of those places, and a result let go
  // by res0_ready raises desc0_ready 4 cycles later, so the last absorbed stall is
  // 10 x (REORDER_DEPTH + 3) - 9 cycles. One entry more or less moves it by 10, and a cycle
  // gained or lost between res0_ready and desc0_ready moves it by one, so it must match exactly.

  task automatic absorbed_stall();
    int absorbed;
    int pressed_at;
    int implied;
    bit pressed;
    for (int i = 0; i < 64; i++) offer(i % 4, make_desc(BROADCAST, traffic.pool[i].mac, traffic.pool[i].vid), 0);
    wait_quiet();
    absorbed = 0;
    pressed_at = 20 * (fe_pkg::REORDER_DEPTH + 8);
    stall_trial(pressed_at, pressed);
    if (!pressed) fail($sformatf("res0_ready low for %0d cycles did not back-pressure the parser", pressed_at));
    while (pressed_at - absorbed > 1) begin
      int hold;
      hold = (absorbed + pressed_at) / 2;
      stall_trial(hold, pressed);
      if (pressed) pressed_at = hold;
      else absorbed = hold;
    end
    implied = 10 * (fe_pkg::REORDER_DEPTH + HELD_BEYOND_WINDOW) - 9;
    $display("FIGURE absorbed_stall_cycles %0d", absorbed);
    $display("absorbed stall of slice 0 at depth %0d: res0_ready low for %0d cycles back-pressures desc0, %0d do not, %0d implied",
             fe_pkg::REORDER_DEPTH, pressed_at, absorbed, implied);
    if (absorbed != implied)
      fail($sformatf("absorbed stall of %0d cycles, the depth of %0d implies %0d", absorbed, fe_pkg::REORDER_DEPTH, implied));
  endtask

  // During a flush every tag of port 0's window is taken at once, then each is reused twice
  // while the sweep still runs, so tags wrap with answers delayed behind it.
  task automatic tags_wrap_in_a_flush();
    longint limit;
    longint held;
    logic [31:0] value;
    res_hold[0] = 1'b1;
    flush_request = 4'hF;
    cycles(2);
    for (int n = 0; n < 3 * fe_pkg::REORDER_DEPTH; n++) begin
      offer(0, random_desc(n % 4 == 0), 0);
      if (n % 10 == 0) for (int p = 1; p < 4; p++) offer(p, random_desc(0), 0);
    end
    limit = cycle + 20 * fe_pkg::REORDER_DEPTH;
    while (model.pending[0].size() < fe_pkg::REORDER_DEPTH + HELD_BEYOND_WINDOW && cycle < limit) cycles(1);
    cycles(20);
    held = model.pending[0].size();
    $display("port 0 holds %0d descriptors in a flush with its results stopped", held);
    if (held != fe_pkg::REORDER_DEPTH + HELD_BEYOND_WINDOW)
      fail($sformatf("port 0 held %0d descriptors with its results stopped, expected %0d", held, fe_pkg::REORDER_DEPTH + HELD_BEYOND_WINDOW));
    res_hold[0] = 1'b0;
    while (offers[0].size() + model.pending[0].size() > 0 && cycle < limit + 2000) cycles(1);
    status(value);
    if (differs(value[2], 1'b1)) fail($sformatf("flush ended before port 0 had reused its tags: STATUS %h", value));
    wait_quiet();
  endtask

  logic [7:0] check_text[9] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};

  // watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    finish_run();
  end

  initial begin
    string check;
    desc_valid = '0;
    res_ready = '1;
    oam_ccm_valid = 1'b0;
    oam_ccm_mep = '0;
    oam_flush_valid = 1'b0;
    oam_flush_ports = '0;
    oam_raps_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;

    // both resets start released, so that the synchronizers fill with ones before the first
    // assertion and every reset net falls, as a flop behind a gated clock only resets on that edge
    rst_n = 1'b1;
    presetn = 1'b1;
    foreach (desc_data[p]) desc_data[p] = '0;
    foreach (ccm_active[m]) ccm_active[m] = 0;
    foreach (ccm_last[m]) ccm_last[m] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("period_ns=%f", clk_period));
    traffic = new(seed);

    // minimum reset lengths: 32 clk and 8 pclk cycles, 4 pclk cycles
    core_reset_ns = 32.0 * clk_period;
    if (8.0 * pclk_period > core_reset_ns) core_reset_ns = 8.0 * pclk_period;
    core_reset_ns = core_reset_ns + 0.2;
    apb_reset_ns = 4.0 * pclk_period + 0.2;

    // the hash check value of the catalogue
    begin
      logic [15:0] crc;
      crc = '0;
      foreach (check_text[i]) crc = fe_keys::crc_byte(crc, check_text[i]);
      if (differs(crc, 16'h2189)) fail($sformatf("bench CRC-16 of the check string is %h", crc));
    end
    repeat (4) @(posedge pclk);
    case (test_name)
      "workload": run_workload();
      "hot": run_hot();
      "latency": run_latency();
      "mbist": run_mbist(0);
      "mbist_fault": run_mbist(1);
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "protection": run_protection();
      "flush_join": run_flush_join();
      "table_clear": run_table_clear();
      "stall": run_stall();
      "vlan_word": run_vlan_word();
      "hairpin": run_hairpin();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d cycles, %0d descriptors, %0d results", test_name, cycle,
             accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3],
             result_count[0] + result_count[1] + result_count[2] + result_count[3]);
    finish_run();
  end

endmodule
