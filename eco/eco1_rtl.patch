--- a/rtl/unit/vix_job_control.sv
+++ b/rtl/unit/vix_job_control.sv
@@ -19,6 +19,7 @@
   output logic [INDEX_WIDTH-1:0] length_a,
   output logic [INDEX_WIDTH-1:0] length_b,
   output logic [INDEX_WIDTH-1:0] list_sum,
+  output logic [31:0]            cycles,
 
   // Phases
   output logic                   search_start,
@@ -45,6 +46,7 @@
   logic [INDEX_WIDTH-1:0] length_a_q;
   logic [INDEX_WIDTH-1:0] length_b_q;
   logic [INDEX_WIDTH-1:0] list_sum_q;
+  logic [31:0]            cycles_q;
 
   logic                   register_alive;
   logic                   request_clear_n;
@@ -158,11 +160,26 @@
     end
   end
 
+  // Count the job's cycles
+  // The count clears at the edge that takes the start and rises at every
+  // later edge up to the one that sets DONE, which leaves the job state.
+  // It then holds still while DONE is up, until the next job is taken.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cycles_q <= '0;
+    end else if (job_start) begin
+      cycles_q <= '0;
+    end else if ((state_q != IDLE) && (cycles_q != '1)) begin
+      cycles_q <= cycles_q + 32'd1;
+    end
+  end
+
   assign start_acknowledge = acknowledge_q;
   assign status = {done_q, partitioned_q, busy_q};
   assign length_a = length_a_q;
   assign length_b = length_b_q;
   assign list_sum = list_sum_q;
+  assign cycles = cycles_q;
   assign search_start = state_q == SUM;
   assign configure_start = (state_q == SEARCH) && search_done;
   assign run_start = (state_q == CONFIGURE) && configure_done;
--- a/rtl/unit/vix_register_block.sv
+++ b/rtl/unit/vix_register_block.sv
@@ -35,7 +35,8 @@
   input  logic [LANES-1:1][INDEX_WIDTH-1:0] corank_b,
   input  logic [LANES-1:1]                  edge_pairs,
   input  logic [LANES-1:0][INDEX_WIDTH-1:0] lane_count,
-  input  logic [INDEX_WIDTH-1:0]            total
+  input  logic [INDEX_WIDTH-1:0]            total,
+  input  logic [31:0]                       cycles
 );
 
   // Register words
@@ -45,6 +46,7 @@
   localparam logic [5:0] WORD_LEN_B = 6'h03;
   localparam logic [5:0] WORD_TOTAL = 6'h04;
   localparam logic [5:0] WORD_EDGES = 6'h05;
+  localparam logic [5:0] WORD_CYCLES = 6'h06;
   localparam logic [5:0] WORD_LANE_COUNT = 6'h08;
   localparam logic [5:0] WORD_BOUNDS = 6'h10;
   localparam logic [5:0] WORD_BOUNDS_END = 6'h30;
@@ -211,6 +213,8 @@
       read_value = length_b_q;
     end else if (word == WORD_TOTAL && done_view) begin
       read_value = total;
+    end else if (word == WORD_CYCLES && done_view) begin
+      read_value = cycles;
     end else if (word == WORD_EDGES && partitioned_view) begin
       read_value = 32'(edge_pairs);
     end else if (word >= WORD_LANE_COUNT && word < WORD_BOUNDS && done_view) begin
--- a/rtl/unit/vix_unit.sv
+++ b/rtl/unit/vix_unit.sv
@@ -62,6 +62,7 @@
   logic [INDEX_WIDTH-1:0]              length_a;
   logic [INDEX_WIDTH-1:0]              length_b;
   logic [INDEX_WIDTH-1:0]              list_sum;
+  logic [31:0]                         job_cycles;
 
   logic                                search_start;
   logic                                search_done;
@@ -139,7 +140,8 @@
     .corank_b          (corank_b),
     .edge_pairs        (edge_pairs),
     .lane_count        (lane_count),
-    .total             (total)
+    .total             (total),
+    .cycles            (job_cycles)
   );
 
   // Job controller
@@ -156,6 +158,7 @@
     .length_a          (length_a),
     .length_b          (length_b),
     .list_sum          (list_sum),
+    .cycles            (job_cycles),
     .search_start      (search_start),
     .search_done       (search_done),
     .configure_start   (configure_start),
