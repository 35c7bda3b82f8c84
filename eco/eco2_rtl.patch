--- a/rtl/unit/vix_register_block.sv
+++ b/rtl/unit/vix_register_block.sv
@@ -57,6 +57,7 @@
   logic                   start_request_q;
   logic                   start_hold_q;
   logic [1:0]             reset_age_q;
+  logic                   ignored_n_q;
   logic [INDEX_WIDTH-1:0] length_a_q;
   logic [INDEX_WIDTH-1:0] length_b_q;
 
@@ -68,6 +69,7 @@
   logic                   busy_view;
   logic                   partitioned_view;
   logic                   done_view;
+  logic                   ignored_view;
 
   logic [5:0]             word;
   logic                   access;
@@ -159,6 +161,20 @@
     end
   end
 
+  // Flag a start that was acknowledged while busy
+  // The flag is held inverted and cleared synchronously, because the spare
+  // scan flop that holds it has no reset pin and only an inverted output.
+  // An accepted start clears it, as do both resets.
+  always_ff @(posedge reg_clk) begin
+    if (!acknowledge_clear_n || start_accept) begin
+      ignored_n_q <= 1'b1;
+    end else if (acknowledge && start_write) begin
+      ignored_n_q <= 1'b0;
+    end
+  end
+
+  assign ignored_view = core_alive && !ignored_n_q;
+
   // Clear the lengths late in a register reset
   // A start taken by the core in the cycles after the reset takes effect
   // still reads stable lengths, since the clear waits two more cycles.
@@ -206,7 +222,7 @@
   always_comb begin
     read_value = '0;
     if (word == WORD_STATUS) begin
-      read_value = 32'(status_view);
+      read_value = 32'({ignored_view, status_view});
     end else if (word == WORD_LEN_A) begin
       read_value = length_a_q;
     end else if (word == WORD_LEN_B) begin
