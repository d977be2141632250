# ==============================================================================
# skip_marked.patch : marked-hit option on the frozen RTL
# ==============================================================================

diff -ru a/rtl/hit_search.sv b/rtl/hit_search.sv
--- a/rtl/hit_search.sv
+++ b/rtl/hit_search.sv
@@ -207,6 +207,17 @@
             searched <= start_request;
     end
 
+    // Marked-hit option, taken with the first track of each event. No scan
+    // is in flight at a take, so a layer never mixes the two choices.
+    logic event_skip_marked;
+
+    always_ff @(posedge clk) begin
+        if (rst)
+            event_skip_marked <= 1'b0;
+        else if (take && head_index == 8'd0)
+            event_skip_marked <= skip_marked;
+    end
+
     // ------------------------------------------------------------------------
     // Loader
     // ------------------------------------------------------------------------
@@ -345,6 +356,7 @@
             .word_first     (word_first),
             .word_final     (word_final),
             .prediction     (prediction),
+            .skip_marked    (event_skip_marked),
             .done           (select_done[l]),
             .best_valid     (best_valid[l]),
             .best_distance  (best_distance[l]),
diff -ru a/rtl/hit_select.sv b/rtl/hit_select.sv
--- a/rtl/hit_select.sv
+++ b/rtl/hit_select.sv
@@ -13,6 +13,7 @@
     input  logic        word_first,
     input  logic        word_final,
     input  logic [11:0] prediction,
+    input  logic        skip_marked,
 
     output logic        done,
     output logic        best_valid,
@@ -59,6 +60,7 @@
     logic [12:0] key_next [4];
     logic [12:0] key      [4];
     logic [2:0]  row      [4];
+    logic [3:0]  marked;
     logic        key_valid;
     logic [3:0]  key_hit_valid;
     logic [1:0]  key_index;
@@ -72,6 +74,7 @@
             difference  = {1'b0, read_data[16*k +: 12]} - {1'b0, prediction};
             distance    = difference[12] ? 12'd0 - difference[11:0] : difference[11:0];
             key_next[k] = {distance, !difference[12] && difference[11:0] != 12'd0};
+            marked[k]   = read_data[16*k+15];
         end
     end
 
@@ -82,12 +85,14 @@
             key_valid <= read_valid;
     end
 
+    // Marked hits leave the choice here, after the read register, so that
+    // the scan loop and its stop decision never see the marker.
     always_ff @(posedge clk) begin
         for (int k = 0; k < 4; k++) begin
             key[k] <= key_next[k];
             row[k] <= read_data[16*k+12 +: 3];
         end
-        key_hit_valid <= read_hit_valid;
+        key_hit_valid <= read_hit_valid & ~(marked & {4{skip_marked}});
         key_index     <= read_index;
         key_first     <= read_first;
         key_final     <= read_final;
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -262,7 +262,7 @@
     always_comb begin
         read_value = '0;
         case (command_address)
-            ADDRESS_CTRL:               read_value[0]     = run;
+            ADDRESS_CTRL:               read_value[1:0]   = {skip_marked, run};
             ADDRESS_STATUS:             read_value[0]     = idle;
             ADDRESS_WINDOW0:            read_value[11:0]  = window0;
             ADDRESS_WINDOW1:            read_value[11:0]  = window1;
@@ -307,9 +307,11 @@
 
     always_ff @(posedge config_clk) begin
         if (rst) begin
-            run <= 1'b0;
+            run         <= 1'b0;
+            skip_marked <= 1'b0;
         end else if (write_ctrl) begin
-            run <= command_data[0];
+            run         <= command_data[0];
+            skip_marked <= command_data[1];
         end
     end
 
@@ -386,9 +388,6 @@
 
     assign window = {window3, window2, window1, window0};
 
-    // Reserved for the marked-hit option
-    assign skip_marked = 1'b0;
-
     // --------------------------------------------------------------------
     // Status
     // --------------------------------------------------------------------
