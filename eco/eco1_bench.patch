--- a/tb/vix_unit_tb.sv
+++ b/tb/vix_unit_tb.sv
@@ -30,12 +30,19 @@ module vix_unit_tb;
   localparam logic [7:0] ADDR_LEN_B = 8'h0C;
   localparam logic [7:0] ADDR_TOTAL = 8'h10;
   localparam logic [7:0] ADDR_EDGES = 8'h14;
+  localparam logic [7:0] ADDR_CYCLES = 8'h18;
   localparam logic [7:0] ADDR_LANE_COUNT = 8'h20;
   localparam logic [7:0] ADDR_BOUNDS = 8'h40;
   localparam int STATUS_BUSY = 0;
   localparam int STATUS_PARTITIONED = 1;
   localparam int STATUS_DONE = 2;
 
+  // Job cycle count
+  localparam int START_TAKE_EDGES = 3;
+  localparam int DONE_AFTER_LANE_EDGES = 5;
+  localparam int EMPTY_JOB_CYCLES = 56;
+  localparam int STALL_BEATS = 2;
+
   // Load schedules
   localparam int SCHEDULE_CONTINUOUS = 0;
   localparam int SCHEDULE_FIRST_BEATS_THEN_GAP = 1;
@@ -302,6 +309,13 @@ module vix_unit_tb;
   // Status tracking
   bit seen_partitioned = 1'b0;
 
+  // Job cycle count
+  realtime job_ack_ns = -1.0;
+  logic [31:0] job_cycles = '0;
+  int cycles_checks = 0;
+  bit cycles_trace = 1'b0;
+  string job_name = "";
+
   // Directed cases
   logic [31:0] case_words [CASE_WORDS];
   string case_file = "tests/cases/directed.hex";
@@ -1007,6 +1021,7 @@ module vix_unit_tb;
           if (ready_ack_open) begin
             ready_ack_edge = clk_edge;
             ready_ack_open = 1'b0;
+            job_ack_ns = $realtime;
           end
         end
         csr_completed++;
@@ -1249,6 +1264,7 @@ module vix_unit_tb;
   task automatic prepare_job(input string label);
     job_number++;
     job_label = $sformatf("job %0d %s", job_number, label);
+    job_name = label;
     job = next_job;
     job.compute();
     job_first_probe = probe_requests;
@@ -1264,6 +1280,7 @@ module vix_unit_tb;
     ready_ack_edge = -1;
     ready_response_edge = -1;
     ready_ack_open = 1'b1;
+    job_ack_ns = -1.0;
     for (int p = 0; p < PORTS; p++) begin
       ready_seen[p] = job.beats[p] == 0;
     end
@@ -1397,6 +1414,234 @@ module vix_unit_tb;
     end
   endtask
 
+  // Count the clk edges up to a time and tell whether one falls on it
+  function automatic longint clk_edges_by(input realtime at_ns, output bit on_edge);
+    longint half_ps;
+    longint at_ps;
+    longint edges;
+    half_ps = longint'(clk_period_ns * 500.0);
+    at_ps = longint'(at_ns * 1000.0);
+    edges = (at_ps / half_ps + 1) / 2;
+    on_edge = edges > 0 && (2 * edges - 1) * half_ps == at_ps;
+    return edges;
+  endfunction
+
+  // Give the edge at which a lane finishes, from its load beats and store transfers
+  // The lane retires merged positions at up to MERGE_WIDTH an edge, and only
+  // those that the elements it holds settle. It makes no step while two record
+  // beats or more have not left its store port.
+  function automatic longint lane_finish_edge(input int lane);
+    int unsigned length [2];
+    int unsigned base [2];
+    int beats [2];
+    int taken [2];
+    int unsigned held [2];
+    int unsigned retired [2];
+    int unsigned step_retired [2];
+    bit complete [2];
+    bit paired [];
+    bit edge_pending;
+    bit step_busy;
+    bit drained;
+    bit hit;
+    bit take_a;
+    longint beat_entry [$];
+    int entered;
+    int transferred;
+    int path;
+    longint at_edge;
+    longint limit;
+    int unsigned i;
+    int unsigned j;
+    int unsigned a_value;
+    int unsigned b_value;
+    int unsigned value;
+    int unsigned newest;
+    int list;
+    int other;
+
+    length[0] = job.a_end[lane] - job.a_begin[lane];
+    length[1] = job.b_end[lane] - job.b_begin[lane];
+    if (length[0] == 0 && length[1] == 0) begin
+      return -1;
+    end
+    base[0] = job.a_begin[lane];
+    base[1] = job.b_begin[lane];
+
+    // Mark the elements of A with a partner in the lane's B segment
+    paired = new[length[0]];
+    i = 0;
+    j = 0;
+    while (i < length[0] && j < length[1]) begin
+      a_value = job.element(0, base[0] + i);
+      b_value = job.element(1, base[1] + j);
+      if (a_value == b_value) begin
+        paired[i] = 1'b1;
+      end
+      if (a_value <= b_value) i++;
+      if (b_value <= a_value) j++;
+    end
+
+    // Start from the first beat of either list
+    at_edge = -1;
+    limit = 0;
+    for (list = 0; list < 2; list++) begin
+      beats[list] = int'((length[list] + ELEMENTS_PER_BEAT - 1) / ELEMENTS_PER_BEAT);
+      if (beat_edge[list * LANES + lane].size() != beats[list]) begin
+        return -2;
+      end
+      if (beats[list] > 0) begin
+        if (at_edge < 0 || beat_edge[list * LANES + lane][0] < at_edge) begin
+          at_edge = beat_edge[list * LANES + lane][0];
+        end
+        if (beat_edge[list * LANES + lane][$] > limit) limit = beat_edge[list * LANES + lane][$];
+      end
+      taken[list] = 0;
+      retired[list] = 0;
+    end
+    if (store_beat_edge[lane].size() > 0 && store_beat_edge[lane][$] > limit) limit = store_beat_edge[lane][$];
+    limit += longint'(length[0] + length[1]) + 64;
+    edge_pending = lane < LANES - 1 && job.edges[lane];
+    step_busy = 1'b0;
+    entered = 0;
+    transferred = 0;
+
+    forever begin
+      // Take the beats accepted at this edge
+      for (list = 0; list < 2; list++) begin
+        while (taken[list] < beats[list] && beat_edge[list * LANES + lane][taken[list]] <= at_edge) begin
+          taken[list]++;
+        end
+        held[list] = ELEMENTS_PER_BEAT * taken[list] < length[list] ? ELEMENTS_PER_BEAT * taken[list] : length[list];
+        complete[list] = taken[list] == beats[list];
+      end
+      while (entered < beat_entry.size() && beat_entry[entered] <= at_edge) entered++;
+      while (transferred < store_beat_edge[lane].size() && store_beat_edge[lane][transferred] <= at_edge) begin
+        transferred++;
+      end
+      path = entered - transferred;
+      drained = complete[0] && complete[1] && retired[0] == length[0] && retired[1] == length[1];
+
+      // Finish once drained with nothing in the store path
+      if (drained && !edge_pending && !step_busy && path == 0) begin
+        if (beat_entry.size() != store_beat_edge[lane].size()) begin
+          fault($sformatf("lane %0d formed %0d record beats by the cycle count relation, the store port took %0d",
+                          lane, beat_entry.size(), store_beat_edge[lane].size()));
+        end
+        return at_edge + 1;
+      end
+      if (path < 0 || at_edge > limit) begin
+        fault($sformatf("lane %0d cycle count relation %s at edge %0d", lane,
+                        path < 0 ? "has a store transfer before its beat" : "never finishes", at_edge));
+        return -2;
+      end
+
+      // Make the step of the next edge
+      hit = 1'b0;
+      if (path >= STALL_BEATS) begin
+        step_busy = 1'b0;
+      end else if (drained) begin
+        step_busy = edge_pending;
+        edge_pending = 1'b0;
+      end else begin
+        step_retired = retired;
+        for (int n = 0; n < MERGE_WIDTH; n++) begin
+          take_a = retired[0] < length[0]
+                   && (retired[1] >= length[1]
+                       || job.element(0, base[0] + retired[0]) <= job.element(1, base[1] + retired[1]));
+          list = take_a ? 0 : 1;
+          other = 1 - list;
+          if (retired[list] >= held[list]) break;
+          value = job.element(list, base[list] + retired[list]);
+          if (!complete[other]) begin
+            if (held[other] <= step_retired[other]) break;
+            newest = job.element(other, base[other] + held[other] - 1);
+            if (take_a ? value > newest : value >= newest) break;
+          end
+          if (take_a && paired[retired[0]]) hit = 1'b1;
+          retired[list]++;
+        end
+        step_busy = hit;
+      end
+      if (step_busy) begin
+        beat_entry.push_back(at_edge + 2);
+      end
+      at_edge++;
+    end
+  endfunction
+
+  // Give the expected count, or -1 where the ports leave it open
+  function automatic longint expected_cycles(output bit either);
+    longint take_edge;
+    longint done_edge;
+    longint finish;
+    bit on_edge;
+    either = 1'b0;
+    if (job.na == 0 && job.nb == 0) begin
+      return EMPTY_JOB_CYCLES;
+    end
+    if (job_ack_ns < 0.0) begin
+      fault("bench: no acknowledge recorded for the job's start");
+      return -1;
+    end
+    take_edge = clk_edges_by(job_ack_ns, on_edge) + START_TAKE_EDGES;
+    either = on_edge;
+    done_edge = -1;
+    for (int k = 0; k < LANES; k++) begin
+      finish = lane_finish_edge(k);
+      if (finish == -2) begin
+        return -1;
+      end
+      if (finish > done_edge) done_edge = finish;
+    end
+    return done_edge + DONE_AFTER_LANE_EDGES - take_edge;
+  endfunction
+
+  // Read CYCLES at DONE and check it against the port events
+  task automatic check_cycles();
+    logic [31:0] data;
+    longint expected;
+    bit either;
+    string note;
+    expected = expected_cycles(either);
+    csr_read_register(ADDR_CYCLES, data);
+    job_cycles = data;
+    if (expected < 0) begin
+      return;
+    end
+    cycles_checks++;
+    note = "";
+    if (either) begin
+      note = $sformatf(" or %0d, the start being acknowledged at a clk edge", expected + 1);
+    end
+    if (data !== 32'(expected) && !(either && data === 32'(expected + 1))) begin
+      fault($sformatf("CYCLES reads %0d, expected %0d%s", data, expected, note));
+    end
+    $display("[%s] %s: CYCLES %0d, expected %0d%s", now_text(), job_label, data, expected, note);
+    if (cycles_trace) begin
+      trace_cycles(data);
+    end
+  endtask
+
+  // Print the port events of the count for the reference model
+  function automatic void trace_cycles(input logic [31:0] data);
+    string line;
+    bit on_edge;
+    longint ack_edge;
+    ack_edge = job_ack_ns < 0.0 ? -1 : clk_edges_by(job_ack_ns, on_edge);
+    $display("CYCLES_TRACE %s ack_edge %0d on_edge %0d read %0d", job_name, ack_edge, on_edge, data);
+    for (int p = 0; p < PORTS; p++) begin
+      line = $sformatf("CYCLES_TRACE_BEATS %0d", p);
+      foreach (beat_edge[p][b]) line = {line, $sformatf(" %0d", beat_edge[p][b])};
+      $display("%s", line);
+    end
+    for (int k = 0; k < LANES; k++) begin
+      line = $sformatf("CYCLES_TRACE_STORES %0d", k);
+      foreach (store_beat_edge[k][b]) line = {line, $sformatf(" %0d", store_beat_edge[k][b])};
+      $display("%s", line);
+    end
+  endfunction
+
   // Wait for DONE and check everything the job left
   task automatic finish_job_checks(input int limit_reg_cycles);
     logic [31:0] status;
@@ -1434,6 +1679,7 @@ module vix_unit_tb;
     if (data !== job.total) begin
       fault($sformatf("TOTAL reads %0d, expected %0d", data, job.total));
     end
+    check_cycles();
   endtask
 
   function automatic int job_reg_cycle_limit();
@@ -1733,6 +1979,7 @@ module vix_unit_tb;
     expect_register(ADDR_LEN_B, 32'h0, "LEN_B after reset");
     expect_register(ADDR_TOTAL, 32'h0, "TOTAL after reset");
     expect_register(ADDR_EDGES, 32'h0, "EDGES after reset");
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after reset");
     for (int k = 0; k < LANES; k++) begin
       expect_register(ADDR_LANE_COUNT + 8'(4 * k), 32'h0, "LANE_COUNT after reset");
       for (int field = 0; field < 4; field++) begin
@@ -1750,7 +1997,7 @@ module vix_unit_tb;
     csr_write_register(ADDR_STATUS, 32'h7);
     csr_write_register(ADDR_TOTAL, 32'h55);
     csr_write_register(ADDR_EDGES, 32'h7F);
-    csr_write_register(8'h18, 32'hFFFF_FFFF);
+    csr_write_register(ADDR_CYCLES, 32'hFFFF_FFFF);
     csr_write_register(8'h1C, 32'hFFFF_FFFF);
     csr_write_register(8'hC0, 32'hFFFF_FFFF);
     csr_write_register(8'hFC, 32'hFFFF_FFFF);
@@ -1762,7 +2009,7 @@ module vix_unit_tb;
     expect_register(ADDR_EDGES, 32'h0, "EDGES after a write");
     expect_register(ADDR_LANE_COUNT, 32'h0, "LANE_COUNT after a write");
     expect_register(bound_address(3, 2), 32'h0, "B_BEGIN after a write");
-    expect_register(8'h18, 32'h0, "unused address");
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after a write");
     expect_register(8'h1C, 32'h0, "unused address");
     expect_register(8'hC0, 32'h0, "unused address");
     expect_register(8'hFC, 32'h0, "unused address");
@@ -1814,6 +2061,8 @@ module vix_unit_tb;
     end
     csr_read_register(ADDR_TOTAL, data);
     if (data !== '0) fault($sformatf("TOTAL reads %0d before DONE", data));
+    csr_read_register(ADDR_CYCLES, data);
+    if (data !== '0) fault($sformatf("CYCLES reads %0d before DONE", data));
 
     // Lengths are read-only and a second start is ignored while busy
     old_na = job.na;
@@ -1837,6 +2086,7 @@ module vix_unit_tb;
     wait_reg(60);
     expect_register(ADDR_STATUS, 32'h6, "STATUS after DONE and ignored starts");
     expect_register(ADDR_TOTAL, job.total, "TOTAL held after DONE");
+    expect_register(ADDR_CYCLES, job_cycles, "CYCLES held after DONE and ignored starts");
     expect_register(bound_address(5, 3), job.b_end[5], "B_END held after DONE");
     expect_register(ADDR_LEN_A, old_na, "LEN_A after the job");
     if (probe_requests != requests_before) begin
@@ -1853,6 +2103,7 @@ module vix_unit_tb;
     if (status[STATUS_DONE] === 1'b1 || (job_is_slow() && status[STATUS_PARTITIONED] === 1'b1)) begin
       fault($sformatf("STATUS %h right after a start shows the previous job", status));
     end
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES right after a start");
     job_steps(STEP_STREAM | STEP_FINISH);
 
     // A short job right after a long one
@@ -1890,6 +2141,10 @@ module vix_unit_tb;
     if (data !== '0) begin
       fault($sformatf("TOTAL reads %h %s", data, when_text));
     end
+    csr_read_register(ADDR_CYCLES, data);
+    if (data !== '0) begin
+      fault($sformatf("CYCLES reads %0d %s", data, when_text));
+    end
   endtask
 
   task automatic wait_probe_outstanding();
@@ -1915,6 +2170,7 @@ module vix_unit_tb;
     set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
     prepare_job("reset over a probe");
     job_steps(STEP_START);
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in partitioning");
     wait_clk(30);
     wait_probe_outstanding();
     start_core_reset(CORE_RESET_CYCLES);
@@ -1946,6 +2202,7 @@ module vix_unit_tb;
     prepare_job("reset in mid-stream");
     job_steps(STEP_START | STEP_STREAM);
     wait_clk(120);
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in mid-stream");
     records_before = 0;
     for (int k = 0; k < LANES; k++) records_before += sink_taken[k];
     if (records_before == 0) fault("no records before the mid-stream reset");
@@ -1963,6 +2220,7 @@ module vix_unit_tb;
       source_taken[LANES + k] = source_beats[LANES + k];
     end
     wait_core_reset_over();
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in the first access after the mid-stream core reset");
     wait_clk(20);
     job_extra_beats = 1'b0;
     for (int k = 0; k < LANES; k++) source_enable[k] = 1'b0;
@@ -1998,6 +2256,7 @@ module vix_unit_tb;
     expect_idle_after_core_reset("after a core reset following DONE");
     expect_register(ADDR_LEN_A, 32'd40, "LEN_A kept over the core reset");
     wait_core_reset_over();
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in the first access after a core reset following DONE");
     make_lists(500, 450, SHAPE_MIXED, 50);
     prepare_job("after the last core reset");
     job_steps(STEP_RUN);
@@ -2057,6 +2316,7 @@ module vix_unit_tb;
     set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
     prepare_job("register reset in partitioning");
     job_steps(STEP_START);
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in partitioning");
     wait_clk(40);
     reg_reset_pulse(REG_RESET_CYCLES);
     job_label = "after a register reset in partitioning";
@@ -2070,6 +2330,7 @@ module vix_unit_tb;
     if (status[STATUS_BUSY] !== 1'b1 && status[STATUS_DONE] !== 1'b1) begin
       fault($sformatf("STATUS %h after a register reset does not show the running job", status));
     end
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after a register reset in partitioning");
     job_steps(STEP_STREAM);
 
     // Reset in mid-stream, with a read held through it
@@ -2096,6 +2357,16 @@ module vix_unit_tb;
     expect_register(ADDR_TOTAL, job.total, "TOTAL after a register reset");
     expect_register(ADDR_LANE_COUNT + 8'd28, job.count[7], "LANE_COUNT 7 after a register reset");
     expect_register(bound_address(2, 0), job.a_begin[2], "A_BEGIN 2 after a register reset");
+    expect_register(ADDR_CYCLES, job_cycles, "CYCLES after a register reset following DONE");
+
+    // Read CYCLES in the first access after another register reset, which may still show 0
+    reg_reset_pulse(REG_RESET_CYCLES);
+    csr_read_register(ADDR_CYCLES, data);
+    if (data !== '0 && data !== job_cycles) begin
+      fault($sformatf("CYCLES reads %0d in the first access after a register reset, not 0 or %0d", data, job_cycles));
+    end
+    $display("[%s] %s: CYCLES %0d in the first access after the register reset", now_text(), job_label, data);
+    expect_register(ADDR_CYCLES, job_cycles, "CYCLES in the second access after a register reset");
 
     // Reset while a start is presented, held through the reset
     make_lists(600, 500, SHAPE_MIXED, 50);
@@ -2130,6 +2401,7 @@ module vix_unit_tb;
     wait_core_reset_over();
     while (reg_in_reset) @(posedge reg_clk);
     job_label = "after both resets";
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in the first access once both resets ended");
     expect_register(ADDR_STATUS, 32'h0, "STATUS once both resets ended");
     expect_register(ADDR_LEN_A, 32'h0, "LEN_A once both resets ended");
     make_lists(800, 820, SHAPE_INTERLEAVED, 50);
@@ -2229,6 +2501,7 @@ module vix_unit_tb;
           fault("a start cancelled by the register reset began a job later");
         end
         $display("[%s] %s: cancelled, start %s", now_text(), job_label, acked ? "acknowledged" : "dropped");
+        expect_register(ADDR_CYCLES, 32'h0, "CYCLES after a start that the register reset cancelled");
         return;
       end
       job_active = 1'b1;
@@ -2254,6 +2527,7 @@ module vix_unit_tb;
     if (status !== '0) begin
       fault($sformatf("STATUS %h after a core reset over the start", status));
     end
+    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after a start that the core reset cancelled");
     requests_at_start = probe_requests;
     wait_reg(24);
     csr_read_register(ADDR_STATUS, status);
@@ -2311,6 +2585,12 @@ module vix_unit_tb;
     $display("FIGURE match_latency_cycles %0d", worst_latency);
     $display("FIGURE sustained_start_ns %0.3f", (real'(window_first_edge) - 0.5) * clk_period_ns);
     $display("FIGURE sustained_end_ns %0.3f", (real'(window_last_edge) - 0.5) * clk_period_ns);
+
+    // Give the whole job's throughput from CYCLES
+    $display("FIGURE job_cycles %0d", job_cycles);
+    if (job_cycles != 0) begin
+      $display("FIGURE job_positions_per_cycle %0.2f", real'(longint'(job.na) + longint'(job.nb)) / real'(job_cycles));
+    end
     if (positions_per_cycle < required) begin
       fault($sformatf("%0.2f positions per cycle over cycles %0d to %0d, below %0.0f", positions_per_cycle,
                       window_first_edge, window_last_edge, required));
@@ -2435,6 +2715,7 @@ module vix_unit_tb;
     if ($value$plusargs("cases=%s", file)) begin
       case_file = file;
     end
+    cycles_trace = $test$plusargs("cycles_trace");
     seed_streams(seed);
     test_rng = new(seed, 1000);
     list_rng = new(seed, 2000);
@@ -2481,6 +2762,7 @@ module vix_unit_tb;
       $display("run %s: worst match latency %0d cycles over %0d records", test_name, worst_latency, latency_samples);
     end
     report_first_ready();
+    $display("run %s: %0d job cycle counts checked", test_name, cycles_checks);
     finish_bench();
   end
 
