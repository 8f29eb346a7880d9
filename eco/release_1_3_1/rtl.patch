diff --git a/rtl/fe_ctl_apb.sv b/rtl/fe_ctl_apb.sv
index 288e398..9828449 100644
--- a/rtl/fe_ctl_apb.sv
+++ b/rtl/fe_ctl_apb.sv
@@ -28,7 +28,7 @@ module fe_ctl_apb (
   logic [7:0] revision;
 
   fe_ctl_revision #(
-    .VALUE(8'h30)
+    .VALUE(8'h31)
   ) u_revision (
     .revision(revision)
   );
diff --git a/rtl/fe_result.sv b/rtl/fe_result.sv
index fa30b74..b25cc62 100644
--- a/rtl/fe_result.sv
+++ b/rtl/fe_result.sv
@@ -66,6 +66,7 @@ module fe_result
   logic       drop;
   logic       da_hit;
   logic       flood;
+  logic       hairpin;
   logic [3:0] dest_map;
   logic       sa_moved;
   logic       sa_static;
@@ -79,6 +80,10 @@ module fe_result
   assign da_hit = !head_da_group && head_da_hit && ((head_blocked & da_port_bit) == '0);
   assign flood = !drop && !da_hit;
 
+  // A DA on the source port filters the frame. Learning still takes its SA, so only the result's drop
+  // bit sees it.
+  assign hairpin = da_hit && (head_da_port == slice_id);
+
   always_comb begin
     if (drop) begin
       dest_map = '0;
@@ -122,7 +127,7 @@ module fe_result
       res_data[RES_DEST_LSB +: 4] <= dest_map;
       res_data[RES_UNTAG_LSB +: 4] <= untag;
       res_data[RES_FLOOD] <= flood;
-      res_data[RES_DROP] <= drop;
+      res_data[RES_DROP] <= drop || hairpin;
       res_data[RES_DA_HIT] <= da_hit;
       res_data[RES_SA_HIT] <= head_sa_hit;
       res_data[RES_SRC_LSB +: 2] <= slice_id;
