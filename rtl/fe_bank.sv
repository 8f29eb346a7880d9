module fe_bank
  import fe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               breq_valid,
  input  logic [1:0]         breq_src,
  input  logic [1:0]         breq_kind,
  input  logic [7:0]         breq_bucket,
  input  logic [47:0]        breq_mac,
  input  logic [11:0]        breq_vid,
  input  logic [TAG_W-1:0]   breq_tag,
  input  logic [1:0]         breq_epoch,
  output logic [3:0]         breq_credit,

  output logic               brsp_valid,
  output logic [1:0]         brsp_dst,
  output logic               brsp_kind,
  output logic [TAG_W-1:0]   brsp_tag,
  output logic               brsp_hit,
  output logic [1:0]         brsp_port,
  output logic               brsp_static,
  output logic               brsp_age,

  output logic               ctl_clear_done,
  input  logic               ctl_flush_valid,
  input  logic [3:0]         ctl_flush_ports,
  input  logic [1:0]         ctl_flush_epoch,
  output logic               ctl_flush_busy,
  input  logic               ctl_age_start,
  output logic               ctl_age_busy,
  input  logic               ctl_mgmt_valid,
  input  logic               ctl_mgmt_write,
  input  logic [7:0]         ctl_mgmt_bucket,
  input  logic [1:0]         ctl_mgmt_way,
  input  logic [63:0]        ctl_mgmt_wdata,
  output logic               ctl_mgmt_done,
  output logic [63:0]        ctl_mgmt_rdata,

  output logic               bank_learn_discard,
  output logic [3:0]         bank_learn_epochs,

  input  logic               mbist_en,
  output logic               mbist_done,
  output logic               mbist_fail
);

  localparam int ENTRY_W = 2 + 8 + 47 + 12 + TAG_W + 2;
  localparam int SOURCES = 4;

  localparam logic [2:0] OP_DA = 3'd0;
  localparam logic [2:0] OP_SA = 3'd1;
  localparam logic [2:0] OP_LEARN = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;
  localparam logic [2:0] OP_FLUSH = 3'd5;
  localparam logic [2:0] OP_AGE = 3'd6;

  // request queues
  logic [SOURCES-1:0]            queue_valid;
  logic [SOURCES*ENTRY_W-1:0]    queue_head;
  logic [SOURCES-1:0]            queue_pop;
  logic [SOURCES*BANK_QUEUE_DEPTH-1:0] queue_entry_valid;
  logic [SOURCES*BANK_QUEUE_DEPTH*ENTRY_W-1:0] queue_entry_data;
  logic [ENTRY_W-1:0]            request;
  logic                          take_incoming;

  // the group bit is never compared, so the key drops it
  assign request = {breq_kind, breq_bucket, breq_mac[47:41], breq_mac[39:0], breq_vid, breq_tag, breq_epoch};

  for (genvar s = 0; s < SOURCES; s++) begin : g_queue
    fe_bank_queue #(
      .WIDTH(ENTRY_W)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(breq_valid && breq_src == 2'(s)),
      .push_data(request),
      .bypass(take_incoming),
      .pop(queue_pop[s]),
      .head_valid(queue_valid[s]),
      .head_data(queue_head[s*ENTRY_W +: ENTRY_W]),
      .credit(breq_credit[s]),
      .entry_valid(queue_entry_valid[s*BANK_QUEUE_DEPTH +: BANK_QUEUE_DEPTH]),
      .entry_data(queue_entry_data[s*BANK_QUEUE_DEPTH*ENTRY_W +: BANK_QUEUE_DEPTH*ENTRY_W])
    );
  end

  // background engine
  logic       clearing;
  logic [7:0] clear_address;
  logic       step_valid;
  logic       step_flush;
  logic [7:0] step_bucket;
  logic       step_issued;
  logic       behind;
  logic [1:0] bank_epoch;
  logic [3:0] step_ports;
  logic       flush_entering;
  logic       age_entering;

  fe_bank_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_flush_valid(ctl_flush_valid),
    .ctl_flush_ports(ctl_flush_ports),
    .ctl_flush_epoch(ctl_flush_epoch),
    .ctl_age_start(ctl_age_start),
    .step_issued(step_issued),
    .flush_entering(flush_entering),
    .age_entering(age_entering),
    .clearing(clearing),
    .clear_address(clear_address),
    .ctl_clear_done(ctl_clear_done),
    .step_valid(step_valid),
    .step_flush(step_flush),
    .step_bucket(step_bucket),
    .behind(behind),
    .bank_epoch(bank_epoch),
    .step_ports(step_ports),
    .ctl_flush_busy(ctl_flush_busy),
    .ctl_age_busy(ctl_age_busy)
  );

  // management request
  logic        mgmt_pending;
  logic        mgmt_write;
  logic [7:0]  mgmt_bucket;
  logic [1:0]  mgmt_way;
  logic [63:0] mgmt_wdata;
  logic        mgmt_issued;
  logic [3:0]  mgmt_wait;
  logic        mgmt_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mgmt_pending <= 1'b0;
      mgmt_write <= 1'b0;
      mgmt_bucket <= '0;
      mgmt_way <= '0;
    end else if (ctl_mgmt_valid) begin
      mgmt_pending <= 1'b1;
      mgmt_write <= ctl_mgmt_write;
      mgmt_bucket <= ctl_mgmt_bucket;
      mgmt_way <= ctl_mgmt_way;
    end else if (mgmt_issued) begin
      mgmt_pending <= 1'b0;
    end
  end

  // after 16 cycles of waiting the access goes ahead of the lookups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mgmt_wait <= '0;
      mgmt_first <= 1'b0;
    end else if (ctl_mgmt_valid || mgmt_issued) begin
      mgmt_wait <= '0;
      mgmt_first <= 1'b0;
    end else if (mgmt_pending) begin
      mgmt_wait <= mgmt_wait + 1'b1;
      if (mgmt_wait == 4'd15) begin
        mgmt_first <= 1'b1;
      end
    end
  end

  logic mgmt_data_clk;

  fe_clock_gate u_mgmt_gate (
    .clk(clk),
    .enable(ctl_mgmt_valid),
    .test_enable(scan_en),
    .gated_clk(mgmt_data_clk)
  );

  always_ff @(posedge mgmt_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      mgmt_wdata <= '0;
    end else begin
      mgmt_wdata <= ctl_mgmt_wdata;
    end
  end

  logic mbist_active;

  // pipeline stages
  // the read stage holds the address on the macro pins, the capture stage
  // takes the read data and the compare stage forms the answer and the write
  logic                read_valid;
  logic [2:0]          read_kind;
  logic                read_shared;
  logic                read_paired;
  logic                read_paired_sa;
  logic [7:0]          read_bucket;
  logic [1:0]          read_source;
  logic [46:0]         read_mac;
  logic [11:0]         read_vid;
  logic [TAG_W-1:0]    read_tag;
  logic [1:0]          read_epoch;
  logic [3:0]          read_flush_ports;
  logic                capture_valid;
  logic [2:0]          capture_kind;
  logic                capture_shared;
  logic                capture_paired;
  logic                capture_paired_sa;
  logic [7:0]          capture_bucket;
  logic [1:0]          capture_source;
  logic [46:0]         capture_mac;
  logic [11:0]         capture_vid;
  logic [TAG_W-1:0]    capture_tag;
  logic [1:0]          capture_epoch;
  logic [3:0]          capture_flush_ports;
  logic                compare_valid;
  logic [2:0]          compare_kind;
  logic                compare_shared;
  logic                compare_paired;
  logic                compare_paired_sa;
  logic                compare_copy;
  logic [7:0]          compare_bucket;
  logic [1:0]          compare_source;
  logic [46:0]         compare_mac;
  logic [11:0]         compare_vid;
  logic [TAG_W-1:0]    compare_tag;
  logic [1:0]          compare_epoch;
  logic [3:0]          compare_flush_ports;

  logic read_modify;
  logic capture_modify;
  logic compare_modify;

  assign read_modify = read_valid && read_kind >= OP_LEARN && read_kind != OP_READ;
  assign capture_modify = capture_valid && capture_kind >= OP_LEARN && capture_kind != OP_READ;
  assign compare_modify = compare_valid && compare_kind >= OP_LEARN && compare_kind != OP_READ;

  // a write of a modify step takes the port two cycles after its capture,
  // so the issue slot in front of it carries only lookups from the shared copy
  logic write_slot;

  assign write_slot = compare_modify;

  // shared bucket, issue side
  logic       share_valid;
  logic [7:0] share_bucket;

  // candidates
  logic [SOURCES-1:0] source_ready;
  logic [SOURCES-1:0] source_shared;
  logic               step_ready;
  logic               mgmt_ready;
  logic [1:0]         steps_in_flight;
  logic               issue_blocked;
  logic               step_first;
  logic               copy_only;
  logic               copy_allowed;
  logic               hold_lookups;

  // a read of a bucket with a modify step in the read or capture stage would
  // miss that step's write, so the read waits
  logic [SOURCES-1:0] source_conflict;
  logic               step_conflict;
  logic               mgmt_conflict;

  assign step_conflict = (read_modify && read_bucket == step_bucket) || (capture_modify && capture_bucket == step_bucket);
  assign mgmt_conflict = (read_modify && read_bucket == mgmt_bucket) || (capture_modify && capture_bucket == mgmt_bucket);

  assign issue_blocked = clearing || mbist_active;
  assign steps_in_flight = 2'(read_valid && read_kind >= OP_FLUSH) + 2'(capture_valid && capture_kind >= OP_FLUSH) + 2'(compare_valid && compare_kind >= OP_FLUSH);
  assign step_ready = step_valid && !issue_blocked && !write_slot && steps_in_flight < 2'd2 && !step_conflict;
  assign step_first = behind && step_ready;

  // a copy hit needs no SRAM port and a flush or aging step gives no answer,
  // so a copy hit issues together with a step that goes first. It waits when
  // the step is on the copied bucket, so that the copy never changes under it.
  assign copy_only = write_slot || step_first;
  assign copy_allowed = !(step_first && step_bucket == share_bucket);

  // a management access that has waited long enough holds back every lookup
  // that would take the port, while copy hits beside a step or a write still go
  assign hold_lookups = mgmt_first && !copy_only;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic [1:0] head_kind;
      logic [7:0] head_bucket;
      head_kind = queue_head[s*ENTRY_W+ENTRY_W-1 -: 2];
      head_bucket = queue_head[s*ENTRY_W+ENTRY_W-3 -: 8];
      source_shared[s] = head_kind != KIND_LEARN && share_valid && head_bucket == share_bucket;
      source_conflict[s] = (read_modify && read_bucket == head_bucket) || (capture_modify && capture_bucket == head_bucket);
      source_ready[s] = queue_valid[s] && !issue_blocked && !hold_lookups && !source_conflict[s] && (!copy_only || (source_shared[s] && copy_allowed));
    end
  end

  assign mgmt_ready = mgmt_pending && !issue_blocked && !write_slot && !mgmt_conflict;

  // an incoming request goes straight to the read stage only while every
  // queue is empty, to keep the path from the request inputs short
  logic incoming_shared;
  logic incoming_conflict;
  logic incoming_ready;

  assign incoming_shared = breq_kind != KIND_LEARN && share_valid && breq_bucket == share_bucket;
  assign incoming_conflict = (read_modify && read_bucket == breq_bucket) || (capture_modify && capture_bucket == breq_bucket);
  assign incoming_ready = breq_valid && queue_valid == '0 && !issue_blocked && !hold_lookups && !incoming_conflict && !step_first && (!write_slot || incoming_shared);

  // arbiter
  logic [1:0]         last_source;
  logic               grant_step;
  logic               grant_mgmt;
  logic               grant_source;
  logic [1:0]         granted_source;

  always_comb begin
    grant_source = 1'b0;
    granted_source = last_source;
    for (int k = 1; k <= SOURCES; k++) begin
      if (!grant_source && source_ready[2'(last_source + 2'(k))]) begin
        grant_source = 1'b1;
        granted_source = 2'(last_source + 2'(k));
      end
    end
  end

  always_comb begin
    grant_step = 1'b0;
    grant_mgmt = 1'b0;
    if (step_first) begin
      grant_step = 1'b1;
    end else if (grant_source || incoming_ready) begin
      grant_step = 1'b0;
    end else if (mgmt_ready) begin
      grant_mgmt = 1'b1;
    end else begin
      grant_step = step_ready && !mgmt_first;
    end
  end

  logic               take_source;
  logic [ENTRY_W-1:0] granted_head;
  logic               issue_valid;
  logic [2:0]         issue_kind;
  logic               issue_shared;
  logic               issue_paired;
  logic [7:0]         issue_bucket;
  logic               issue_sram;

  assign take_source = grant_source;
  assign take_incoming = incoming_ready && !grant_source && !grant_step;
  assign issue_paired = grant_step && grant_source;
  assign granted_head = take_incoming ? request : queue_head[granted_source*ENTRY_W +: ENTRY_W];
  assign queue_pop = take_source ? SOURCES'(1) << granted_source : '0;
  assign step_issued = grant_step;
  assign mgmt_issued = grant_mgmt;

  always_comb begin
    issue_valid = take_source || take_incoming || grant_step || grant_mgmt;
    issue_shared = 1'b0;
    if (grant_step) begin
      issue_kind = step_flush ? OP_FLUSH : OP_AGE;
      issue_bucket = step_bucket;
    end else if (grant_mgmt) begin
      issue_kind = mgmt_write ? OP_WRITE : OP_READ;
      issue_bucket = mgmt_bucket;
    end else begin
      issue_kind = {1'b0, granted_head[ENTRY_W-1 -: 2]};
      issue_bucket = granted_head[ENTRY_W-3 -: 8];
      issue_shared = take_incoming ? incoming_shared : take_source && source_shared[granted_source];
    end
  end

  assign issue_sram = issue_valid && !issue_shared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_source <= '0;
      share_valid <= 1'b0;
      share_bucket <= '0;
    end else begin
      if (take_source) begin
        last_source <= granted_source;
      end
      // only DA lookups refill the copy, so that SA lookups, which spread over
      // the table, do not take it away from a hot destination
      if (issue_sram && issue_kind == OP_DA) begin
        share_valid <= 1'b1;
        share_bucket <= issue_bucket;
      end
    end
  end

  // stage control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_kind <= '0;
      read_shared <= 1'b0;
      read_paired <= 1'b0;
      read_bucket <= '0;
      read_flush_ports <= '0;
      capture_valid <= 1'b0;
      capture_kind <= '0;
      capture_shared <= 1'b0;
      capture_paired <= 1'b0;
      capture_bucket <= '0;
      capture_flush_ports <= '0;
      compare_valid <= 1'b0;
      compare_kind <= '0;
      compare_shared <= 1'b0;
      compare_paired <= 1'b0;
      compare_copy <= 1'b0;
      compare_bucket <= '0;
      compare_flush_ports <= '0;
    end else begin
      read_valid <= issue_valid;
      read_kind <= issue_kind;
      read_shared <= issue_shared;
      read_paired <= issue_paired;
      read_bucket <= issue_bucket;
      read_flush_ports <= step_ports;
      capture_valid <= read_valid;
      capture_kind <= read_kind;
      capture_shared <= read_shared;
      capture_paired <= read_paired;
      capture_bucket <= read_bucket;
      capture_flush_ports <= read_flush_ports;
      compare_valid <= capture_valid;
      compare_kind <= capture_kind;
      compare_shared <= capture_shared;
      compare_paired <= capture_paired;
      compare_copy <= capture_shared || capture_paired;
      compare_bucket <= capture_bucket;
      compare_flush_ports <= capture_flush_ports;
    end
  end

  // stage payload
  logic read_payload_clk;
  logic capture_payload_clk;
  logic compare_payload_clk;

  fe_clock_gate u_read_gate (
    .clk(clk),
    .enable(breq_valid || queue_valid != '0),
    .test_enable(scan_en),
    .gated_clk(read_payload_clk)
  );

  fe_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(capture_payload_clk)
  );

  fe_clock_gate u_compare_gate (
    .clk(clk),
    .enable(capture_valid),
    .test_enable(scan_en),
    .gated_clk(compare_payload_clk)
  );

  always_ff @(posedge read_payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_source <= '0;
      read_paired_sa <= 1'b0;
      read_mac <= '0;
      read_vid <= '0;
      read_tag <= '0;
      read_epoch <= '0;
    end else begin
      read_source <= take_incoming ? breq_src : granted_source;
      read_paired_sa <= granted_head[ENTRY_W-2];
      read_mac <= granted_head[ENTRY_W-11 -: 47];
      read_vid <= granted_head[TAG_W+13 -: 12];
      read_tag <= granted_head[TAG_W+1 -: TAG_W];
      read_epoch <= granted_head[1:0];
    end
  end

  always_ff @(posedge capture_payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_source <= '0;
      capture_paired_sa <= 1'b0;
      capture_mac <= '0;
      capture_vid <= '0;
      capture_tag <= '0;
      capture_epoch <= '0;
    end else begin
      capture_source <= read_source;
      capture_paired_sa <= read_paired_sa;
      capture_mac <= read_mac;
      capture_vid <= read_vid;
      capture_tag <= read_tag;
      capture_epoch <= read_epoch;
    end
  end

  always_ff @(posedge compare_payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_source <= '0;
      compare_paired_sa <= 1'b0;
      compare_mac <= '0;
      compare_vid <= '0;
      compare_tag <= '0;
      compare_epoch <= '0;
    end else begin
      compare_source <= capture_source;
      compare_paired_sa <= capture_paired_sa;
      compare_mac <= capture_mac;
      compare_vid <= capture_vid;
      compare_tag <= capture_tag;
      compare_epoch <= capture_epoch;
    end
  end

  // sweep steps in the read, capture and compare stages from the next cycle
  assign flush_entering = (issue_valid && issue_kind == OP_FLUSH) || (read_valid && read_kind == OP_FLUSH) || (capture_valid && capture_kind == OP_FLUSH);
  assign age_entering = (issue_valid && issue_kind == OP_AGE) || (read_valid && read_kind == OP_AGE) || (capture_valid && capture_kind == OP_AGE);

  // way memories
  logic [WAYS*64-1:0] read_data;
  logic [WAYS*64-1:0] capture_data;
  logic [WAYS*64-1:0] share_data;
  logic [WAYS*64-1:0] lookup_words;
  logic [WAYS*64-1:0] new_words;
  logic [WAYS-1:0]    write;
  logic [WAYS-1:0]    bist_enable;
  logic [WAYS-1:0]    bist_mem_enable;
  logic [WAYS-1:0]    bist_write_enable;
  logic [WAYS-1:0]    bist_read_enable;
  logic [WAYS*8-1:0]  bist_address;
  logic [WAYS*64-1:0] bist_write_data;
  logic               write_data_clk;

  // the write data registers reset to zero and are loaded only for modify
  // steps, so they hold the zeros that the table clear writes
  fe_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(write_slot),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic        mem_enable;
    logic        write_enable;
    logic        read_enable;
    logic [7:0]  address;
    logic [63:0] write_data;

    // macro pin registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_enable <= 1'b0;
        write_enable <= 1'b0;
        read_enable <= 1'b0;
        address <= '0;
      end else if (mbist_active) begin
        mem_enable <= 1'b0;
        write_enable <= 1'b0;
        read_enable <= 1'b0;
      end else if (clearing) begin
        mem_enable <= 1'b1;
        write_enable <= 1'b1;
        read_enable <= 1'b0;
        address <= clear_address;
      end else if (write_slot) begin
        mem_enable <= write[w];
        write_enable <= write[w];
        read_enable <= 1'b0;
        address <= compare_bucket;
      end else begin
        mem_enable <= issue_sram;
        write_enable <= 1'b0;
        read_enable <= issue_sram;
        address <= issue_bucket;
      end
    end

    always_ff @(posedge write_data_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_data <= '0;
      end else begin
        write_data <= new_words[w*64 +: 64];
      end
    end

    fe_sram_256x64 u_sram (
      .clk(clk),
      .mem_enable(mem_enable),
      .write_enable(write_enable),
      .read_enable(read_enable),
      .address(address),
      .write_data(write_data),
      .write_mask({64{1'b1}}),
      .read_data(read_data[w*64 +: 64]),
      .bist_enable(bist_enable[w]),
      .bist_mem_enable(bist_mem_enable[w]),
      .bist_write_enable(bist_write_enable[w]),
      .bist_read_enable(bist_read_enable[w]),
      .bist_address(bist_address[w*8 +: 8]),
      .bist_write_data(bist_write_data[w*64 +: 64])
    );

    // read data capture, straight from the macro pins in every mode
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_data[w*64 +: 64] <= '0;
      end else begin
        capture_data[w*64 +: 64] <= read_data[w*64 +: 64];
      end
    end
  end

  // shared bucket copy
  logic [7:0] share_data_bucket;
  logic       share_load;

  assign share_load = compare_valid && compare_kind == OP_DA && !compare_shared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share_data_bucket <= '0;
    end else if (share_load) begin
      share_data_bucket <= compare_bucket;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_share
    logic        share_update;
    logic        share_clk;
    logic [63:0] word;

    // the gate opens for any modify step on the shared bucket, and the way
    // keeps its word when it is not written, to keep the compare out of the gate enable
    assign share_update = share_load || (compare_modify && share_data_bucket == compare_bucket);

    fe_clock_gate u_share_gate (
      .clk(clk),
      .enable(share_update),
      .test_enable(scan_en),
      .gated_clk(share_clk)
    );

    always_ff @(posedge share_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        if (share_load) begin
          word <= capture_data[w*64 +: 64];
        end else if (write[w]) begin
          word <= new_words[w*64 +: 64];
        end
      end
    end

    assign share_data[w*64 +: 64] = word;
  end

  // way compare
  logic        hit;
  logic [1:0]  hit_port;
  logic        hit_static;
  logic        hit_age;
  logic        discard;
  logic [63:0] mgmt_rdata;

  // the copy feeds only the key compare, since every step reads the SRAM
  assign lookup_words = compare_copy ? share_data : capture_data;

  fe_bank_compare u_compare (
    .way_words(capture_data),
    .lookup_words(lookup_words),
    .kind(compare_kind),
    .source(compare_source),
    .mac(compare_mac),
    .vid(compare_vid),
    .epoch(compare_epoch),
    .bank_epoch(bank_epoch),
    .flush_mask(compare_flush_ports),
    .mgmt_way(mgmt_way),
    .mgmt_wdata(mgmt_wdata),
    .hit(hit),
    .hit_port(hit_port),
    .hit_static(hit_static),
    .hit_age(hit_age),
    .write(write),
    .new_words(new_words),
    .discard(discard),
    .mgmt_rdata(mgmt_rdata)
  );

  // answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      brsp_valid <= 1'b0;
      brsp_dst <= '0;
      brsp_kind <= 1'b0;
      brsp_tag <= '0;
      brsp_hit <= 1'b0;
      brsp_port <= '0;
      brsp_static <= 1'b0;
      brsp_age <= 1'b0;
      bank_learn_discard <= 1'b0;
      ctl_mgmt_done <= 1'b0;
    end else begin
      brsp_valid <= compare_valid && (compare_kind <= OP_SA || compare_paired);
      brsp_dst <= compare_source;
      brsp_kind <= compare_paired ? compare_paired_sa : compare_kind[0];
      brsp_tag <= compare_tag;
      brsp_hit <= hit;
      brsp_port <= hit_port;
      brsp_static <= hit_static;
      brsp_age <= hit_age;
      bank_learn_discard <= compare_valid && discard;
      ctl_mgmt_done <= compare_valid && (compare_kind == OP_READ || compare_kind == OP_WRITE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_mgmt_rdata <= '0;
    end else if (compare_valid && compare_kind == OP_READ) begin
      ctl_mgmt_rdata <= mgmt_rdata;
    end
  end

  // learn epochs held in the queues and the pipeline
  always_comb begin
    bank_learn_epochs = '0;
    for (int i = 0; i < SOURCES*BANK_QUEUE_DEPTH; i++) begin
      if (queue_entry_valid[i] && queue_entry_data[i*ENTRY_W+ENTRY_W-1 -: 2] == KIND_LEARN) begin
        bank_learn_epochs[queue_entry_data[i*ENTRY_W +: 2]] = 1'b1;
      end
    end
    if (read_valid && read_kind == OP_LEARN) begin
      bank_learn_epochs[read_epoch] = 1'b1;
    end
    if (capture_valid && capture_kind == OP_LEARN) begin
      bank_learn_epochs[capture_epoch] = 1'b1;
    end
    if (compare_valid && compare_kind == OP_LEARN) begin
      bank_learn_epochs[compare_epoch] = 1'b1;
    end
  end

  // memory test
  fe_mbist #(
    .MACROS(WAYS),
    .ADDRESS_W(8),
    .WORD_COUNT({WAYS{9'd256}})
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_en(mbist_en),
    .test_active(mbist_active),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .read_capture(capture_data)
  );

endmodule
