package fe_pkg;

  // sizes
  localparam int SLICES = 4;
  localparam int REORDER_DEPTH = 32;
  localparam int TAG_W = $clog2(REORDER_DEPTH);
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;
  localparam int BANK_QUEUE_DEPTH = 2;
  localparam int XBAR_QUEUE_DEPTH = 2;
  localparam int VLAN_QUEUE_DEPTH = 2;
  localparam int MEPS = 64;
  localparam int INSTANCES = 16;
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 11;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + 1;

  // request kinds
  localparam logic [1:0] KIND_DA = 2'd0;
  localparam logic [1:0] KIND_SA = 2'd1;
  localparam logic [1:0] KIND_LEARN = 2'd2;

  // descriptor fields
  localparam int DESC_DA_LSB = 80;
  localparam int DESC_SA_LSB = 32;
  localparam int DESC_VID_LSB = 20;
  localparam int DESC_PCP_LSB = 17;
  localparam int DESC_BUF_LSB = 5;
  localparam int DESC_LEN_LSB = 0;

  // mac group bit
  localparam int MAC_GROUP_BIT = 40;

  // result fields
  localparam int RES_DEST_LSB = 60;
  localparam int RES_UNTAG_LSB = 56;
  localparam int RES_FLOOD = 55;
  localparam int RES_DROP = 54;
  localparam int RES_DA_HIT = 53;
  localparam int RES_SA_HIT = 52;
  localparam int RES_SRC_LSB = 50;
  localparam int RES_INST_LSB = 46;
  localparam int RES_VID_LSB = 34;
  localparam int RES_PCP_LSB = 31;
  localparam int RES_BUF_LSB = 19;
  localparam int RES_LEN_LSB = 14;
  localparam int RES_SEQ_LSB = 6;
  localparam int RES_DA_PORT_LSB = 4;
  localparam int RES_DA_STATIC = 3;
  localparam int RES_SA_MOVED = 2;
  localparam int RES_LEARN = 1;
  localparam int RES_SA_STATIC = 0;

  // fdb way word
  localparam int ENTRY_MAC_LSB = 16;
  localparam int ENTRY_VALID = ENTRY_MAC_LSB + MAC_GROUP_BIT;
  localparam int ENTRY_VID_LSB = 4;
  localparam int ENTRY_PORT_LSB = 2;
  localparam int ENTRY_STATIC = 1;
  localparam int ENTRY_AGE = 0;

  // vlan record {learn_en, inst, untag, member}
  localparam int VLAN_RECORD_W = 13;
  localparam int VREC_MEMBER_LSB = 0;
  localparam int VREC_UNTAG_LSB = 4;
  localparam int VREC_INST_LSB = 8;
  localparam int VREC_LEARN = 12;

  // mep word
  localparam int MEP_ENABLE = 0;
  localparam int MEP_PORT_LSB = 1;
  localparam int MEP_QUARTER_LSB = 3;
  localparam int MEP_TICKS_LSB = 19;
  localparam int MEP_QCOUNT_LSB = 35;
  localparam int MEP_LOST = 39;
  localparam int MEP_LOSS_QUARTERS = 14;

  // march c-
  localparam int MARCH_OPS_PER_WORD = 10;

endpackage
