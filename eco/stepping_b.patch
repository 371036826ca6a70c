Stepping B's changes to rtl/ and tb/, applied to a copy in build/stepping_b/src by make stepping-b-sources

diff -ruN a/rtl/sdu_lane.sv b/rtl/sdu_lane.sv
--- a/rtl/sdu_lane.sv
+++ b/rtl/sdu_lane.sv
@@ -239,7 +239,9 @@
 
         assign window_start[slot] = phase == {1'(slot), 4'd0};
 
-        assign slot_estimate_enable[slot] = slot_update_enable[slot];
+        // Stepping B: an iteration whose determinant is out of the
+        // reciprocal's range leaves the estimates and clamp flags as they are
+        assign slot_estimate_enable[slot] = slot_update_enable[slot] & ~upd_range;
 
         // start load joins after the update enable
         assign slot_write_enable[slot] = slot_estimate_enable[slot] | start_slot[slot];
diff -ruN a/rtl/sdu_regs.sv b/rtl/sdu_regs.sv
--- a/rtl/sdu_regs.sv
+++ b/rtl/sdu_regs.sv
@@ -516,7 +516,22 @@
         end
     end
 
-    assign status_ill_bit = 1'b0;
+    logic ill_sticky;
+    logic ill_set;
+    logic ill_clear;
+
+    assign ill_set = result_left & result_ill_raw;
+    assign ill_clear = status_write_strobe & access_strobe[1] & access_data[10];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            ill_sticky <= 1'b0;
+        end else begin
+            ill_sticky <= ill_set | (ill_sticky & ~ill_clear);
+        end
+    end
+
+    assign status_ill_bit = ill_sticky;
 
     // read values
     assign id_value = {ID_PART, ID_VERSION, ID_LANES, 3'b000, stepping_b};
diff -ruN a/rtl/sdu_stepping_tie.sv b/rtl/sdu_stepping_tie.sv
--- a/rtl/sdu_stepping_tie.sv
+++ b/rtl/sdu_stepping_tie.sv
@@ -4,8 +4,8 @@
 
     // Stepping B moves this net from the tie-low to a tie-high by a metal change
     (* dont_touch = "true" *)
-    sg13g2_tielo u_cell (
-        .L_LO (stepping_b)
+    sg13g2_tiehi u_cell (
+        .L_HI (stepping_b)
     );
 
 endmodule
diff -ruN a/tb/habu_sdu_tb.sv b/tb/habu_sdu_tb.sv
--- a/tb/habu_sdu_tb.sv
+++ b/tb/habu_sdu_tb.sv
@@ -5,8 +5,8 @@
     timeprecision 1ps;
 
     // Stepping of the expected results
-    localparam bit STEPPING_B = 1'b0;
-    localparam string CASE_SUFFIX = "a";
+    localparam bit STEPPING_B = 1'b1;
+    localparam string CASE_SUFFIX = "b";
 
     // Register map
     localparam logic [15:0] ADDR_ID = 16'h0000;
