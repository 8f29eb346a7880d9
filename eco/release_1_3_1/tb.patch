diff --git a/tb/fe_ref_model.sv b/tb/fe_ref_model.sv
index 6dbbd6a..5d323c4 100644
--- a/tb/fe_ref_model.sv
+++ b/tb/fe_ref_model.sv
@@ -443,6 +443,13 @@ package fe_ref_model;
       learn = learn && (!sa.present || sa.port != s[1:0] || !sa.age);
       result[1] = learn;
 
+      // A DA on the source port filters the frame, which still learns, since learning looks at
+      // the drop of rule 1 alone.
+      if (result[53] && da.port == s[1:0]) begin
+        result[54] = 1'b1;
+        result[63:60] = 4'b0000;
+      end
+
       if (drop) begin
         result[54] = 1'b1;
         result[63:60] = 4'b0000;
diff --git a/tb/fe_tb.sv b/tb/fe_tb.sv
index 60196f6..f033ddc 100644
--- a/tb/fe_tb.sv
+++ b/tb/fe_tb.sv
@@ -38,7 +38,7 @@ module fe_tb;
   localparam logic [15:0] ID_PRODUCT = 16'h4D46;
   localparam logic [7:0] ID_MAJOR = 8'h01;
   localparam logic [3:0] ID_MINOR = 4'd3;
-  localparam logic [3:0] ID_METAL = 4'd0;
+  localparam logic [3:0] ID_METAL = 4'd1;
   localparam logic [31:0] ID_VALUE = {ID_PRODUCT, ID_MAJOR, ID_MINOR, ID_METAL};
 
   // results a stopped queue manager leaves outside the window: output register, skid entry and
@@ -146,6 +146,7 @@ module fe_tb;
   longint cycle = 0;
   longint pclk_cycle = 0;
   int errors = 0;
+  int error_limit = 20;
   bit finished = 0;
   event clk_sample;
   event pclk_sample;
@@ -168,7 +169,7 @@ module fe_tb;
   function void fail(string message);
     errors++;
     $display("BENCH FAIL %0d ns cycle %0d: %s", $time, cycle, message);
-    if (errors >= 20) finish_run();
+    if (errors >= error_limit) finish_run();
   endfunction
 
   function void finish_run();
@@ -220,6 +221,7 @@ module fe_tb;
   longint result_count[4] = '{0, 0, 0, 0};
   longint first_visible[4] = '{-1, -1, -1, -1};
   longint result_at[4][$];
+  logic [63:0] last_result[4];
   longint worst_latency = 0;
   int res_ready_percent = 100;
   bit res_hold[4] = '{0, 0, 0, 0};
@@ -361,6 +363,7 @@ module fe_tb;
         if (message != "") fail(message);
         result_count[p]++;
         result_at[p].push_back(edge_cycle);
+        last_result[p] = data_seen[p];
         if (result_at[p].size() > 8) void'(result_at[p].pop_front());
         first_visible[p] = -1;
       end
@@ -1009,8 +1012,11 @@ module fe_tb;
     check_counters();
 
     // bench runs are limited to twelve, so this run also covers the records of one VLAN word
+    // and the hairpin filter
     records_of_one_word();
     check_counters();
+    hairpin_filter();
+    check_counters();
   endtask
 
   // A group DA leaves the SA lookup alone on the way to the result. It meets a learn write of
@@ -2172,6 +2178,160 @@ module fe_tb;
     check_counters();
   endtask
 
+  // hairpin filter
+  localparam logic [11:0] LEARN_VID = 12'd10;
+  localparam logic [11:0] QUIET_VID = 12'd40;
+  localparam logic [11:0] NARROW_VID = 12'd30;
+
+  // dest_map, flood, drop, da_hit, da_port, da_static and learn
+  localparam logic [63:0] OUTCOME_MASK = 64'hF0E0_0000_0000_003A;
+
+  logic [9:0] hairpin_slots[$];
+  longint unsigned tally[4][6];
+
+  function automatic logic [63:0] outcome(logic [3:0] dest, bit flood, bit drop, bit da_hit, int da_port, bit da_static, bit learn);
+    logic [63:0] value;
+    value = '0;
+    value[63:60] = dest;
+    value[55] = flood;
+    value[54] = drop;
+    value[53] = da_hit;
+    value[5:4] = da_port[1:0];
+    value[3] = da_static;
+    value[1] = learn;
+    return value;
+  endfunction
+
+  function automatic string show_outcome(logic [63:0] value);
+    return $sformatf("dest %b flood %0d drop %0d da_hit %0d da_port %0d da_static %0d learn %0d", value[63:60], value[55], value[54],
+                     value[53], value[5:4], value[3], value[1]);
+  endfunction
+
+  // a station whose bucket holds nothing, so that way 0 is free and a learn always finds room
+  function automatic logic [47:0] station_in_empty_bucket(logic [11:0] vid);
+    logic [47:0] mac;
+    logic [9:0] slot;
+    forever begin
+      mac = random_unicast();
+      slot = fe_keys::slot(vid, mac);
+      if (slot_empty(slot) && !(slot inside {hairpin_slots})) break;
+    end
+    hairpin_slots.push_back(slot);
+    return mac;
+  endfunction
+
+  task automatic install_station(input logic [11:0] vid, input logic [47:0] mac, input int port, input bit fixed);
+    station_t entry;
+    entry = '{present: 1'b1, port: port[1:0], fixed: fixed, age: !fixed};
+    fdb_write(fe_keys::slot(vid, mac), 2'd0, fe_keys::word(fe_keys::key(vid, mac), entry));
+    model.install(fe_keys::key(vid, mac), entry, cycle);
+  endtask
+
+  // One descriptor alone, whose outcome is checked here as well as by the model, and counted. A
+  // descriptor that learns is given time for its learn write, which the next lookup may depend on.
+  task automatic expect_outcome(input string what, input int port, input desc_t desc, input logic [63:0] expected);
+    longint sent;
+    sent = result_count[port];
+    offer(port, desc, 0);
+    if (expected[1]) wait_quiet();
+    else wait_quiet_short();
+    if (result_count[port] != sent + 1) begin
+      fail($sformatf("%s on port %0d gave %0d results", what, port, result_count[port] - sent));
+      return;
+    end
+    if (differs(last_result[port] & OUTCOME_MASK, expected))
+      fail($sformatf("%s on port %0d: %s, expected %s", what, port, show_outcome(last_result[port]), show_outcome(expected)));
+    tally[port][0]++;
+    tally[port][1]++;
+    if (expected[55]) tally[port][2]++;
+    if (expected[54]) tally[port][3]++;
+    if (expected[1]) tally[port][4]++;
+  endtask
+
+  // A DA that hits an entry on the source port drops the result and keeps da_hit and da_port. The
+  // SA is learned as for any frame that rule 1 lets through, and the drop counter counts the result.
+  task automatic hairpin_filter();
+    logic [31:0] at_start[4][6];
+    logic [31:0] value;
+    logic [47:0] own[4];
+    logic [47:0] taught[4];
+    logic [47:0] quiet_own[4];
+    logic [47:0] untaught[4];
+    logic [47:0] refused[4];
+    logic [47:0] narrow[2];
+    int other;
+    hairpin_slots.delete();
+    foreach (tally[p, k]) tally[p][k] = 0;
+    for (int p = 0; p < 4; p++)
+      for (int k = 0; k < 6; k++) apb_read(REG_CNT + 12'h20 * p + 12'h4 * k, at_start[p][k]);
+
+    // learning on, a learned station on ports 0 and 2 and a static one on ports 1 and 3
+    for (int p = 0; p < 4; p++) begin
+      own[p] = station_in_empty_bucket(LEARN_VID);
+      if (p % 2 == 0) expect_outcome("new station", p, make_desc(BROADCAST, own[p], LEARN_VID), outcome(4'hF & ~(4'b1 << p), 1, 0, 0, 0, 0, 1));
+      else install_station(LEARN_VID, own[p], p, 1);
+    end
+    for (int p = 0; p < 4; p++) begin
+      other = (p + 1) % 4;
+      taught[p] = station_in_empty_bucket(LEARN_VID);
+      expect_outcome("hairpin, learning on", p, make_desc(own[p], taught[p], LEARN_VID), outcome(4'h0, 0, 1, 1, p, p % 2, 1));
+      expect_outcome("frame to the SA of a hairpin", other, make_desc(taught[p], BROADCAST, LEARN_VID), outcome(4'b1 << p, 0, 0, 1, p, 0, 0));
+      expect_outcome("hairpin to the SA it taught", p, make_desc(taught[p], BROADCAST, LEARN_VID), outcome(4'h0, 0, 1, 1, p, 0, 0));
+    end
+
+    // learning off, stations written through the management port
+    for (int p = 0; p < 4; p++) begin
+      quiet_own[p] = station_in_empty_bucket(QUIET_VID);
+      install_station(QUIET_VID, quiet_own[p], p, 0);
+    end
+    for (int p = 0; p < 4; p++) begin
+      other = (p + 1) % 4;
+      untaught[p] = station_in_empty_bucket(QUIET_VID);
+      expect_outcome("hairpin, learning off", p, make_desc(quiet_own[p], untaught[p], QUIET_VID), outcome(4'h0, 0, 1, 1, p, 0, 0));
+      expect_outcome("frame to the SA of a hairpin, learning off", other, make_desc(untaught[p], BROADCAST, QUIET_VID),
+                     outcome(4'hF & ~(4'b1 << other), 1, 0, 0, 0, 0, 0));
+    end
+
+    // rule 1 first: the source port blocked in the VLAN's instance, then unblocked
+    for (int p = 0; p < 4; p++) begin
+      other = (p + 1) % 4;
+      refused[p] = station_in_empty_bucket(LEARN_VID);
+      block_change(1, 4'd1, 4'b1 << p);
+      expect_outcome("hairpin from a blocked port", p, make_desc(own[p], refused[p], LEARN_VID), outcome(4'h0, 0, 1, 0, 0, 0, 0));
+      expect_outcome("frame to the SA of a hairpin from a blocked port", other, make_desc(refused[p], BROADCAST, LEARN_VID),
+                     outcome(4'hF & ~(4'b1 << p) & ~(4'b1 << other), 1, 0, 0, 0, 0, 0));
+      block_change(0, 4'd1, 4'b1 << p);
+      expect_outcome("hairpin after the unblock", p, make_desc(own[p], refused[p], LEARN_VID), outcome(4'h0, 0, 1, 1, p, p % 2, 1));
+    end
+    check_blocked();
+
+    // rule 1 first: port 3 is no member of VLAN 30
+    narrow[0] = station_in_empty_bucket(NARROW_VID);
+    narrow[1] = station_in_empty_bucket(NARROW_VID);
+    install_station(NARROW_VID, narrow[0], 3, 1);
+    expect_outcome("hairpin from a port outside the VLAN", 3, make_desc(narrow[0], narrow[1], NARROW_VID), outcome(4'h0, 0, 1, 1, 3, 1, 0));
+
+    wait_quiet();
+    check_bucket(fe_keys::slot(LEARN_VID, taught[3]));
+    check_bucket(fe_keys::slot(QUIET_VID, untaught[0]));
+
+    // the drop counter counts every filtered result and the flood counter none
+    for (int p = 0; p < 4; p++)
+      for (int k = 0; k < 6; k++) begin
+        apb_read(REG_CNT + 12'h20 * p + 12'h4 * k, value);
+        if (differs(value - at_start[p][k], tally[p][k][31:0]))
+          fail($sformatf("CNT port %0d counter %0d rose by %0d over the hairpin checks, expected %0d", p, k, value - at_start[p][k], tally[p][k]));
+      end
+  endtask
+
+  task automatic run_hairpin();
+    power_on();
+    read_id("after power-on");
+    configure();
+    hairpin_filter();
+    check_counters();
+  endtask
+
   // The four records of one VLAN word share a memory word, bit i of record k at word bit 4i+k,
   // so a write must change its own record alone and a read must pick its own lane.
   localparam logic [11:0] WORD_VID = 12'hA5C;
@@ -2480,6 +2640,7 @@ module fe_tb;
     foreach (ccm_last[m]) ccm_last[m] = 0;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("errors=%d", error_limit));
     void'($value$plusargs("period_ns=%f", clk_period));
     traffic = new(seed);
 
@@ -2511,6 +2672,7 @@ module fe_tb;
       "table_clear": run_table_clear();
       "stall": run_stall();
       "vlan_word": run_vlan_word();
+      "hairpin": run_hairpin();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s: %0d cycles, %0d descriptors, %0d results", test_name, cycle,
