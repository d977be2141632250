# ==============================================================================
# skip_marked.patch : marked-hit option on the frozen RTL
# ==============================================================================

diff -ru a/rtl/hit_search.sv b/rtl/hit_search.sv
--- a/rtl/hit_search.sv
+++ b/rtl/hit_search.sv
@@ -215,6 +215,17 @@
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
@@ -353,6 +364,7 @@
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
@@ -33,6 +34,7 @@
     logic [1:0]  read_index;
     logic        read_first;
     logic        read_final;
+    logic [3:0]  marked;
 
     always_ff @(posedge clk) begin
         if (rst)
@@ -41,10 +43,14 @@
             read_valid <= word_valid;
     end
 
+    // Marked hits drop out of the choice as the word is registered. The stop
+    // decision reads the bank directly and still counts them.
+    assign marked = {word_data[63], word_data[47], word_data[31], word_data[15]};
+
     // Data registers load every cycle and the valid bits qualify them.
     always_ff @(posedge clk) begin
         read_data      <= word_data;
-        read_hit_valid <= word_hit_valid;
+        read_hit_valid <= word_hit_valid & ~(marked & {4{skip_marked}});
         read_index     <= word_index;
         read_first     <= word_first;
         read_final     <= word_final;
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
