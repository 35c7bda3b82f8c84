ECO 2 testbench: STATUS bit 3, IGNORED

The bench keeps its own model of IGNORED and checks bit 3 of every STATUS
read against it, and bits 31:4 for 0. The model sets the flag when a start
write is acknowledged while the bench knows that BUSY reads 1: the job under
test was accepted, still owes load beats, and has made a probe request if a
register reset came after its start. It clears the flag when a start is
accepted, when the register reset takes effect, and 4 reg_clk cycles after a
core reset takes effect. Reads leave it as it is. A start that the model
cannot place against BUSY leaves the flag open until the next read, which
then decides it.

Exact STATUS expectations that the flag changes (design review finding 28):

  registers, "STATUS after DONE and ignored starts": 0xE, was 0x6. The job
  takes three starts while BUSY reads 1, and nothing clears the flag before
  the read, so bit 3 is 1. The expectation takes bit 3 from the model.

  check_status_word, on every STATUS read that passes through it: bits 31:4
  must read 0, where bits 31:3 had to.

Exact STATUS expectations that keep their values, each with the flag clear:

  registers, "STATUS after reset" and "STATUS after writes to read-only
  registers and CTRL without START" (0): no start has been written.

  reg_reset, "STATUS after a register reset following DONE" (0x6): the
  register reset clears the flag.

  expect_idle_after_core_reset, and core_reset's "STATUS after the mid-stream
  core reset" and "STATUS after a core reset in test mode" (0): the core reset
  clears the flag, so STATUS still reads 0 from 4 reg_clk cycles after it
  takes effect.

  reg_reset, "STATUS once both resets ended", and handshake's reads of 0
  after a reset over the start (0): both resets clear the flag, and a start
  that a reset cancels does not set it.

Added, with nothing else removed or widened: the model and its calls at each
acknowledge and each reset, the run test=ignored (+test=ignored +seed=9) in
run_bench.sh and reset_spread.sh, and a line that counts the checked reads
and the starts at the end of every run. The run test=ignored covers a start
while busy, a start in the cycle after an accepted start (while only the
forced view shows BUSY), a start held back after a register reset and then
acknowledged while busy (design review finding 29), starts held back by
either reset and then accepted, a register reset and a core reset with the
flag set, both in mid-job and after DONE, and the clear by the next start.
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -33,6 +33,7 @@
   "+test=core_reset +seed=5"
   "+test=reg_reset +seed=6"
   "+test=handshake +seed=7"
+  "+test=ignored +seed=9"
 )
 
 run_name() {
--- a/tb/reset_spread.sh
+++ b/tb/reset_spread.sh
@@ -21,6 +21,7 @@
   "+test=core_reset +seed=5"
   "+test=reg_reset +seed=6"
   "+test=handshake +seed=7"
+  "+test=ignored +seed=9"
 )
 
 # Selections: name, instances late on assertion, instances late on release.
--- a/tb/vix_unit_tb.sv
+++ b/tb/vix_unit_tb.sv
@@ -36,6 +36,7 @@
   localparam int STATUS_BUSY = 0;
   localparam int STATUS_PARTITIONED = 1;
   localparam int STATUS_DONE = 2;
+  localparam int STATUS_IGNORED = 3;
 
   // Job cycle count
   localparam int START_TAKE_EDGES = 3;
@@ -315,6 +316,27 @@
   // Status tracking
   bit seen_partitioned = 1'b0;
 
+  // Dropped-start flag model
+  // The flag is x after a start whose acknowledge the bench cannot place
+  // against BUSY, and the next read then decides it.
+  localparam int FLAG_JOB_IDLE = -1;
+  localparam int FLAG_JOB_OPEN = -2;
+  logic ignored_flag = 1'b0;
+  string ignored_cause = "cleared by the first reset";
+  bit ignored_clear_pending = 1'b0;
+  realtime ignored_clear_ns = 0.0;
+  int ignored_job = FLAG_JOB_IDLE;
+  int ignored_job_probes = 0;
+  int ignored_job_reg_resets = 0;
+  int ignored_reg_resets = 0;
+  longint ignored_start_ack_edge = 0;
+  longint ignored_previous_start_ack_edge = 0;
+  longint ignored_start_wait = 0;
+  int ignored_reads = 0;
+  int ignored_accepted = 0;
+  int ignored_ignored = 0;
+  int ignored_open = 0;
+
   // Job cycle count
   realtime job_ack_ns = -1.0;
   logic [31:0] job_cycles = '0;
@@ -899,6 +921,7 @@
         $display("[%s] core reset takes effect%s, %0d probe responses outstanding", now_text(),
                  test_mode === 1'b1 ? " in test mode" : "", probe_due_edge.size());
         cancel_core_job();
+        ignored_core_reset();
       end
     end else begin
       core_low_run = 0;
@@ -1039,6 +1062,7 @@
         slot = csr_completed % CSR_SLOTS;
         csr_result_data[slot] = csr_rdata;
         csr_result_acked[slot] = 1'b1;
+        follow_ignored_flag(csr_current, csr_rdata, effective_edge);
         if (is_start(csr_current)) begin
           last_start_ack_ns = $realtime;
           if (ready_ack_open) begin
@@ -1082,6 +1106,7 @@
         reg_reset_acted = 1'b1;
         reg_reset_effect_edge = reg_edge;
         reg_reset_slack = test_mode === 1'b1 ? 0 : 1;
+        ignored_register_reset();
         if (test_mode === 1'b1) begin
           $display("[%s] register reset takes effect in test mode", now_text());
         end
@@ -1184,6 +1209,151 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Dropped-start flag
+
+  // Tell whether the job under test still owes a load beat, so it cannot have set DONE
+  function automatic bit job_owes_beats();
+    for (int p = 0; p < PORTS; p++) begin
+      if (source_taken[p] < job.beats[p]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Tell whether BUSY reads 1 for certain
+  // The job under test must have been accepted and still owe beats. After a
+  // register reset the core must also have shown with a probe request that it
+  // took the start, since the reset can clear a start that it has not taken.
+  function automatic bit busy_for_certain();
+    return ignored_job == job_number && job_owes_beats()
+           && (ignored_job_reg_resets == ignored_reg_resets || probe_requests > ignored_job_probes);
+  endfunction
+
+  // Apply the clear of a core reset once the register side has seen it
+  function automatic void settle_core_reset_clear(input realtime at_ns);
+    if (ignored_clear_pending && at_ns > ignored_clear_ns) begin
+      ignored_clear_pending = 1'b0;
+      ignored_flag = 1'b0;
+      ignored_cause = "cleared by the core reset";
+      ignored_job = FLAG_JOB_IDLE;
+    end
+  endfunction
+
+  // Follow a start write's acknowledge
+  function automatic void follow_start_ack(input longint effective_edge);
+    ignored_previous_start_ack_edge = ignored_start_ack_edge;
+    ignored_start_ack_edge = reg_edge;
+    ignored_start_wait = reg_edge - effective_edge;
+    settle_core_reset_clear($realtime);
+    if (ignored_clear_pending && ignored_job == FLAG_JOB_IDLE) begin
+      // The start is accepted and then cancelled by the core reset
+      ignored_flag = 1'b0;
+      ignored_cause = $sformatf("cleared by the start accepted at %s, which the core reset cancels", now_text());
+      ignored_accepted++;
+    end else if (ignored_clear_pending) begin
+      // BUSY can still show the cancelled job, and the core reset clears whatever this start does to the flag
+      ignored_flag = 1'bx;
+      ignored_cause = $sformatf("open after the start acknowledged at %s, before the core reset reached the register side",
+                                now_text());
+      ignored_open++;
+      $display("[%s] %s: IGNORED %s", now_text(), job_label, ignored_cause);
+    end else if (ignored_job == FLAG_JOB_IDLE) begin
+      ignored_flag = 1'b0;
+      ignored_cause = $sformatf("cleared by the start accepted at %s", now_text());
+      ignored_job = job_number;
+      ignored_job_probes = probe_requests;
+      ignored_job_reg_resets = ignored_reg_resets;
+      ignored_accepted++;
+    end else if (busy_for_certain()) begin
+      ignored_flag = 1'b1;
+      ignored_cause = $sformatf("set by the start acknowledged at %s while busy", now_text());
+      ignored_ignored++;
+    end else begin
+      ignored_flag = 1'bx;
+      ignored_cause = $sformatf("open after the start acknowledged at %s, which the bench cannot place against BUSY",
+                                now_text());
+      ignored_job = FLAG_JOB_OPEN;
+      ignored_open++;
+      $display("[%s] %s: IGNORED %s", now_text(), job_label, ignored_cause);
+    end
+  endfunction
+
+  // Check IGNORED and the bits above it in a STATUS read, and follow the job state that it shows
+  function automatic void follow_status_read(input logic [31:0] status, input realtime present_ns,
+                                             input longint present_edge);
+    ignored_reads++;
+    settle_core_reset_clear(present_ns);
+    if (status[31:4] !== '0) begin
+      fault($sformatf("STATUS %h has bits above IGNORED", status));
+    end
+    if ($isunknown(status[STATUS_IGNORED])) begin
+      fault($sformatf("STATUS %h reads IGNORED unknown, expected %b (%s)", status, ignored_flag, ignored_cause));
+    end else if (ignored_clear_pending) begin
+      // Until the register side has seen the core reset the flag can still show
+      if (status[STATUS_IGNORED] === 1'b1 && ignored_flag === 1'b0) begin
+        fault($sformatf("STATUS %h reads IGNORED 1, expected 0 (%s)", status, ignored_cause));
+      end
+    end else if ($isunknown(ignored_flag)) begin
+      ignored_flag = status[STATUS_IGNORED];
+      ignored_cause = $sformatf("%s, and read as %b", ignored_cause, ignored_flag);
+    end else if (status[STATUS_IGNORED] !== ignored_flag) begin
+      fault($sformatf("STATUS %h reads IGNORED %b, expected %b (%s)", status, status[STATUS_IGNORED], ignored_flag,
+                      ignored_cause));
+    end
+
+    // DONE, or a view with no job at all, means that BUSY reads 0 until the next accepted start
+    if (status[STATUS_DONE] === 1'b1
+        || (status[2:0] === 3'b000 && !ignored_clear_pending && present_edge >= reg_reset_end_edge + 4)) begin
+      ignored_job = FLAG_JOB_IDLE;
+    end
+  endfunction
+
+  function automatic void follow_ignored_flag(input csr_request_t request, input logic [31:0] data,
+                                              input longint effective_edge);
+    if (is_start(request)) begin
+      follow_start_ack(effective_edge);
+    end else if (!request.write && request.addr[7:2] == ADDR_STATUS[7:2]) begin
+      follow_status_read(data, csr_present_ns, csr_present_edge);
+    end
+  endfunction
+
+  function automatic void ignored_register_reset();
+    ignored_reg_resets++;
+    ignored_flag = 1'b0;
+    ignored_cause = "cleared by the register reset";
+  endfunction
+
+  // The register side sees the core reset within STATUS_CLEAR_REG_CYCLES
+  function automatic void ignored_core_reset();
+    ignored_clear_pending = 1'b1;
+    ignored_clear_ns = $realtime + STATUS_CLEAR_REG_CYCLES * reg_period_ns;
+  endfunction
+
+  // Give an exact STATUS word with IGNORED from the model
+  function automatic logic [31:0] status_with_ignored(input logic [2:0] low);
+    settle_core_reset_clear($realtime);
+    if (ignored_clear_pending || $isunknown(ignored_flag)) begin
+      fault($sformatf("bench: an exact STATUS expectation while the flag model is open (%s)", ignored_cause));
+    end
+    return {28'b0, ignored_flag, low};
+  endfunction
+
+  // Read STATUS where a step knows what IGNORED must be
+  // The read is checked against the model, so the step's value is held to the model here.
+  task automatic expect_ignored(input bit expected, input string what);
+    logic [31:0] status;
+    settle_core_reset_clear($realtime);
+    if (ignored_clear_pending || ignored_flag !== expected) begin
+      fault($sformatf("bench: the flag model gives IGNORED %b %s, the step expects %b (%s)", ignored_flag, what,
+                      expected, ignored_cause));
+    end
+    csr_read_register(ADDR_STATUS, status);
+    check_status_word(status, what);
+    $display("[%s] %s: STATUS %h %s", now_text(), job_label, status, what);
+  endtask
+
+  // ------------------------------------------------------------------
   // Resets
 
   // Pulse each reset pin from its own process, so that a test goes on while the pin is low.
@@ -1321,8 +1491,8 @@
   endfunction
 
   task automatic check_status_word(input logic [31:0] status, input string when_text);
-    if (status[31:3] !== '0) begin
-      fault($sformatf("STATUS %h has bits above DONE %s", status, when_text));
+    if (status[31:4] !== '0) begin
+      fault($sformatf("STATUS %h has bits above IGNORED %s", status, when_text));
     end
     if (job_active) begin
       if (status[STATUS_DONE] === 1'b1 && status[STATUS_BUSY] !== 1'b0) begin
@@ -2115,7 +2285,7 @@
     // Counts and bounds hold after DONE, and no job follows the ignored starts
     requests_before = probe_requests;
     wait_reg(60);
-    expect_register(ADDR_STATUS, 32'h6, "STATUS after DONE and ignored starts");
+    expect_register(ADDR_STATUS, status_with_ignored(3'b110), "STATUS after DONE and ignored starts");
     expect_register(ADDR_TOTAL, job.total, "TOTAL held after DONE");
     expect_register(ADDR_CYCLES, job_cycles, "CYCLES held after DONE and ignored starts");
     expect_register(bound_address(5, 3), job.b_end[5], "B_END held after DONE");
@@ -2599,6 +2769,191 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Dropped starts
+
+  // Check that a start write was held back before its acknowledge, which then came while the core was alive
+  task automatic expect_held_back(input string what);
+    if (ignored_start_wait < 4) begin
+      fault($sformatf("bench: the start %s was acknowledged %0d cycles after it could be, so it was not held back",
+                      what, ignored_start_wait));
+    end
+    $display("[%s] %s: start %s held back, acknowledged %0d reg_clk cycles after it could be", now_text(), job_label,
+             what, ignored_start_wait);
+  endtask
+
+  // Check DONE and the other STATUS bits exactly, IGNORED being checked on every read
+  task automatic expect_status_low(input logic [2:0] expected, input string what);
+    logic [31:0] status;
+    csr_read_register(ADDR_STATUS, status);
+    if (status[2:0] !== expected) begin
+      fault($sformatf("STATUS %h %s, expected DONE, PARTITIONED and BUSY %b", status, what, expected));
+    end
+    $display("[%s] %s: STATUS %h %s", now_text(), job_label, status, what);
+  endtask
+
+  task automatic expect_busy(input string what);
+    logic [31:0] status;
+    csr_read_register(ADDR_STATUS, status);
+    check_status_word(status, what);
+    if (status[STATUS_BUSY] !== 1'b1) begin
+      fault($sformatf("STATUS %h %s, expected BUSY", status, what));
+    end
+  endtask
+
+  // Write the lengths, then two starts back to back
+  // The second start is acknowledged in the cycle after the first is
+  // accepted, while only the forced view shows BUSY.
+  task automatic start_twice();
+    int first_id;
+    int second_id;
+    logic [31:0] data;
+    bit acked;
+    csr_write_register(ADDR_LEN_A, job.na);
+    csr_write_register(ADDR_LEN_B, job.nb);
+    first_id = csr_post(1'b1, ADDR_CTRL, 32'h1);
+    second_id = csr_post(1'b1, ADDR_CTRL, 32'h1);
+    job_active = 1'b1;
+    csr_wait(first_id, data, acked);
+    csr_wait(second_id, data, acked);
+    if (ignored_start_ack_edge != ignored_previous_start_ack_edge + 2) begin
+      fault($sformatf("bench: the second start was acknowledged %0d cycles after the first, not 2",
+                      ignored_start_ack_edge - ignored_previous_start_ack_edge));
+    end
+  endtask
+
+  task automatic test_ignored();
+    logic [31:0] data;
+    bit acked;
+    int id;
+
+    job_label = "reset values";
+    expect_ignored(1'b0, "after reset");
+
+    // Set by a start while busy, and by no other write
+    make_lists(1600, 1400, SHAPE_MIXED, 40);
+    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
+    prepare_job("start while busy");
+    job_steps(STEP_START);
+    csr_write_register(ADDR_LEN_A, 32'd5);
+    csr_write_register(ADDR_CTRL, 32'hFFFF_FFFE);
+    csr_write_register(ADDR_STATUS, 32'hF);
+    expect_ignored(1'b0, "after other writes while busy");
+    csr_write_register(ADDR_CTRL, 32'h1);
+    expect_ignored(1'b1, "after a start while busy");
+    expect_ignored(1'b1, "in the next read");
+    job_steps(STEP_STREAM | STEP_FINISH);
+    expect_status_low(3'b110, "after DONE, with IGNORED kept");
+    wait_reg(20);
+    expect_ignored(1'b1, "20 reg_clk cycles after DONE");
+
+    // Cleared by the next start
+    make_lists(400, 380, SHAPE_INTERLEAVED, 50);
+    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
+    prepare_job("clear by the next start");
+    job_steps(STEP_START);
+    expect_ignored(1'b0, "after the next start");
+    job_steps(STEP_STREAM | STEP_FINISH);
+    expect_status_low(3'b110, "after DONE");
+
+    // Set by a start in the cycle after an accepted start, then cleared by a register reset after DONE
+    make_lists(1200, 1300, SHAPE_MIXED, 50);
+    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_UNIFORM, 100);
+    prepare_job("start right after an accepted start");
+    start_twice();
+    expect_ignored(1'b1, "after a start in the cycle after an accepted start");
+    job_steps(STEP_STREAM | STEP_FINISH);
+    expect_status_low(3'b110, "after DONE, with IGNORED kept");
+    reg_reset_pulse(REG_RESET_CYCLES);
+    job_label = "after a register reset with IGNORED set after DONE";
+    expect_register(ADDR_LEN_A, 32'h0, "LEN_A in the first access after the register reset");
+    expect_ignored(1'b0, "after a register reset following DONE");
+    expect_status_low(3'b110, "after a register reset following DONE");
+
+    // Set again, then cleared by a core reset after DONE
+    make_lists(700, 800, SHAPE_CLUSTERED, 50);
+    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
+    prepare_job("core reset with IGNORED set after DONE");
+    job_steps(STEP_START);
+    csr_write_register(ADDR_CTRL, 32'h1);
+    expect_ignored(1'b1, "after a start while busy");
+    job_steps(STEP_STREAM | STEP_FINISH);
+    core_reset_pulse(CORE_RESET_CYCLES);
+    job_label = "after a core reset with IGNORED set after DONE";
+    expect_idle_after_core_reset("after a core reset with IGNORED set after DONE");
+    wait_core_reset_over();
+    expect_ignored(1'b0, "once the core reset has ended");
+
+    // A running job keeps BUSY through register resets, and the flag follows them
+    make_lists(2400, 2200, SHAPE_MIXED, 45);
+    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
+    prepare_job("register and core resets with IGNORED set in mid-job");
+    job_steps(STEP_START);
+    wait_probe_outstanding();
+    csr_write_register(ADDR_CTRL, 32'h1);
+    expect_ignored(1'b1, "after a start while busy");
+    reg_reset_pulse(REG_RESET_CYCLES);
+    expect_register(ADDR_LEN_A, 32'h0, "LEN_A in the first access after the register reset");
+    expect_ignored(1'b0, "after a register reset in mid-job");
+    expect_busy("after a register reset in mid-job");
+
+    // A start in the first cycle after a register reset is held back, then acknowledged while busy
+    reg_reset_pulse(REG_RESET_CYCLES);
+    id = csr_post(1'b1, ADDR_CTRL, 32'h1);
+    csr_wait(id, data, acked);
+    if (!acked) fault("a start after the register reset was dropped");
+    expect_held_back("after the register reset");
+    expect_ignored(1'b1, "after a start held back by the register reset and acknowledged while busy");
+    expect_busy("after a start held back by the register reset");
+
+    // A core reset in mid-job clears the flag
+    start_core_reset(CORE_RESET_CYCLES);
+    wait (core_in_reset);
+    job_label = "after a core reset with IGNORED set in mid-job";
+    expect_idle_after_core_reset("after a core reset with IGNORED set in mid-job");
+    wait_reset_pulses();
+    wait_core_reset_over();
+    expect_ignored(1'b0, "once the core reset has ended");
+
+    // A start held back by a core reset and then accepted leaves the flag clear
+    make_lists(500, 450, SHAPE_MIXED, 50);
+    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
+    prepare_job("start held back by a core reset");
+    csr_write_register(ADDR_LEN_A, job.na);
+    csr_write_register(ADDR_LEN_B, job.nb);
+    start_core_reset(CORE_RESET_CYCLES);
+    wait (core_in_reset);
+    while ($realtime < core_reset_effect_ns + STATUS_CLEAR_REG_CYCLES * reg_period_ns) begin
+      @(posedge reg_clk);
+    end
+    job_may_run = 1'b1;
+    id = csr_post(1'b1, ADDR_CTRL, 32'h1);
+    wait_reset_pulses();
+    csr_wait(id, data, acked);
+    if (!acked) fault("a start held back by the core reset was dropped");
+    if (last_start_ack_ns < core_reset_end_ns) fault("a start held back by the core reset was acknowledged before its end");
+    job_active = 1'b1;
+    job_may_run = 1'b0;
+    expect_ignored(1'b0, "after a start held back by the core reset and then accepted");
+    job_steps(STEP_STREAM | STEP_FINISH);
+    expect_status_low(3'b110, "after DONE");
+
+    // A start held back by a register reset when idle is accepted, and runs an empty job
+    reg_reset_pulse(REG_RESET_CYCLES);
+    next_job = new();
+    prepare_job("empty job held back by a register reset");
+    job_may_run = 1'b1;
+    id = csr_post(1'b1, ADDR_CTRL, 32'h1);
+    job_active = 1'b1;
+    csr_wait(id, data, acked);
+    if (!acked) fault("a start after the register reset was dropped");
+    job_may_run = 1'b0;
+    expect_held_back("after the register reset");
+    expect_ignored(1'b0, "after a start held back by the register reset and then accepted");
+    job_steps(STEP_FINISH);
+    expect_status_low(3'b110, "after DONE");
+  endtask
+
+  // ------------------------------------------------------------------
   // Sustained workload
 
   task automatic test_sustained();
@@ -2805,6 +3160,7 @@
       "core_reset": test_core_reset();
       "reg_reset": test_reg_reset();
       "handshake": test_handshake();
+      "ignored": test_ignored();
       default: fault($sformatf("unknown test %s", test_name));
     endcase
     if (latency_samples > 0) begin
@@ -2812,6 +3168,9 @@
     end
     report_first_ready();
     $display("run %s: %0d job cycle counts checked", test_name, cycles_checks);
+    $display("run %s: IGNORED checked in %0d STATUS reads, %0d starts acknowledged: %0d accepted, %0d ignored, %0d open",
+             test_name, ignored_reads, ignored_accepted + ignored_ignored + ignored_open, ignored_accepted,
+             ignored_ignored, ignored_open);
     finish_bench();
   end
 
