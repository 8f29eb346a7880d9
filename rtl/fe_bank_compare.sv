module fe_bank_compare
  import fe_pkg::*;
(
  input  logic [WAYS*64-1:0] way_words,
  input  logic [WAYS*64-1:0] lookup_words,
  input  logic [2:0]         kind,
  input  logic [1:0]         source,
  input  logic [46:0]        mac,
  input  logic [11:0]        vid,
  input  logic [1:0]         epoch,
  input  logic [1:0]         bank_epoch,
  input  logic [3:0]         flush_mask,
  input  logic [1:0]         mgmt_way,
  input  logic [63:0]        mgmt_wdata,
  output logic               hit,
  output logic [1:0]         hit_port,
  output logic               hit_static,
  output logic               hit_age,
  output logic [WAYS-1:0]    write,
  output logic [WAYS*64-1:0] new_words,
  output logic               discard,
  output logic [63:0]        mgmt_rdata
);

  localparam logic [2:0] OP_LEARN = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd4;
  localparam logic [2:0] OP_FLUSH = 3'd5;
  localparam logic [2:0] OP_AGE = 3'd6;

  logic [63:0]     learn_word;
  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] entry_static;
  logic [WAYS-1:0] age;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] aged;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] first_aged;
  logic [WAYS-1:0] flushed;
  logic [WAYS-1:0] learn_write;
  logic [63:0]     matched_word;
  logic            stale;
  logic            refresh;

  assign learn_word = {mac[46:40], 1'b1, mac[39:0], vid, source, 1'b0, 1'b1};

  // way compare
  always_comb begin
    matched_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      valid[w] = way_words[w*64 + ENTRY_VALID];
      entry_static[w] = way_words[w*64 + ENTRY_STATIC];
      age[w] = way_words[w*64 + ENTRY_AGE];
      match[w] = lookup_words[w*64 + ENTRY_VALID] && lookup_words[w*64+ENTRY_VALID+1 +: 7] == mac[46:40] && lookup_words[w*64+ENTRY_MAC_LSB +: 40] == mac[39:0] && lookup_words[w*64+ENTRY_VID_LSB +: 12] == vid;
      free[w] = !valid[w];
      aged[w] = valid[w] && !entry_static[w] && !age[w];
      flushed[w] = valid[w] && !entry_static[w] && flush_mask[way_words[w*64+ENTRY_PORT_LSB +: 2]];
      matched_word = matched_word | (lookup_words[w*64 +: 64] & {64{match[w]}});
    end
  end

  assign hit = |match;
  assign hit_port = matched_word[ENTRY_PORT_LSB +: 2];
  assign hit_static = matched_word[ENTRY_STATIC];
  assign hit_age = matched_word[ENTRY_AGE];

  // learn placement
  assign first_free = free & ~(free << 1) & ~(free << 2) & ~(free << 3);
  assign first_aged = aged & ~(aged << 1) & ~(aged << 2) & ~(aged << 3);
  assign stale = epoch != bank_epoch;
  assign refresh = hit_port != source || !hit_age;

  always_comb begin
    if (stale) begin
      learn_write = '0;
    end else if (hit) begin
      learn_write = hit_static ? '0 : match & {WAYS{refresh}};
    end else if (free != '0) begin
      learn_write = first_free;
    end else begin
      learn_write = first_aged;
    end
  end

  assign discard = kind == OP_LEARN && (stale || (hit && hit_static) || (!hit && free == '0 && aged == '0));

  // new words
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      case (kind)
        OP_LEARN: begin
          write[w] = learn_write[w];
          new_words[w*64 +: 64] = learn_word;
        end
        OP_WRITE: begin
          write[w] = mgmt_way == 2'(w);
          new_words[w*64 +: 64] = mgmt_wdata;
        end
        OP_FLUSH: begin
          write[w] = flushed[w];
          new_words[w*64 +: 64] = '0;
        end
        OP_AGE: begin
          write[w] = valid[w] && !entry_static[w];
          new_words[w*64 +: 64] = age[w] ? {way_words[w*64+1 +: 63], 1'b0} : '0;
        end
        default: begin
          write[w] = 1'b0;
          new_words[w*64 +: 64] = learn_word;
        end
      endcase
    end
  end

  assign mgmt_rdata = way_words[mgmt_way*64 +: 64];

endmodule
