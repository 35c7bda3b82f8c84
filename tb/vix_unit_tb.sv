// Intersection unit testbench

`timescale 1ns/1ps

module vix_unit_tb;

  import vix_pkg::MERGE_WIDTH;
  import vix_tb_pkg::*;

  localparam int ELEMENTS_PER_BEAT = 4;
  localparam int SCAN_CHAINS = 35;
  localparam int CORE_RESET_CYCLES = 128;
  localparam int REG_RESET_CYCLES = 8;
  localparam int MAX_OUTSTANDING = 8;
  localparam int MAX_PROBE_LATENCY = 64;
  localparam int LATENCY_BOUND = 8;
  localparam int FIRST_READY_AFTER_RESPONSE = 15;
  localparam int FIRST_READY_AFTER_ACK = 20;
  localparam int FIRST_READY_LANE_STEP = 5;
  localparam int STATUS_CLEAR_REG_CYCLES = 4;
  localparam int CORE_RESET_SEEN_REG_EDGES = 2;
  localparam int START_WAIT_REG_CYCLES = 8;
  localparam int FAULT_LIMIT = 25;
  localparam int CASE_WORDS = 1 << 16;
  localparam int CSR_SLOTS = 256;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_LEN_A = 8'h08;
  localparam logic [7:0] ADDR_LEN_B = 8'h0C;
  localparam logic [7:0] ADDR_TOTAL = 8'h10;
  localparam logic [7:0] ADDR_EDGES = 8'h14;
  localparam logic [7:0] ADDR_CYCLES = 8'h18;
  localparam logic [7:0] ADDR_LANE_COUNT = 8'h20;
  localparam logic [7:0] ADDR_BOUNDS = 8'h40;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_PARTITIONED = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_IGNORED = 3;

  // Job cycle count
  localparam int START_TAKE_EDGES = 3;
  localparam int DONE_AFTER_LANE_EDGES = 5;
  localparam int EMPTY_JOB_CYCLES = 56;
  localparam int STALL_BEATS = 2;

  // Load schedules
  localparam int SCHEDULE_CONTINUOUS = 0;
  localparam int SCHEDULE_FIRST_BEATS_THEN_GAP = 1;
  localparam int SCHEDULE_B_AFTER_A_FILLS = 2;
  localparam int FIRST_BEAT_GAP_CYCLES = 20;

  // Store ready patterns
  localparam int STORE_HIGH = 0;
  localparam int STORE_RANDOM = 1;
  localparam int STORE_BURSTS = 2;
  localparam int STORE_ONE_STALL = 3;
  localparam int STALL_CYCLES = 40;
  localparam int STALL_SETTLE_CYCLES = 32;

  // Probe latency patterns
  localparam int PROBE_FAST = 0;
  localparam int PROBE_SLOWEST = 1;
  localparam int PROBE_UNIFORM = 2;
  localparam int PROBE_MIXED = 3;

  // Job runner steps
  localparam int STEP_START = 1;
  localparam int STEP_STREAM = 2;
  localparam int STEP_FINISH = 4;
  localparam int STEP_RUN = STEP_START | STEP_STREAM | STEP_FINISH;

  // Random streams of the core ports
  localparam int RNG_PROBE = 0;
  localparam int RNG_CSR = 1;
  localparam int RNG_LOAD = 2;
  localparam int RNG_STORE = RNG_LOAD + PORTS;
  localparam int RNG_FILL = RNG_STORE + LANES;
  localparam int RNG_RESET = RNG_FILL + 1;
  localparam int RNG_STREAMS = RNG_RESET + 1;

  // Unit ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [LANES-1:0] load_a_valid = '0;
  wire [LANES-1:0] load_a_ready;
  logic [LANES*128-1:0] load_a_data = '0;
  logic [LANES-1:0] load_b_valid = '0;
  wire [LANES-1:0] load_b_ready;
  logic [LANES*128-1:0] load_b_data = '0;
  wire [LANES-1:0] store_valid;
  logic [LANES-1:0] store_ready = '0;
  wire [LANES*256-1:0] store_data;
  wire [LANES*16-1:0] store_mask;
  wire probe_req_valid;
  logic probe_req_ready = 1'b0;
  wire probe_req_list;
  wire [31:0] probe_req_index;
  logic probe_rsp_valid = 1'b0;
  logic [31:0] probe_rsp_data = '0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  vix_unit dut (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .load_a_valid    (load_a_valid),
    .load_a_ready    (load_a_ready),
    .load_a_data     (load_a_data),
    .load_b_valid    (load_b_valid),
    .load_b_ready    (load_b_ready),
    .load_b_data     (load_b_data),
    .store_valid     (store_valid),
    .store_ready     (store_ready),
    .store_data      (store_data),
    .store_mask      (store_mask),
    .probe_req_valid (probe_req_valid),
    .probe_req_ready (probe_req_ready),
    .probe_req_list  (probe_req_list),
    .probe_req_index (probe_req_index),
    .probe_rsp_valid (probe_rsp_valid),
    .probe_rsp_data  (probe_rsp_data),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings
  string test_name = "";
  int unsigned seed = 1;
  real clk_period_ns = 1.25;
  // Run reg_clk 0.6% slower than 5 ns so that its phase against clk drifts through every value
  real reg_period_ns = 5.03;
  real reg_phase_ns = 1.0;
  // The clocks wait for the run's period and reg_clk phase before their first edge
  bit clocks_set = 1'b0;
  // clk edges in whole picoseconds
  // With an odd period the high phase takes the shorter half, and every cycle is exact.
  longint clk_period_ps = 1250;
  longint clk_first_rise_ps = 625;
  longint watchdog_cycles = 400000;

  // Faults
  int fault_count = 0;
  bit bench_finished = 1'b0;
  bit stop_requested = 1'b0;

  // Random streams
  logic [63:0] rng_state [RNG_STREAMS];
  vix_random test_rng;
  vix_random list_rng;

  // Clock edges
  longint clk_edge = 0;
  longint reg_edge = 0;
  realtime clk_rise_ns = 0.0;
  realtime reg_rise_ns = 0.0;

  // Reset pulses
  int core_reset_requests = 0;
  int core_reset_pulses = 0;
  int core_reset_length = CORE_RESET_CYCLES;
  int reg_reset_requests = 0;
  int reg_reset_pulses = 0;
  int reg_reset_length = REG_RESET_CYCLES;

  // Core reset state
  int core_low_run = 0;
  int core_high_run = 0;
  bit core_in_reset = 1'b0;
  bit core_reset_acted = 1'b0;
  realtime core_reset_effect_ns = -1.0e9;
  longint core_reset_effect_edge = 0;
  realtime core_reset_end_ns = -1.0e9;
  int core_resets = 0;
  int core_reset_slack = 1;
  bit core_ports_busy = 1'b0;
  bit core_busy_before_reset = 1'b0;

  // Register reset state
  int reg_low_run = 0;
  int reg_high_run = 0;
  bit reg_in_reset = 1'b0;
  bit reg_reset_acted = 1'b0;
  realtime reg_reset_end_ns = -1.0e9;
  longint reg_reset_effect_edge = 0;
  longint reg_reset_end_edge = 0;
  int reg_reset_slack = 1;

  // Job under test
  vix_job job = new();
  vix_job next_job = new();
  bit job_active = 1'b0;
  bit job_may_run = 1'b0;
  int job_number = 0;
  string job_label = "";
  int job_step_bits = 0;
  int job_step_request = 0;
  int job_step_served = 0;

  // Job traffic settings
  int job_schedule = SCHEDULE_CONTINUOUS;
  int job_gap_percent = 0;
  int job_store_pattern = STORE_HIGH;
  int job_store_percent = 100;
  int job_probe_pattern = PROBE_FAST;
  int job_probe_ready_percent = 100;
  bit job_extra_beats = 1'b0;
  bit job_filler_from_list = 1'b1;

  // Load sources
  bit source_enable [LANES];
  int unsigned source_begin [PORTS];
  int unsigned source_end [PORTS];
  int source_beats [PORTS];
  int source_taken [PORTS];
  longint source_first_edge [PORTS];
  longint source_last_edge [PORTS];
  longint beat_edge [PORTS][$];
  int a_blocked_run [LANES];
  bit b_released [LANES];
  longint source_enable_edge [LANES];
  logic [127:0] previous_beat [PORTS];
  bit previous_beat_valid [PORTS];
  longint toggle_edge [PORTS][$];
  int toggle_bits [PORTS][$];

  // Store sinks
  bit sink_pending [LANES];
  logic [255:0] sink_pending_data [LANES];
  logic [15:0] sink_pending_mask [LANES];
  longint sink_first_edge [LANES];
  int sink_taken [LANES];
  longint sink_first_record_edge [LANES];
  longint store_beat_edge [LANES][$];
  logic [15:0] region [LANES][$];
  int region_checked [LANES];
  int store_burst_left [LANES];
  bit store_burst_low [LANES];

  // Latency monitor
  bit latency_enforced = 1'b0;
  longint latency_from_edge = 0;
  longint stall_from_edge = -1;
  longint stall_to_edge = -1;
  bit store_held_high = 1'b1;
  int worst_latency = 0;
  int latency_samples = 0;

  // Probe memory
  longint probe_due_edge [$];
  logic [31:0] probe_due_data [$];
  bit probe_held = 1'b0;
  logic probe_held_list = 1'b0;
  logic [31:0] probe_held_index = '0;
  int probe_requests = 0;
  int job_first_probe = 0;
  int probe_worst_outstanding = 0;
  int probe_low_left = 0;

  // Start to first ready
  longint ready_ack_edge = -1;
  longint ready_response_edge = -1;
  bit ready_ack_open = 1'b0;
  bit ready_seen [PORTS];
  int ready_worst_response [LANES];
  int ready_worst_ack [LANES];
  int ready_checks = 0;

  // Throughput window
  longint window_first_edge = -1;
  longint window_last_edge = -1;
  longint window_elements = 0;
  bit window_armed = 1'b0;

  // Register port requester
  typedef struct packed {
    logic write;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic hold_through_reset;
  } csr_request_t;
  csr_request_t csr_queue [$];
  csr_request_t csr_current;
  bit csr_presenting = 1'b0;
  longint csr_present_edge = 0;
  realtime csr_present_ns = 0.0;
  bit csr_may_wait = 1'b0;
  bit csr_late_reported = 1'b0;
  int csr_posted = 0;
  int csr_completed = 0;
  logic [31:0] csr_result_data [CSR_SLOTS];
  bit csr_result_acked [CSR_SLOTS];
  realtime csr_result_present_ns [CSR_SLOTS];
  realtime last_start_ack_ns = -1.0e9;
  realtime last_start_present_ns = -1.0e9;

  // Status tracking
  bit seen_partitioned = 1'b0;

  // Dropped-start flag model
  // The flag is x after a start whose acknowledge the bench cannot place
  // against BUSY, and the next read then decides it.
  localparam int FLAG_JOB_IDLE = -1;
  localparam int FLAG_JOB_OPEN = -2;
  logic ignored_flag = 1'b0;
  string ignored_cause = "cleared by the first reset";
  bit ignored_clear_pending = 1'b0;
  realtime ignored_clear_ns = 0.0;
  int ignored_job = FLAG_JOB_IDLE;
  int ignored_job_probes = 0;
  int ignored_job_reg_resets = 0;
  int ignored_reg_resets = 0;
  longint ignored_start_ack_edge = 0;
  longint ignored_previous_start_ack_edge = 0;
  longint ignored_start_wait = 0;
  int ignored_reads = 0;
  int ignored_accepted = 0;
  int ignored_ignored = 0;
  int ignored_open = 0;

  // Job cycle count
  realtime job_ack_ns = -1.0;
  logic [31:0] job_cycles = '0;
  int cycles_checks = 0;
  int pair_checks = 0;
  int pair_count_reads = 0;
  int pair_zero_reads = 0;
  int pair_window_reads = 0;
  int early_reads = 0;
  int early_count_reads = 0;
  bit cycles_trace = 1'b0;
  string job_name = "";

  // Directed cases
  logic [31:0] case_words [CASE_WORDS];
  string case_file = "tests/cases/directed.hex";

  // Unsorted lists
  // A[24] = 115 comes before A[25] = 93, and B is in order.
  bit job_unsorted = 1'b0;
  localparam int SWAPPED_A_LENGTH = 61;
  localparam int SWAPPED_B_LENGTH = 75;
  int unsigned swapped_a [SWAPPED_A_LENGTH] = '{
    9, 10, 15, 16, 17, 27, 41, 42, 43, 45, 49, 56, 57, 59, 63, 65, 67, 71, 81, 83, 90, 91, 95, 99, 115, 93, 124,
    130, 132, 140, 143, 144, 147, 149, 151, 156, 160, 163, 166, 167, 170, 172, 185, 197, 199, 201, 207, 212, 225,
    227, 228, 229, 230, 231, 238, 242, 245, 246, 247, 253, 256};
  int unsigned swapped_b [SWAPPED_B_LENGTH] = '{
    9, 11, 14, 15, 16, 21, 33, 34, 42, 48, 55, 58, 61, 66, 67, 72, 74, 80, 83, 86, 87, 105, 107, 108, 109, 111, 115,
    117, 121, 125, 126, 127, 129, 136, 137, 138, 139, 142, 145, 153, 154, 157, 159, 161, 165, 171, 173, 174, 177, 179,
    184, 186, 187, 188, 190, 197, 202, 212, 214, 217, 224, 226, 238, 239, 243, 244, 247, 250, 252, 254, 255, 258, 267,
    269, 270};

  // ------------------------------------------------------------------
  // Faults and the end of a run

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fault(input string message);
    fault_count++;
    $display("[%s] ERROR %s: %s", now_text(), job_label, message);
    if (fault_count >= FAULT_LIMIT) begin
      stop_requested = 1'b1;
    end
  endfunction

  function automatic void finish_bench();
    if (bench_finished) begin
      return;
    end
    bench_finished = 1'b1;
    $display("FIGURE cycles %0d", clk_edge);
    $display("run %s: %0d faults, %0d clk cycles, %0d jobs, %0d core resets", test_name, fault_count, clk_edge,
             job_number, core_resets);
    if (fault_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d faults in run %s", fault_count, test_name);
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Random numbers

  function automatic logic [63:0] random_word(input int stream);
    logic [63:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state[stream] = x;
    return x * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int unsigned random_below(input int stream, input int unsigned limit);
    logic [63:0] word;
    if (limit == 0) begin
      return 0;
    end
    word = random_word(stream);
    return int'(word[63:32] % limit);
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_below(stream, high - low + 1));
  endfunction

  function automatic bit random_percent(input int stream, input int percent);
    return random_below(stream, 100) < percent;
  endfunction

  function automatic void seed_streams(input int unsigned value);
    for (int s = 0; s < RNG_STREAMS; s++) begin
      rng_state[s] = {value, 32'h9E3779B9} ^ (64'h0123456789ABCDEF * (s + 1));
      if (rng_state[s] == 0) begin
        rng_state[s] = 64'h1;
      end
      void'(random_word(s));
    end
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  // Take the run's clk period in picoseconds, before the clocks start
  function automatic void set_clk_period(input real period_ns);
    clk_period_ns = period_ns;
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_first_rise_ps = clk_period_ps - clk_period_ps / 2;
  endfunction

  initial begin : core_clock
    wait (clocks_set);
    #(real'(clk_first_rise_ps) / 1000.0);
    forever begin
      clk_rise_ns = $realtime;
      clk = 1'b1;
      #(real'(clk_period_ps / 2) / 1000.0);
      clk = 1'b0;
      #(real'(clk_period_ps - clk_period_ps / 2) / 1000.0);
    end
  end

  initial begin : register_clock
    wait (clocks_set);
    #(reg_phase_ns);
    forever begin
      reg_rise_ns = $realtime;
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Outputs change only at their clock edges
  // In test mode the reset pins reach the output gating directly, so the check
  // is off while test_mode is 1.

  always @(load_a_ready or load_b_ready or store_valid or store_mask or store_data
           or probe_req_valid or probe_req_list or probe_req_index) begin
    if (core_reset_acted && $realtime != clk_rise_ns && test_mode !== 1'b1) begin
      fault($sformatf("a clk output changed %0.3f ns after the last rising edge of clk (rst_n %b)",
                      $realtime - clk_rise_ns, rst_n));
    end
  end

  always @(csr_ack or csr_rdata) begin
    if (reg_reset_acted && $realtime != reg_rise_ns && test_mode !== 1'b1) begin
      fault($sformatf("a reg_clk output changed %0.3f ns after the last rising edge of reg_clk",
                      $realtime - reg_rise_ns));
    end
  end

  // ------------------------------------------------------------------
  // Core side: probe memory, load sources, store sinks

  function automatic int port_lane(input int port);
    return port % LANES;
  endfunction

  function automatic logic [127:0] beat_data(input int port, input int beat);
    logic [127:0] data;
    int list;
    int unsigned index;
    list = port / LANES;
    for (int s = 0; s < ELEMENTS_PER_BEAT; s++) begin
      index = source_begin[port] + ELEMENTS_PER_BEAT * beat + s;
      if (index < source_end[port]) begin
        data[32*s +: 32] = job.element(list, index);
      end else if (job_filler_from_list && index < job.length(list)) begin
        data[32*s +: 32] = job.element(list, index);
      end else if (index < job.length(1 - list)) begin
        data[32*s +: 32] = job.element(1 - list, index);
      end else begin
        data[32*s +: 32] = 32'(random_word(RNG_FILL));
      end
    end
    return data;
  endfunction

  function automatic int beat_elements(input int port, input int beat);
    int remaining;
    remaining = int'(source_end[port] - source_begin[port]) - ELEMENTS_PER_BEAT * beat;
    return remaining > ELEMENTS_PER_BEAT ? ELEMENTS_PER_BEAT : remaining;
  endfunction

  function automatic bit source_wants(input int port);
    int lane;
    int other;
    longint release_edge;
    lane = port_lane(port);
    if (!source_enable[lane]) begin
      return 1'b0;
    end
    if (source_taken[port] >= source_beats[port]) begin
      return job_extra_beats;
    end

    // Apply the schedule
    if (job_schedule == SCHEDULE_FIRST_BEATS_THEN_GAP && source_taken[port] >= 1) begin
      release_edge = 0;
      for (int list = 0; list < 2; list++) begin
        other = list * LANES + lane;
        if (source_beats[other] > 0) begin
          if (source_taken[other] == 0) begin
            return 1'b0;
          end
          if (source_first_edge[other] > release_edge) begin
            release_edge = source_first_edge[other];
          end
        end
      end
      if (clk_edge + 1 < release_edge + FIRST_BEAT_GAP_CYCLES) begin
        return 1'b0;
      end
    end
    if (job_schedule == SCHEDULE_B_AFTER_A_FILLS && port >= LANES && !b_released[lane]) begin
      return 1'b0;
    end
    if (job_gap_percent > 0 && random_percent(RNG_LOAD + port, job_gap_percent)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void clear_sources();
    for (int p = 0; p < PORTS; p++) begin
      source_begin[p] = 0;
      source_end[p] = 0;
      source_beats[p] = 0;
      source_taken[p] = 0;
      source_first_edge[p] = -1;
      source_last_edge[p] = -1;
      beat_edge[p].delete();
      previous_beat_valid[p] = 1'b0;
      toggle_edge[p].delete();
      toggle_bits[p].delete();
    end
    for (int k = 0; k < LANES; k++) begin
      source_enable[k] = 1'b0;
      a_blocked_run[k] = 0;
      b_released[k] = 1'b0;
      sink_pending[k] = 1'b0;
      sink_taken[k] = 0;
      region[k].delete();
      region_checked[k] = 0;
      sink_first_record_edge[k] = -1;
      store_beat_edge[k].delete();
    end
  endfunction

  // Tell whether a start write is queued or presented
  function automatic bit start_pending();
    if (csr_presenting && is_start(csr_current)) begin
      return 1'b1;
    end
    foreach (csr_queue[q]) begin
      if (is_start(csr_queue[q])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Drop the running job when the core reset takes effect. A job not yet started keeps its records.
  function automatic void cancel_core_job();
    for (int k = 0; k < LANES; k++) begin
      source_enable[k] = 1'b0;
      sink_pending[k] = 1'b0;
      if (job_active) begin
        job.records[k].delete();
      end
    end
    job_active = 1'b0;
    job_may_run = start_pending();
    seen_partitioned = 1'b0;
    probe_held = 1'b0;
  endfunction

  // Time a lane's first ready from the later of the start's acknowledge and the job's last probe response
  function automatic void check_first_ready(input int port);
    int lane;
    bit from_response;
    longint mark;
    longint delay;
    int bound;
    lane = port_lane(port);
    from_response = ready_response_edge > ready_ack_edge;
    mark = from_response ? ready_response_edge : ready_ack_edge;
    if (mark < 0) begin
      return;
    end
    delay = clk_edge - mark;
    bound = (from_response ? FIRST_READY_AFTER_RESPONSE : FIRST_READY_AFTER_ACK) + FIRST_READY_LANE_STEP * lane;
    ready_checks++;
    if (from_response && delay > ready_worst_response[lane]) begin
      ready_worst_response[lane] = int'(delay);
    end
    if (!from_response && delay > ready_worst_ack[lane]) begin
      ready_worst_ack[lane] = int'(delay);
    end
    if (delay > bound) begin
      fault($sformatf("lane %0d load %s first ready %0d cycles after the %s, above %0d", lane, port < LANES ? "A" : "B",
                      delay, from_response ? "last probe response" : "start's acknowledge", bound));
    end
  endfunction

  function automatic void record_latency(input int lane, input longint unsigned record, input longint first_edge);
    int unsigned a_index;
    int unsigned b_index;
    int beat_a;
    int beat_b;
    longint later;
    bit edge_record;
    a_index = record[31:0];
    b_index = record[63:32];
    edge_record = b_index >= job.b_end[lane];
    beat_a = int'((a_index - job.a_begin[lane]) / 4);
    if (edge_record) begin
      beat_b = job.beats[LANES + lane] - 1;
    end else begin
      beat_b = int'((b_index - job.b_begin[lane]) / 4);
    end
    if (beat_a >= beat_edge[lane].size() || (beat_b >= 0 && beat_b >= beat_edge[LANES + lane].size())) begin
      if (!edge_record) begin
        fault($sformatf("lane %0d record (%0d, %0d) is on the store port before its load beats", lane, a_index, b_index));
      end
      return;
    end
    later = beat_edge[lane][beat_a];
    if (beat_b >= 0 && beat_edge[LANES + lane][beat_b] > later) begin
      later = beat_edge[LANES + lane][beat_b];
    end
    if (!latency_enforced || later < latency_from_edge) begin
      return;
    end
    latency_samples++;
    if (first_edge - later > worst_latency) begin
      worst_latency = int'(first_edge - later);
    end
    if (first_edge - later > LATENCY_BOUND) begin
      fault($sformatf("lane %0d record (%0d, %0d%s) took %0d cycles from its later load beat, above %0d",
                      lane, a_index, b_index, edge_record ? ", edge" : "", first_edge - later, LATENCY_BOUND));
    end
  endfunction

  // Give the most store beats a lane can write on unsorted lists
  // A beat comes from a step that retires an element of A with a partner, or
  // from the edge step, and every element is retired once.
  function automatic int unsorted_beat_limit(input int lane);
    return int'(job.a_end[lane] - job.a_begin[lane]) + 1;
  endfunction

  // Append the marked halfwords to the lane's region and check each record it completes
  function automatic void take_store_beat(input int lane, input logic [255:0] data, input logic [15:0] mask,
                                          input longint first_edge);
    longint unsigned record;
    longint unsigned expected;
    int base;
    if (mask != 16'h000F && mask != 16'h00FF && mask != 16'h0FFF && mask != 16'hFFFF) begin
      fault($sformatf("lane %0d store mask %04h is not a packed record mask", lane, mask));
    end
    store_beat_edge[lane].push_back(clk_edge);
    if (job_unsorted && job_active && store_beat_edge[lane].size() == unsorted_beat_limit(lane) + 1) begin
      fault($sformatf("lane %0d wrote store beat %0d, above the %0d that its %0d elements of A and its edge record allow",
                      lane, store_beat_edge[lane].size(), unsorted_beat_limit(lane),
                      job.a_end[lane] - job.a_begin[lane]));
    end
    for (int h = 0; h < 16; h++) begin
      if (mask[h]) begin
        region[lane].push_back(data[16*h +: 16]);
      end
    end
    while (region[lane].size() >= region_checked[lane] + 4) begin
      base = region_checked[lane];
      record = {region[lane][base + 3], region[lane][base + 2], region[lane][base + 1], region[lane][base]};
      region_checked[lane] += 4;
      if (!job_active) begin
        fault($sformatf("lane %0d wrote record (%0d, %0d) with no job running", lane, record[31:0], record[63:32]));
        continue;
      end
      if (job_unsorted) begin
        sink_taken[lane]++;
        continue;
      end
      if (job.records[lane].size() == 0) begin
        fault($sformatf("lane %0d wrote extra record (%0d, %0d) after its %0d records", lane,
                        record[31:0], record[63:32], job.count[lane]));
        continue;
      end
      expected = job.records[lane].pop_front();
      if (record != expected) begin
        fault($sformatf("lane %0d record %0d is (%0d, %0d), expected (%0d, %0d)", lane, sink_taken[lane],
                        record[31:0], record[63:32], expected[31:0], expected[63:32]));
      end else begin
        record_latency(lane, record, first_edge);
      end
      if (sink_first_record_edge[lane] < 0) begin
        sink_first_record_edge[lane] = first_edge;
      end
      sink_taken[lane]++;
    end
  endfunction

  always @(posedge clk) begin : core_ports
    bit cycle_in_reset;
    bit on_arithmetic_edge;
    longint edges_by_arithmetic;
    bit busy_previous;
    int outstanding;
    int lane;
    int list;
    logic [127:0] data;
    logic [255:0] beat;
    logic [15:0] mask;
    int latency;
    longint due;

    clk_edge++;
    // Every simulated rising edge of clk lies on the edge that the bench's arithmetic gives
    edges_by_arithmetic = clk_edges_by($realtime, on_arithmetic_edge);
    if (!on_arithmetic_edge || edges_by_arithmetic != clk_edge) begin
      fault($sformatf("clk edge %0d at %0.3f ns is not the bench's edge %0d at %0.3f ns (on an edge: %0b)",
                      clk_edge, $realtime, clk_edge, clk_edge_ns(clk_edge), on_arithmetic_edge));
    end
    cycle_in_reset = core_in_reset;
    busy_previous = core_ports_busy;
    core_ports_busy = (|{load_a_ready, load_b_ready, store_valid, probe_req_valid}) === 1'b1;
    if (clk_edge > watchdog_cycles && !bench_finished) begin
      fault($sformatf("watchdog: run %s still going after %0d clk cycles", test_name, watchdog_cycles));
      stop_requested = 1'b1;
    end
    if (stop_requested && !bench_finished) begin
      $display("[%s] stopping after %0d faults", now_text(), fault_count);
      finish_bench();
    end

    // Check the ports against reset
    // Each synchronizer can resolve the pin a cycle late, so a port may still
    // be active in the first cycle of the reset, and must be idle after it.
    // A reset in test mode has no synchronizer and no such cycle.
    if (core_reset_acted && $isunknown({load_a_ready, load_b_ready, store_valid, probe_req_valid})) begin
      fault("a clk control output is unknown after the core reset");
    end
    if (core_reset_acted && cycle_in_reset && clk_edge > core_reset_effect_edge + core_reset_slack) begin
      if (load_a_ready !== '0 || load_b_ready !== '0) begin
        fault($sformatf("load ready %h/%h high while the core is in reset", load_a_ready, load_b_ready));
      end
      if (store_valid !== '0) begin
        fault($sformatf("store_valid %h high while the core is in reset", store_valid));
      end
      if (probe_req_valid !== 1'b0) begin
        fault("probe_req_valid high while the core is in reset");
      end
    end

    // Probe requests
    if (core_reset_acted && !cycle_in_reset) begin
      if (probe_held && probe_req_valid !== 1'b1) begin
        fault("probe request withdrawn before probe_req_ready");
      end else if (probe_held && (probe_req_list !== probe_held_list || probe_req_index !== probe_held_index)) begin
        fault("probe request changed before probe_req_ready");
      end
      probe_held = 1'b0;
      if (probe_req_valid === 1'b1) begin
        list = probe_req_list;
        if (!job_active && !job_may_run) begin
          fault($sformatf("probe request (list %0d, index %0d) with no job running", list, probe_req_index));
        end else if (probe_req_index >= job.length(list)) begin
          fault($sformatf("probe request reads list %s index %0d outside its %0d elements",
                          list == 0 ? "A" : "B", probe_req_index, job.length(list)));
        end
        if (probe_req_ready) begin
          latency = 1;
          case (job_probe_pattern)
            PROBE_FAST: latency = random_range(RNG_PROBE, 1, 3);
            PROBE_SLOWEST: latency = MAX_PROBE_LATENCY;
            PROBE_UNIFORM: latency = random_range(RNG_PROBE, 1, MAX_PROBE_LATENCY);
            default: latency = random_percent(RNG_PROBE, 70) ? random_range(RNG_PROBE, 1, 4)
                                                            : random_range(RNG_PROBE, 40, MAX_PROBE_LATENCY);
          endcase
          due = clk_edge + latency;
          if (probe_due_edge.size() > 0 && due <= probe_due_edge[$]) begin
            due = probe_due_edge[$] + 1;
          end
          probe_due_edge.push_back(due);
          probe_due_data.push_back(job.element(list, probe_req_index));
          probe_requests++;
        end else begin
          probe_held = 1'b1;
          probe_held_list = probe_req_list;
          probe_held_index = probe_req_index;
        end
      end
    end

    // Retire the response taken at this edge
    if (probe_rsp_valid && core_reset_acted && !cycle_in_reset) begin
      ready_response_edge = clk_edge;
    end
    if (probe_rsp_valid) begin
      void'(probe_due_edge.pop_front());
      void'(probe_due_data.pop_front());
    end
    outstanding = probe_due_edge.size();
    if (outstanding > probe_worst_outstanding) begin
      probe_worst_outstanding = outstanding;
    end
    if (core_reset_acted && !cycle_in_reset && outstanding > MAX_OUTSTANDING) begin
      fault($sformatf("%0d probe requests outstanding, above %0d", outstanding, MAX_OUTSTANDING));
    end

    // Load beats
    for (int p = 0; p < PORTS; p++) begin
      bit ready;
      bit valid;
      lane = port_lane(p);
      ready = p < LANES ? load_a_ready[lane] : load_b_ready[lane];
      valid = p < LANES ? load_a_valid[lane] : load_b_valid[lane];
      if (!core_reset_acted || cycle_in_reset) begin
        continue;
      end
      if (ready === 1'b1 && !ready_seen[p]) begin
        ready_seen[p] = 1'b1;
        check_first_ready(p);
      end
      if (ready === 1'b1 && (!job_active && !job_may_run)) begin
        fault($sformatf("lane %0d load %s ready with no job running", lane, p < LANES ? "A" : "B"));
      end else if (ready === 1'b1 && job_active && source_taken[p] >= job.beats[p]) begin
        fault($sformatf("lane %0d load %s ready after all %0d beats of its segment", lane,
                        p < LANES ? "A" : "B", job.beats[p]));
      end
      if (valid && ready === 1'b1) begin
        if (source_taken[p] >= source_beats[p]) begin
          fault($sformatf("lane %0d load %s took a beat beyond its %0d beats", lane, p < LANES ? "A" : "B",
                          source_beats[p]));
          continue;
        end
        data = p < LANES ? load_a_data[128*lane +: 128] : load_b_data[128*lane +: 128];
        if (previous_beat_valid[p]) begin
          toggle_edge[p].push_back(clk_edge);
          toggle_bits[p].push_back($countones(data ^ previous_beat[p]));
        end
        previous_beat[p] = data;
        previous_beat_valid[p] = 1'b1;
        beat_edge[p].push_back(clk_edge);
        if (source_taken[p] == 0) begin
          source_first_edge[p] = clk_edge;
        end
        source_last_edge[p] = clk_edge;
        if (window_armed && clk_edge > window_first_edge && clk_edge <= window_last_edge) begin
          window_elements += beat_elements(p, source_taken[p]);
        end
        source_taken[p]++;
      end
      if (p < LANES) begin
        if (valid && ready !== 1'b1 && source_taken[p] < source_beats[p]) begin
          a_blocked_run[lane]++;
        end else begin
          a_blocked_run[lane] = 0;
        end
        if (source_enable[lane] && (a_blocked_run[lane] >= 4 || source_taken[p] >= source_beats[p]
                                    || clk_edge > source_enable_edge[lane] + 64)) begin
          b_released[lane] = 1'b1;
        end
      end
    end

    // Store beats
    for (int k = 0; k < LANES; k++) begin
      if (!core_reset_acted || cycle_in_reset) begin
        continue;
      end
      beat = store_data[256*k +: 256];
      mask = store_mask[16*k +: 16];
      if (sink_pending[k]) begin
        if (store_valid[k] !== 1'b1) begin
          fault($sformatf("lane %0d store_valid fell before store_ready", k));
        end else if (beat !== sink_pending_data[k] || mask !== sink_pending_mask[k]) begin
          fault($sformatf("lane %0d store beat changed before store_ready", k));
        end
      end
      if (store_valid[k] === 1'b1) begin
        if (!sink_pending[k]) begin
          sink_first_edge[k] = clk_edge;
        end
        if (store_ready[k]) begin
          take_store_beat(k, beat, mask, sink_first_edge[k]);
          sink_pending[k] = 1'b0;
        end else begin
          sink_pending[k] = 1'b1;
          sink_pending_data[k] = beat;
          sink_pending_mask[k] = mask;
        end
      end else begin
        sink_pending[k] = 1'b0;
      end
    end

    // Follow the core reset pin
    // In test mode the reset takes effect at the first edge at which the pin is
    // sampled low and is over by the first at which it is sampled high.
    if (!rst_n) begin
      core_high_run = 0;
      core_low_run++;
      if (core_low_run == (test_mode === 1'b1 ? 1 : 2)) begin
        core_in_reset = 1'b1;
        core_reset_acted = 1'b1;
        core_reset_effect_ns = $realtime;
        core_reset_effect_edge = clk_edge;
        core_reset_slack = test_mode === 1'b1 ? 0 : 1;
        core_busy_before_reset = busy_previous;
        core_resets++;
        $display("[%s] core reset takes effect%s, %0d probe responses outstanding", now_text(),
                 test_mode === 1'b1 ? " in test mode" : "", probe_due_edge.size());
        cancel_core_job();
        ignored_core_reset();
      end
    end else begin
      core_low_run = 0;
      core_high_run++;
      if (core_high_run == (test_mode === 1'b1 ? 1 : 2) && core_in_reset) begin
        core_in_reset = 1'b0;
        core_reset_end_ns = $realtime;
        if (core_resets == 1) begin
          $asserton;
        end
      end
    end

    // Drive the probe response and ready
    if (probe_due_edge.size() > 0 && probe_due_edge[0] == clk_edge + 1) begin
      probe_rsp_valid <= 1'b1;
      probe_rsp_data <= probe_due_data[0];
    end else begin
      probe_rsp_valid <= 1'b0;
      probe_rsp_data <= 32'(random_word(RNG_PROBE));
    end
    if (probe_low_left > 0) begin
      probe_low_left--;
      probe_req_ready <= 1'b0;
    end else if (job_probe_ready_percent < 100 && random_percent(RNG_PROBE, 100 - job_probe_ready_percent)) begin
      probe_low_left = random_percent(RNG_PROBE, 20) ? random_range(RNG_PROBE, 5, 40) : 0;
      probe_req_ready <= 1'b0;
    end else begin
      probe_req_ready <= 1'b1;
    end

    // Drive the load sources
    for (int p = 0; p < PORTS; p++) begin
      bit offer;
      lane = port_lane(p);
      offer = source_wants(p);
      if (offer) begin
        data = beat_data(p, source_taken[p]);
      end else begin
        data = p < LANES ? load_a_data[128*lane +: 128] : load_b_data[128*lane +: 128];
      end
      if (p < LANES) begin
        load_a_valid[lane] <= offer;
        load_a_data[128*lane +: 128] <= data;
      end else begin
        load_b_valid[lane] <= offer;
        load_b_data[128*lane +: 128] <= data;
      end
    end

    // Drive the store sinks
    for (int k = 0; k < LANES; k++) begin
      bit ready;
      case (job_store_pattern)
        STORE_HIGH: ready = 1'b1;
        STORE_RANDOM: ready = random_percent(RNG_STORE + k, job_store_percent);
        STORE_ONE_STALL: begin
          if (stall_from_edge < 0 && store_valid[k] === 1'b1 && job_active) begin
            stall_from_edge = clk_edge + 4;
            stall_to_edge = stall_from_edge + STALL_CYCLES;
            latency_from_edge = stall_to_edge + STALL_SETTLE_CYCLES;
          end
          ready = !(stall_from_edge >= 0 && clk_edge + 1 >= stall_from_edge && clk_edge + 1 < stall_to_edge);
        end
        default: begin
          if (store_burst_left[k] == 0) begin
            store_burst_low[k] = !store_burst_low[k];
            store_burst_left[k] = store_burst_low[k] ? random_range(RNG_STORE + k, 1, 40)
                                                     : random_range(RNG_STORE + k, 1, 60);
          end
          store_burst_left[k]--;
          ready = !store_burst_low[k];
        end
      endcase
      if (!ready) begin
        store_held_high = 1'b0;
      end
      store_ready[k] <= ready;
    end
  end

  // ------------------------------------------------------------------
  // Register port requester

  function automatic bit is_start(input csr_request_t request);
    return request.write && request.addr[7:2] == ADDR_CTRL[7:2] && request.wdata[0];
  endfunction

  function automatic bit start_may_wait();
    realtime window;
    window = START_WAIT_REG_CYCLES * reg_period_ns;
    return !rst_n || core_in_reset || $realtime < core_reset_end_ns + window
           || $realtime < reg_reset_end_ns + window;
  endfunction

  // Allow the acknowledge one more cycle for a request presented by the end of a register reset,
  // whose synchronizer can release a cycle late
  function automatic int release_slack();
    return reg_reset_acted && csr_present_edge <= reg_reset_end_edge ? reg_reset_slack : 0;
  endfunction

  always @(posedge reg_clk) begin : register_port
    bit cycle_in_reset;
    longint effective_edge;
    int slot;

    reg_edge++;
    cycle_in_reset = reg_in_reset;

    // Take the acknowledge
    if (reg_reset_acted && $isunknown(csr_ack)) begin
      fault("csr_ack is unknown after the register reset");
    end
    // A synchronizer that resolves the reset a cycle late still acknowledges, in
    // the reset's first cycle, a request presented before the reset.
    if (reg_reset_acted && csr_ack === 1'b1) begin
      if (cycle_in_reset && reg_reset_slack > 0 && reg_edge == reg_reset_effect_edge + 1 && !csr_presenting) begin
        $display("[%s] csr_ack in the first cycle of the register reset, for the request it cancelled", now_text());
      end else if (cycle_in_reset && reg_edge > reg_reset_effect_edge + reg_reset_slack) begin
        fault("csr_ack high while the register port is in reset");
      end else if (!csr_presenting) begin
        fault("csr_ack with no request presented");
      end else if (reg_edge < csr_present_edge + 2) begin
        fault("csr_ack in the cycle a request was first presented");
      end else begin
        effective_edge = csr_present_edge > reg_reset_end_edge ? csr_present_edge : reg_reset_end_edge;
        if (!csr_may_wait && reg_edge != effective_edge + 2 && reg_edge != effective_edge + 2 + release_slack()) begin
          fault($sformatf("csr_ack for address %02h came %0d cycles after the request, not 1",
                          csr_current.addr, reg_edge - effective_edge - 1));
        end
        if (is_start(csr_current) && core_in_reset
            && $realtime > core_reset_effect_ns + STATUS_CLEAR_REG_CYCLES * reg_period_ns) begin
          fault("start acknowledged while the core is in reset");
        end
        if (csr_current.write && csr_rdata !== '0) begin
          fault($sformatf("csr_rdata %h on a write acknowledge, not 0", csr_rdata));
        end
        slot = csr_completed % CSR_SLOTS;
        csr_result_data[slot] = csr_rdata;
        csr_result_acked[slot] = 1'b1;
        csr_result_present_ns[slot] = csr_present_ns;
        follow_ignored_flag(csr_current, csr_rdata, effective_edge);
        if (is_start(csr_current)) begin
          last_start_ack_ns = $realtime;
          if (ready_ack_open) begin
            ready_ack_edge = clk_edge;
            ready_ack_open = 1'b0;
            job_ack_ns = $realtime;
          end
        end
        csr_completed++;
        csr_presenting = 1'b0;
      end
    end

    // Watch for a missing acknowledge
    if (csr_presenting && is_start(csr_current) && start_may_wait()) begin
      csr_may_wait = 1'b1;
    end
    if (reg_reset_acted && csr_presenting && !cycle_in_reset && !csr_late_reported) begin
      effective_edge = csr_present_edge > reg_reset_end_edge ? csr_present_edge : reg_reset_end_edge;
      if (!csr_may_wait && reg_edge >= effective_edge + 2 + release_slack()) begin
        fault($sformatf("no csr_ack in the cycle after the request to address %02h", csr_current.addr));
        csr_late_reported = 1'b1;
      end
      if (csr_may_wait && rst_n && !core_in_reset
          && $realtime > core_reset_end_ns + START_WAIT_REG_CYCLES * reg_period_ns
          && $realtime > reg_reset_end_ns + START_WAIT_REG_CYCLES * reg_period_ns
          && $realtime > csr_present_ns + START_WAIT_REG_CYCLES * reg_period_ns) begin
        fault("start write not acknowledged after the core left reset");
        csr_late_reported = 1'b1;
      end
    end

    // Follow the register reset pin
    // In test mode the reset ends as the pin rises, so the registers act on a
    // held request from the first edge at which the pin is sampled high.
    if (!reg_rst_n) begin
      reg_high_run = 0;
      reg_low_run++;
      if (reg_low_run == (test_mode === 1'b1 ? 1 : 2)) begin
        reg_in_reset = 1'b1;
        reg_reset_acted = 1'b1;
        reg_reset_effect_edge = reg_edge;
        reg_reset_slack = test_mode === 1'b1 ? 0 : 1;
        ignored_register_reset();
        if (test_mode === 1'b1) begin
          $display("[%s] register reset takes effect in test mode", now_text());
        end
        if (csr_presenting && !csr_current.hold_through_reset) begin
          slot = csr_completed % CSR_SLOTS;
          csr_result_data[slot] = 'x;
          csr_result_acked[slot] = 1'b0;
            csr_completed++;
          csr_presenting = 1'b0;
        end
      end
    end else begin
      reg_low_run = 0;
      reg_high_run++;
      if (reg_high_run == (test_mode === 1'b1 ? 1 : 2) && reg_in_reset) begin
        reg_in_reset = 1'b0;
        reg_reset_end_ns = $realtime;
        reg_reset_end_edge = test_mode === 1'b1 ? reg_edge - 1 : reg_edge;
      end
    end

    // Present the next request
    if (!csr_presenting && csr_queue.size() > 0 && (!reg_in_reset || csr_queue[0].hold_through_reset)) begin
      csr_current = csr_queue.pop_front();
      csr_presenting = 1'b1;
      csr_present_edge = reg_edge;
      csr_present_ns = $realtime;
      csr_late_reported = 1'b0;
      csr_may_wait = is_start(csr_current) && start_may_wait();
      if (is_start(csr_current)) begin
        last_start_present_ns = $realtime;
      end
    end
    if (csr_presenting) begin
      csr_req <= 1'b1;
      csr_write <= csr_current.write;
      csr_addr <= csr_current.addr;
      csr_wdata <= csr_current.wdata;
    end else begin
      csr_req <= 1'b0;
      csr_write <= 1'(random_word(RNG_CSR));
      csr_addr <= 8'(random_word(RNG_CSR));
      csr_wdata <= 32'(random_word(RNG_CSR));
    end
  end

  function automatic int csr_post(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                   input bit hold_through_reset = 1'b0);
    csr_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.hold_through_reset = hold_through_reset;
    csr_queue.push_back(request);
    csr_posted++;
    return csr_posted - 1;
  endfunction

  task automatic csr_wait(input int id, output logic [31:0] data, output bit acked);
    int waited;
    waited = 0;
    while (csr_completed <= id) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 4000) begin
        fault("register access never completed");
        stop_requested = 1'b1;
        waited = 0;
      end
    end
    data = csr_result_data[id % CSR_SLOTS];
    acked = csr_result_acked[id % CSR_SLOTS];
  endtask

  task automatic csr_write_register(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    bit acked;
    csr_wait(csr_post(1'b1, addr, wdata), data, acked);
  endtask

  task automatic csr_read_register(input logic [7:0] addr, output logic [31:0] data);
    bit acked;
    csr_wait(csr_post(1'b0, addr, '0), data, acked);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read_register(addr, data);
    if (data !== expected) begin
      fault($sformatf("%s: address %02h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // ------------------------------------------------------------------
  // Dropped-start flag

  // Tell whether the job under test still owes a load beat, so it cannot have set DONE
  function automatic bit job_owes_beats();
    for (int p = 0; p < PORTS; p++) begin
      if (source_taken[p] < job.beats[p]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Tell whether BUSY reads 1 for certain
  // The job under test must have been accepted and still owe beats. After a
  // register reset the core must also have shown with a probe request that it
  // took the start, since the reset can clear a start that it has not taken.
  function automatic bit busy_for_certain();
    return ignored_job == job_number && job_owes_beats()
           && (ignored_job_reg_resets == ignored_reg_resets || probe_requests > ignored_job_probes);
  endfunction

  // Apply the clear of a core reset once the register side has seen it
  function automatic void settle_core_reset_clear(input realtime at_ns);
    if (ignored_clear_pending && at_ns > ignored_clear_ns) begin
      ignored_clear_pending = 1'b0;
      ignored_flag = 1'b0;
      ignored_cause = "cleared by the core reset";
      ignored_job = FLAG_JOB_IDLE;
    end
  endfunction

  // Follow a start write's acknowledge
  function automatic void follow_start_ack(input longint effective_edge);
    ignored_previous_start_ack_edge = ignored_start_ack_edge;
    ignored_start_ack_edge = reg_edge;
    ignored_start_wait = reg_edge - effective_edge;
    settle_core_reset_clear($realtime);
    if (ignored_clear_pending && ignored_job == FLAG_JOB_IDLE) begin
      // The start is accepted and then cancelled by the core reset
      ignored_flag = 1'b0;
      ignored_cause = $sformatf("cleared by the start accepted at %s, which the core reset cancels", now_text());
      ignored_accepted++;
    end else if (ignored_clear_pending) begin
      // BUSY can still show the cancelled job, and the core reset clears whatever this start does to the flag
      ignored_flag = 1'bx;
      ignored_cause = $sformatf("open after the start acknowledged at %s, before the core reset reached the register side",
                                now_text());
      ignored_open++;
      $display("[%s] %s: IGNORED %s", now_text(), job_label, ignored_cause);
    end else if (ignored_job == FLAG_JOB_IDLE) begin
      ignored_flag = 1'b0;
      ignored_cause = $sformatf("cleared by the start accepted at %s", now_text());
      ignored_job = job_number;
      ignored_job_probes = probe_requests;
      ignored_job_reg_resets = ignored_reg_resets;
      ignored_accepted++;
    end else if (busy_for_certain()) begin
      ignored_flag = 1'b1;
      ignored_cause = $sformatf("set by the start acknowledged at %s while busy", now_text());
      ignored_ignored++;
    end else begin
      ignored_flag = 1'bx;
      ignored_cause = $sformatf("open after the start acknowledged at %s, which the bench cannot place against BUSY",
                                now_text());
      ignored_job = FLAG_JOB_OPEN;
      ignored_open++;
      $display("[%s] %s: IGNORED %s", now_text(), job_label, ignored_cause);
    end
  endfunction

  // Check IGNORED and the bits above it in a STATUS read, and follow the job state that it shows
  function automatic void follow_status_read(input logic [31:0] status, input realtime present_ns,
                                             input longint present_edge);
    ignored_reads++;
    settle_core_reset_clear(present_ns);
    if (status[31:4] !== '0) begin
      fault($sformatf("STATUS %h has bits above IGNORED", status));
    end
    if ($isunknown(status[STATUS_IGNORED])) begin
      fault($sformatf("STATUS %h reads IGNORED unknown, expected %b (%s)", status, ignored_flag, ignored_cause));
    end else if (ignored_clear_pending) begin
      // Until the register side has seen the core reset the flag can still show
      if (status[STATUS_IGNORED] === 1'b1 && ignored_flag === 1'b0) begin
        fault($sformatf("STATUS %h reads IGNORED 1, expected 0 (%s)", status, ignored_cause));
      end
    end else if ($isunknown(ignored_flag)) begin
      ignored_flag = status[STATUS_IGNORED];
      ignored_cause = $sformatf("%s, and read as %b", ignored_cause, ignored_flag);
    end else if (status[STATUS_IGNORED] !== ignored_flag) begin
      fault($sformatf("STATUS %h reads IGNORED %b, expected %b (%s)", status, status[STATUS_IGNORED], ignored_flag,
                      ignored_cause));
    end

    // DONE, or a view with no job at all, means that BUSY reads 0 until the next accepted start
    if (status[STATUS_DONE] === 1'b1
        || (status[2:0] === 3'b000 && !ignored_clear_pending && present_edge >= reg_reset_end_edge + 4)) begin
      ignored_job = FLAG_JOB_IDLE;
    end
  endfunction

  function automatic void follow_ignored_flag(input csr_request_t request, input logic [31:0] data,
                                              input longint effective_edge);
    if (is_start(request)) begin
      follow_start_ack(effective_edge);
    end else if (!request.write && request.addr[7:2] == ADDR_STATUS[7:2]) begin
      follow_status_read(data, csr_present_ns, csr_present_edge);
    end
  endfunction

  function automatic void ignored_register_reset();
    ignored_reg_resets++;
    ignored_flag = 1'b0;
    ignored_cause = "cleared by the register reset";
  endfunction

  // The register side sees the core reset within STATUS_CLEAR_REG_CYCLES
  function automatic void ignored_core_reset();
    ignored_clear_pending = 1'b1;
    ignored_clear_ns = $realtime + STATUS_CLEAR_REG_CYCLES * reg_period_ns;
  endfunction

  // Give an exact STATUS word with IGNORED from the model
  function automatic logic [31:0] status_with_ignored(input logic [2:0] low);
    settle_core_reset_clear($realtime);
    if (ignored_clear_pending || $isunknown(ignored_flag)) begin
      fault($sformatf("bench: an exact STATUS expectation while the flag model is open (%s)", ignored_cause));
    end
    return {28'b0, ignored_flag, low};
  endfunction

  // Read STATUS where a step knows what IGNORED must be
  // The read is checked against the model, so the step's value is held to the model here.
  task automatic expect_ignored(input bit expected, input string what);
    logic [31:0] status;
    settle_core_reset_clear($realtime);
    if (ignored_clear_pending || ignored_flag !== expected) begin
      fault($sformatf("bench: the flag model gives IGNORED %b %s, the step expects %b (%s)", ignored_flag, what,
                      expected, ignored_cause));
    end
    csr_read_register(ADDR_STATUS, status);
    check_status_word(status, what);
    $display("[%s] %s: STATUS %h %s", now_text(), job_label, status, what);
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Pulse each reset pin from its own process, so that a test goes on while the pin is low.
  // Each pulse falls inside a cycle and lasts exactly the given number of cycles.
  initial begin : core_reset_driver
    realtime offset;
    forever begin
      @(posedge clk);
      if (core_reset_requests != core_reset_pulses) begin
        offset = clk_period_ns * (0.2 + 0.6 * real'(random_below(RNG_RESET, 1000)) / 1000.0);
        #(offset);
        rst_n = 1'b0;
        #(clk_period_ns * core_reset_length);
        rst_n = 1'b1;
        core_reset_pulses = core_reset_requests;
      end
    end
  end

  initial begin : register_reset_driver
    realtime offset;
    forever begin
      @(posedge reg_clk);
      if (reg_reset_requests != reg_reset_pulses) begin
        offset = reg_period_ns * (0.2 + 0.6 * real'(random_below(RNG_RESET, 1000)) / 1000.0);
        #(offset);
        reg_rst_n = 1'b0;
        #(reg_period_ns * reg_reset_length);
        reg_rst_n = 1'b1;
        reg_reset_pulses = reg_reset_requests;
      end
    end
  end

  task automatic start_core_reset(input int cycles);
    core_reset_length = cycles;
    core_reset_requests++;
  endtask

  task automatic start_reg_reset(input int cycles);
    reg_reset_length = cycles;
    reg_reset_requests++;
  endtask

  task automatic wait_reset_pulses();
    while (core_reset_pulses != core_reset_requests || reg_reset_pulses != reg_reset_requests) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    start_core_reset(cycles);
    wait_reset_pulses();
  endtask

  task automatic reg_reset_pulse(input int cycles);
    start_reg_reset(cycles);
    wait_reset_pulses();
  endtask

  // Hold both pins from time zero for their minimum lengths, releasing the shorter register reset first
  task automatic initial_resets();
    #(reg_period_ns * REG_RESET_CYCLES);
    reg_rst_n = 1'b1;
    #(clk_period_ns * CORE_RESET_CYCLES - reg_period_ns * REG_RESET_CYCLES);
    rst_n = 1'b1;
    wait_reg(3);
    while (core_in_reset || reg_in_reset) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic wait_core_reset_over();
    while (!rst_n || core_in_reset) begin
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // List generation

  task automatic make_lists(input int na, input int nb, input int shape, input int pair_percent);
    next_job = new();
    next_job.make_lists(list_rng, na, nb, shape, pair_percent);
  endtask

  // ------------------------------------------------------------------
  // Job steps

  task automatic set_traffic(input int schedule, input int gap_percent, input int store_pattern,
                             input int store_percent, input int probe_pattern, input int probe_ready_percent);
    job_schedule = schedule;
    job_gap_percent = gap_percent;
    job_store_pattern = store_pattern;
    job_store_percent = store_percent;
    job_probe_pattern = probe_pattern;
    job_probe_ready_percent = probe_ready_percent;
  endtask

  // Make the next job's lists the job under test
  task automatic prepare_job(input string label);
    job_number++;
    job_label = $sformatf("job %0d %s", job_number, label);
    job_name = label;
    job = next_job;
    job.compute();
    job_first_probe = probe_requests;
    if (job.problem != "" && !job_unsorted) begin
      fault(job.problem);
    end

    // Allow any lane the beats of a whole list until the unit's bounds are read
    if (job_unsorted) begin
      for (int p = 0; p < PORTS; p++) begin
        job.beats[p] = int'((longint'(job.length(p / LANES)) + 3) / 4);
      end
    end
    clear_sources();
    latency_enforced = job_store_pattern == STORE_HIGH || job_store_pattern == STORE_ONE_STALL;
    latency_from_edge = job_store_pattern == STORE_ONE_STALL ? longint'(1) << 40 : 0;
    stall_from_edge = -1;
    stall_to_edge = -1;
    seen_partitioned = 1'b0;
    ready_ack_edge = -1;
    ready_response_edge = -1;
    ready_ack_open = 1'b1;
    job_ack_ns = -1.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_seen[p] = job.beats[p] == 0;
    end
    if (job.by_formula) begin
      $display("[%s] %s: na %0d, nb %0d, partitioned only, edges %b", now_text(), job_label, job.na, job.nb,
               job.edges);
    end else if (job_unsorted) begin
      $display("[%s] %s: na %0d, nb %0d, lists out of order, records and bounds not checked", now_text(), job_label,
               job.na, job.nb);
    end else begin
      $display("[%s] %s: na %0d, nb %0d, expected total %0d, edges %b", now_text(), job_label, job.na, job.nb,
               job.total, job.edges);
    end
  endtask

  function automatic bit job_is_slow();
    return longint'(job.na) + longint'(job.nb) >= 256;
  endfunction

  task automatic check_status_word(input logic [31:0] status, input string when_text);
    if (status[31:4] !== '0) begin
      fault($sformatf("STATUS %h has bits above IGNORED %s", status, when_text));
    end
    if (job_active) begin
      if (status[STATUS_DONE] === 1'b1 && status[STATUS_BUSY] !== 1'b0) begin
        fault($sformatf("STATUS %h shows DONE with BUSY %s", status, when_text));
      end
      if (status[STATUS_DONE] !== 1'b1 && status[STATUS_BUSY] !== 1'b1) begin
        fault($sformatf("STATUS %h shows neither BUSY nor DONE during a job %s", status, when_text));
      end
      if (status[STATUS_DONE] === 1'b1 && status[STATUS_PARTITIONED] !== 1'b1) begin
        fault($sformatf("STATUS %h shows DONE without PARTITIONED %s", status, when_text));
      end
      if (seen_partitioned && status[STATUS_PARTITIONED] !== 1'b1) begin
        fault($sformatf("STATUS %h lost PARTITIONED %s", status, when_text));
      end
      if (status[STATUS_PARTITIONED] === 1'b1) begin
        seen_partitioned = 1'b1;
      end
    end
  endtask

  // Write the lengths and the start, then read STATUS in the next cycle
  task automatic start_job();
    int start_id;
    int status_id;
    logic [31:0] data;
    logic [31:0] status;
    bit acked;
    csr_write_register(ADDR_LEN_A, job.na);
    csr_write_register(ADDR_LEN_B, job.nb);
    start_id = csr_post(1'b1, ADDR_CTRL, 32'h1);
    status_id = csr_post(1'b0, ADDR_STATUS, '0);
    job_active = 1'b1;
    csr_wait(start_id, data, acked);
    if (!acked) begin
      fault("start write was dropped");
    end
    csr_wait(status_id, status, acked);
    if (status[STATUS_BUSY] !== 1'b1 && !(status[STATUS_DONE] === 1'b1 && !job_is_slow())) begin
      fault($sformatf("STATUS %h in the first read after the start, BUSY not set", status));
    end
    if (job_is_slow() && status[2:0] !== 3'b001) begin
      fault($sformatf("STATUS %h in the first read after the start, expected BUSY alone", status));
    end
    check_status_word(status, "after the start");
  endtask

  task automatic wait_status_bit(input int bit_index, input int limit_reg_cycles, output logic [31:0] status);
    int polls;
    polls = 0;
    status = '0;
    while (status[bit_index] !== 1'b1) begin
      csr_read_register(ADDR_STATUS, status);
      check_status_word(status, "while polling");
      polls++;
      if (polls * 2 > limit_reg_cycles) begin
        fault($sformatf("STATUS bit %0d not set after %0d reg_clk cycles (STATUS %h)", bit_index,
                        limit_reg_cycles, status));
        return;
      end
    end
  endtask

  function automatic logic [7:0] bound_address(input int lane, input int field);
    return ADDR_BOUNDS + 8'(16 * lane + 4 * field);
  endfunction

  // Read the edges and bounds, check them and hand them to the sources
  task automatic read_bounds();
    logic [31:0] data;
    logic [31:0] expected;
    int unsigned value [4];
    csr_read_register(ADDR_EDGES, data);
    if (data !== {25'b0, job.edges} && !job_unsorted) begin
      fault($sformatf("EDGES reads %h, expected %h", data, job.edges));
    end
    for (int k = 0; k < LANES; k++) begin
      for (int field = 0; field < 4; field++) begin
        csr_read_register(bound_address(k, field), data);
        case (field)
          0: expected = job.a_begin[k];
          1: expected = job.a_end[k];
          2: expected = job.b_begin[k];
          default: expected = job.b_end[k];
        endcase
        if (data !== expected && !job_unsorted) begin
          fault($sformatf("lane %0d %s reads %0d, expected %0d", k,
                          field == 0 ? "A_BEGIN" : field == 1 ? "A_END" : field == 2 ? "B_BEGIN" : "B_END",
                          data, expected));
        end
        value[field] = data;
      end

      // Keep streamed beats inside the lists
      if (value[0] > job.na) value[0] = job.na;
      if (value[1] > job.na || value[1] < value[0]) value[1] = value[0];
      if (value[2] > job.nb) value[2] = job.nb;
      if (value[3] > job.nb || value[3] < value[2]) value[3] = value[2];
      source_begin[k] = value[0];
      source_end[k] = value[1];
      source_begin[LANES + k] = value[2];
      source_end[LANES + k] = value[3];
      source_beats[k] = int'((value[1] - value[0] + 3) / 4);
      source_beats[LANES + k] = int'((value[3] - value[2] + 3) / 4);

      // Take the unit's bounds as the segments of unsorted lists
      if (job_unsorted) begin
        job.a_begin[k] = value[0];
        job.a_end[k] = value[1];
        job.b_begin[k] = value[2];
        job.b_end[k] = value[3];
        job.beats[k] = source_beats[k];
        job.beats[LANES + k] = source_beats[LANES + k];
      end
    end
  endtask

  task automatic enable_sources();
    @(posedge clk);
    for (int k = 0; k < LANES; k++) begin
      source_enable[k] = 1'b1;
      source_enable_edge[k] = clk_edge;
    end
  endtask

  // Count the clk edges up to a time and tell whether one falls on it
  // Rising edge k (from 1) of clk lies at clk_first_rise_ps + (k - 1) * clk_period_ps
  function automatic longint clk_edges_by(input realtime at_ns, output bit on_edge);
    longint at_ps;
    longint edges;
    at_ps = longint'(at_ns * 1000.0);
    if (at_ps < clk_first_rise_ps) begin
      on_edge = 1'b0;
      return 0;
    end
    edges = (at_ps - clk_first_rise_ps) / clk_period_ps + 1;
    on_edge = (at_ps - clk_first_rise_ps) % clk_period_ps == 0;
    return edges;
  endfunction

  // Give the time in ns of rising edge k of clk
  function automatic real clk_edge_ns(input longint k);
    return real'(clk_first_rise_ps + (k - 1) * clk_period_ps) / 1000.0;
  endfunction

  // Give the edge at which a lane finishes, from its load beats and store transfers
  // The lane retires merged positions at up to MERGE_WIDTH an edge, and only
  // those that the elements it holds settle. It makes no step while two record
  // beats or more have not left its store port.
  function automatic longint lane_finish_edge(input int lane);
    int unsigned length [2];
    int unsigned base [2];
    int beats [2];
    int taken [2];
    int unsigned held [2];
    int unsigned retired [2];
    int unsigned step_retired [2];
    bit complete [2];
    bit paired [];
    bit edge_pending;
    bit step_busy;
    bit drained;
    bit hit;
    bit take_a;
    longint beat_entry [$];
    int entered;
    int transferred;
    int path;
    longint at_edge;
    longint limit;
    int unsigned i;
    int unsigned j;
    int unsigned a_value;
    int unsigned b_value;
    int unsigned value;
    int unsigned newest;
    int list;
    int other;

    length[0] = job.a_end[lane] - job.a_begin[lane];
    length[1] = job.b_end[lane] - job.b_begin[lane];
    if (length[0] == 0 && length[1] == 0) begin
      return -1;
    end
    base[0] = job.a_begin[lane];
    base[1] = job.b_begin[lane];

    // Mark the elements of A with a partner in the lane's B segment
    paired = new[length[0]];
    i = 0;
    j = 0;
    while (i < length[0] && j < length[1]) begin
      a_value = job.element(0, base[0] + i);
      b_value = job.element(1, base[1] + j);
      if (a_value == b_value) begin
        paired[i] = 1'b1;
      end
      if (a_value <= b_value) i++;
      if (b_value <= a_value) j++;
    end

    // Start from the first beat of either list
    at_edge = -1;
    limit = 0;
    for (list = 0; list < 2; list++) begin
      beats[list] = int'((length[list] + ELEMENTS_PER_BEAT - 1) / ELEMENTS_PER_BEAT);
      if (beat_edge[list * LANES + lane].size() != beats[list]) begin
        return -2;
      end
      if (beats[list] > 0) begin
        if (at_edge < 0 || beat_edge[list * LANES + lane][0] < at_edge) begin
          at_edge = beat_edge[list * LANES + lane][0];
        end
        if (beat_edge[list * LANES + lane][$] > limit) limit = beat_edge[list * LANES + lane][$];
      end
      taken[list] = 0;
      retired[list] = 0;
    end
    if (store_beat_edge[lane].size() > 0 && store_beat_edge[lane][$] > limit) limit = store_beat_edge[lane][$];
    limit += longint'(length[0] + length[1]) + 64;
    edge_pending = lane < LANES - 1 && job.edges[lane];
    step_busy = 1'b0;
    entered = 0;
    transferred = 0;

    forever begin
      // Take the beats accepted at this edge
      for (list = 0; list < 2; list++) begin
        while (taken[list] < beats[list] && beat_edge[list * LANES + lane][taken[list]] <= at_edge) begin
          taken[list]++;
        end
        held[list] = ELEMENTS_PER_BEAT * taken[list] < length[list] ? ELEMENTS_PER_BEAT * taken[list] : length[list];
        complete[list] = taken[list] == beats[list];
      end
      while (entered < beat_entry.size() && beat_entry[entered] <= at_edge) entered++;
      while (transferred < store_beat_edge[lane].size() && store_beat_edge[lane][transferred] <= at_edge) begin
        transferred++;
      end
      path = entered - transferred;
      drained = complete[0] && complete[1] && retired[0] == length[0] && retired[1] == length[1];

      // Finish once drained with nothing in the store path
      if (drained && !edge_pending && !step_busy && path == 0) begin
        if (beat_entry.size() != store_beat_edge[lane].size()) begin
          fault($sformatf("lane %0d formed %0d record beats by the cycle count relation, the store port took %0d",
                          lane, beat_entry.size(), store_beat_edge[lane].size()));
        end
        return at_edge + 1;
      end
      if (path < 0 || at_edge > limit) begin
        fault($sformatf("lane %0d cycle count relation %s at edge %0d", lane,
                        path < 0 ? "has a store transfer before its beat" : "never finishes", at_edge));
        return -2;
      end

      // Make the step of the next edge
      hit = 1'b0;
      if (path >= STALL_BEATS) begin
        step_busy = 1'b0;
      end else if (drained) begin
        step_busy = edge_pending;
        edge_pending = 1'b0;
      end else begin
        step_retired = retired;
        for (int n = 0; n < MERGE_WIDTH; n++) begin
          take_a = retired[0] < length[0]
                   && (retired[1] >= length[1]
                       || job.element(0, base[0] + retired[0]) <= job.element(1, base[1] + retired[1]));
          list = take_a ? 0 : 1;
          other = 1 - list;
          if (retired[list] >= held[list]) break;
          value = job.element(list, base[list] + retired[list]);
          if (!complete[other]) begin
            if (held[other] <= step_retired[other]) break;
            newest = job.element(other, base[other] + held[other] - 1);
            if (take_a ? value > newest : value >= newest) break;
          end
          if (take_a && paired[retired[0]]) hit = 1'b1;
          retired[list]++;
        end
        step_busy = hit;
      end
      if (step_busy) begin
        beat_entry.push_back(at_edge + 2);
      end
      at_edge++;
    end
  endfunction

  // Give the expected count, or -1 where the ports leave it open
  function automatic longint expected_cycles(output bit either);
    longint take_edge;
    longint done_edge;
    longint finish;
    bit on_edge;
    either = 1'b0;
    if (job.na == 0 && job.nb == 0) begin
      return EMPTY_JOB_CYCLES;
    end
    if (job_ack_ns < 0.0) begin
      fault("bench: no acknowledge recorded for the job's start");
      return -1;
    end
    take_edge = clk_edges_by(job_ack_ns, on_edge) + START_TAKE_EDGES;
    either = on_edge;
    done_edge = -1;
    for (int k = 0; k < LANES; k++) begin
      finish = lane_finish_edge(k);
      if (finish == -2) begin
        return -1;
      end
      if (finish > done_edge) done_edge = finish;
    end
    return done_edge + DONE_AFTER_LANE_EDGES - take_edge;
  endfunction

  // Read CYCLES at DONE and check it against the port events
  task automatic check_cycles();
    logic [31:0] data;
    longint expected;
    bit either;
    string note;
    expected = expected_cycles(either);
    csr_read_register(ADDR_CYCLES, data);
    job_cycles = data;
    if (expected < 0) begin
      return;
    end
    cycles_checks++;
    note = "";
    if (either) begin
      note = $sformatf(" or %0d, the start being acknowledged at a clk edge", expected + 1);
    end
    if (data !== 32'(expected) && !(either && data === 32'(expected + 1))) begin
      fault($sformatf("CYCLES reads %0d, expected %0d%s", data, expected, note));
    end
    $display("[%s] %s: CYCLES %0d, expected %0d%s", now_text(), job_label, data, expected, note);
    if (cycles_trace) begin
      trace_cycles(data);
    end
  endtask

  // Print the port events of the count for the reference model
  function automatic void trace_cycles(input logic [31:0] data);
    string line;
    bit on_edge;
    longint ack_edge;
    ack_edge = job_ack_ns < 0.0 ? -1 : clk_edges_by(job_ack_ns, on_edge);
    $display("CYCLES_TRACE %s ack_edge %0d on_edge %0d read %0d", job_name, ack_edge, on_edge, data);
    for (int p = 0; p < PORTS; p++) begin
      line = $sformatf("CYCLES_TRACE_BEATS %0d", p);
      foreach (beat_edge[p][b]) line = {line, $sformatf(" %0d", beat_edge[p][b])};
      $display("%s", line);
    end
    for (int k = 0; k < LANES; k++) begin
      line = $sformatf("CYCLES_TRACE_STORES %0d", k);
      foreach (store_beat_edge[k][b]) line = {line, $sformatf(" %0d", store_beat_edge[k][b])};
      $display("%s", line);
    end
  endfunction

  // Wait for DONE and check everything the job left
  task automatic finish_job_checks(input int limit_reg_cycles);
    logic [31:0] status;
    logic [31:0] data;
    wait_status_bit(STATUS_DONE, limit_reg_cycles, status);
    if (status[STATUS_DONE] !== 1'b1) begin
      return;
    end
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_PARTITIONED] !== 1'b1) begin
      fault($sformatf("STATUS %h at the end of a job, expected PARTITIONED and DONE", status));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (source_taken[p] != source_beats[p]) begin
        fault($sformatf("DONE with lane %0d load %s at %0d of %0d beats", port_lane(p), p < LANES ? "A" : "B",
                        source_taken[p], source_beats[p]));
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (region[k].size() != 4 * job.count[k]) begin
        fault($sformatf("DONE with lane %0d region holding %0d halfwords for %0d records", k, region[k].size(),
                        job.count[k]));
      end
      if (job.records[k].size() != 0) begin
        fault($sformatf("DONE with lane %0d still owing %0d of %0d records", k, job.records[k].size(),
                        job.count[k]));
      end
    end
    for (int k = 0; k < LANES; k++) begin
      csr_read_register(ADDR_LANE_COUNT + 8'(4 * k), data);
      if (data !== job.count[k]) begin
        fault($sformatf("LANE_COUNT %0d reads %0d, expected %0d", k, data, job.count[k]));
      end
    end
    csr_read_register(ADDR_TOTAL, data);
    if (data !== job.total) begin
      fault($sformatf("TOTAL reads %0d, expected %0d", data, job.total));
    end
    check_cycles();
  endtask

  function automatic int job_reg_cycle_limit();
    longint total;
    total = longint'(job.na) + longint'(job.nb);
    return 2000 + int'(total / 8);
  endfunction

  // Give the clk cycles allowed from opening the sources to reading DONE on unsorted lists
  // Lane 7 is ready 50 cycles after the last probe response. A lane that
  // retires at least one position at each edge finishes two edges after its
  // segment, which both lists together bound, and DONE follows five edges
  // later. The DONE view and a STATUS poll take at most eight reg_clk cycles.
  // The limit is four times that sum.
  function automatic longint unsorted_done_limit();
    longint cycles;
    cycles = FIRST_READY_AFTER_RESPONSE + FIRST_READY_LANE_STEP * (LANES - 1) + longint'(job.na) + longint'(job.nb)
             + 2 + DONE_AFTER_LANE_EDGES + longint'(8.0 * reg_period_ns / clk_period_ns) + 1;
    return 4 * cycles;
  endfunction

  // Wait for DONE on unsorted lists, then check what such a job still defines
  // The records, counts and bounds are left unchecked. CYCLES must lie between
  // the last transfer at the ports and the read that showed DONE.
  task automatic finish_unsorted_checks();
    logic [31:0] status;
    logic [31:0] data;
    longint limit;
    longint opened;
    longint waited;
    longint take_edge;
    longint last_transfer;
    longint low;
    longint high;
    bit on_edge;
    int records;
    string beats;

    limit = unsorted_done_limit();
    opened = source_enable_edge[0];
    status = '0;
    while (status[STATUS_DONE] !== 1'b1) begin
      if (clk_edge - opened > limit) begin
        beats = "";
        for (int k = 0; k < LANES; k++) beats = {beats, $sformatf(" %0d", store_beat_edge[k].size())};
        fault($sformatf("DONE not set %0d clk cycles after the sources opened, above %0d (store beats by lane:%s)",
                        clk_edge - opened, limit, beats));

        // Cancel the job so that the run goes on
        core_reset_pulse(CORE_RESET_CYCLES);
        wait_core_reset_over();
        return;
      end
      csr_read_register(ADDR_STATUS, status);
      check_status_word(status, "while polling");
    end
    waited = clk_edge - opened;
    high = clk_edge;
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_PARTITIONED] !== 1'b1) begin
      fault($sformatf("STATUS %h at the end of a job, expected PARTITIONED and DONE", status));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (source_taken[p] != source_beats[p]) begin
        fault($sformatf("DONE with lane %0d load %s at %0d of %0d beats", port_lane(p), p < LANES ? "A" : "B",
                        source_taken[p], source_beats[p]));
      end
    end

    // Bound CYCLES by the port transfers and the DONE read
    take_edge = clk_edges_by(job_ack_ns, on_edge) + START_TAKE_EDGES;
    last_transfer = take_edge;
    for (int p = 0; p < PORTS; p++) begin
      if (beat_edge[p].size() > 0 && beat_edge[p][$] > last_transfer) last_transfer = beat_edge[p][$];
    end
    for (int k = 0; k < LANES; k++) begin
      if (store_beat_edge[k].size() > 0 && store_beat_edge[k][$] > last_transfer) last_transfer = store_beat_edge[k][$];
    end
    low = last_transfer + 1 + DONE_AFTER_LANE_EDGES - take_edge - (on_edge ? 1 : 0);
    high = high - take_edge;
    csr_read_register(ADDR_CYCLES, data);
    if ($isunknown(data) || longint'(data) < low || longint'(data) > high) begin
      fault($sformatf("CYCLES reads %0d, outside %0d to %0d from the port transfers and the DONE read", data, low,
                      high));
    end
    records = 0;
    beats = "";
    for (int k = 0; k < LANES; k++) begin
      records += sink_taken[k];
      beats = {beats, $sformatf(" %0d/%0d", store_beat_edge[k].size(), unsorted_beat_limit(k))};
    end
    $display("[%s] %s: DONE read %0d clk cycles after the sources opened, limit %0d, CYCLES %0d within %0d to %0d",
             now_text(), job_label, waited, limit, data, low, high);
    $display("[%s] %s: store beats by lane against their limits:%s, %0d records", now_text(), job_label, beats,
             records);
  endtask

  // Run the job steps from this one process. Verilator inlines a task at every call site, and calling
  // the steps from here alone keeps the compiled bench small.
  initial begin : job_runner
    logic [31:0] status;
    forever begin
      @(posedge reg_clk);
      if (job_step_request != job_step_served) begin
        if ((job_step_bits & STEP_START) != 0) begin
          start_job();
        end
        if ((job_step_bits & STEP_STREAM) != 0) begin
          wait_status_bit(STATUS_PARTITIONED, 3000, status);
          read_bounds();
          enable_sources();
        end
        if ((job_step_bits & STEP_FINISH) != 0) begin
          if (job_unsorted) begin
            finish_unsorted_checks();
          end else begin
            finish_job_checks(job_reg_cycle_limit());
          end
          end_job();
        end
        job_step_served = job_step_request;
      end
    end
  end

  task automatic job_steps(input int steps);
    job_step_bits = steps;
    job_step_request++;
    while (job_step_served != job_step_request) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic end_job();
    int records;
    // Let any late traffic show before the job is closed
    wait_clk(16);
    records = job.total;
    if (job_unsorted) begin
      records = 0;
      for (int k = 0; k < LANES; k++) records += sink_taken[k];
    end
    $display("[%s] %s: done, %0d probe reads, %0d records", now_text(), job_label,
             probe_requests - job_first_probe, records);
    job_active = 1'b0;
    job_extra_beats = 1'b0;
    job_unsorted = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      source_enable[k] = 1'b0;
    end
    wait_clk(2);
  endtask

  // ------------------------------------------------------------------
  // Directed cases from the model

  function automatic string case_name(input int base);
    string name;
    name = "";
    for (int w = 0; w < 8; w++) begin
      for (int c = 3; c >= 0; c--) begin
        byte character;
        character = case_words[base + w][8*c +: 8];
        if (character != " ") begin
          name = {name, $sformatf("%c", character)};
        end
      end
    end
    return name;
  endfunction

  task automatic test_directed();
    int cursor;
    int cases;
    string name;
    int schedule;
    int unsigned file_bounds [4*LANES];
    int unsigned file_edges;
    int unsigned file_counts [LANES];
    int unsigned file_total;

    for (int w = 0; w < CASE_WORDS; w++) begin
      case_words[w] = 32'hDEAD_BEEF;
    end
    $readmemh(case_file, case_words);
    cases = case_words[0];
    if (cases == 32'hDEAD_BEEF || cases == 0) begin
      fault($sformatf("no cases read from %s", case_file));
      return;
    end
    $display("[%s] %0d directed cases from %s", now_text(), cases, case_file);
    cursor = 1;
    for (int c = 0; c < cases; c++) begin
      name = case_name(cursor);
      cursor += 8;
      schedule = case_words[cursor];
      next_job = new();
      next_job.list_a = new[case_words[cursor + 1]];
      next_job.list_b = new[case_words[cursor + 2]];
      cursor += 3;
      foreach (next_job.list_a[i]) next_job.list_a[i] = case_words[cursor + i];
      cursor += next_job.list_a.size();
      foreach (next_job.list_b[j]) next_job.list_b[j] = case_words[cursor + j];
      cursor += next_job.list_b.size();
      for (int w = 0; w < 4 * LANES; w++) file_bounds[w] = case_words[cursor + w];
      cursor += 4 * LANES;
      file_edges = case_words[cursor];
      cursor++;
      for (int k = 0; k < LANES; k++) file_counts[k] = case_words[cursor + k];
      cursor += LANES;
      file_total = case_words[cursor];
      cursor++;

      set_traffic(schedule, 0, STORE_HIGH, 100, c % 2 == 0 ? PROBE_MIXED : PROBE_UNIFORM, c % 3 == 0 ? 70 : 100);
      prepare_job(name);

      // Hold the file to the bench reference
      for (int k = 0; k < LANES; k++) begin
        if (file_bounds[4*k] != job.a_begin[k] || file_bounds[4*k+1] != job.a_end[k]
            || file_bounds[4*k+2] != job.b_begin[k] || file_bounds[4*k+3] != job.b_end[k]) begin
          fault($sformatf("case file and bench reference differ on lane %0d bounds", k));
        end
        if (file_counts[k] != job.count[k]) begin
          fault($sformatf("case file and bench reference differ on lane %0d count", k));
        end
        for (int r = 0; r < file_counts[k]; r++) begin
          longint unsigned record;
          record = {case_words[cursor + 1], case_words[cursor]};
          cursor += 2;
          if (r < job.records[k].size() && record != job.records[k][r]) begin
            fault($sformatf("case file and bench reference differ on lane %0d record %0d", k, r));
          end
        end
      end
      if (file_edges != job.edges || file_total != job.total) begin
        fault("case file and bench reference differ on edges or total");
      end
      job_steps(STEP_RUN);
    end
  endtask

  // ------------------------------------------------------------------
  // Unsorted lists

  // Tell whether both lists are strictly increasing
  function automatic bit lists_in_order(input vix_job target);
    for (int i = 1; i < target.list_a.size(); i++) begin
      if (target.list_a[i] <= target.list_a[i - 1]) return 1'b0;
    end
    for (int j = 1; j < target.list_b.size(); j++) begin
      if (target.list_b[j] <= target.list_b[j - 1]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Replace elements of both lists by values drawn from the span of the two lists
  function automatic void scramble_lists(input vix_job target, input int percent);
    int unsigned low;
    int unsigned high;
    low = target.list_a[0] < target.list_b[0] ? target.list_a[0] : target.list_b[0];
    high = target.list_a[target.list_a.size() - 1];
    if (target.list_b[target.list_b.size() - 1] > high) high = target.list_b[target.list_b.size() - 1];
    foreach (target.list_a[i]) begin
      if (list_rng.percent(percent)) target.list_a[i] = low + list_rng.below(high - low + 1);
    end
    foreach (target.list_b[j]) begin
      if (list_rng.percent(percent)) target.list_b[j] = low + list_rng.below(high - low + 1);
    end
  endfunction

  // Sort list A in place
  function automatic void sort_list_a(input vix_job target);
    int unsigned value;
    int i;
    for (int n = 1; n < target.list_a.size(); n++) begin
      value = target.list_a[n];
      i = n;
      while (i > 0 && target.list_a[i - 1] > value) begin
        target.list_a[i] = target.list_a[i - 1];
        i--;
      end
      target.list_a[i] = value;
    end
  endfunction

  // Run each set of unsorted lists to DONE, then the same lists in order with every check
  // The unsorted job runs with every load source offering a beat in every
  // cycle and store_ready high, which the limit on its DONE assumes. Sets 1
  // to 6 are drawn from the run's seed. Sets 0 and 2 to 6 hang a lane whose
  // frontier step can retire more than a prefix of each list.
  task automatic test_unsorted();
    vix_job in_order;
    string label;
    int length_a;
    int length_b;
    int shape;

    // Stop the trace, since the reference model knows only the case file's jobs
    cycles_trace = 1'b0;

    for (int n = 0; n < 7; n++) begin
      if (n == 0) begin
        // Take the lists with A[24] above A[25], and sort A for the checked job
        label = "set 0, A[24] above A[25]";
        next_job = new();
        next_job.list_a = new[SWAPPED_A_LENGTH];
        next_job.list_b = new[SWAPPED_B_LENGTH];
        foreach (swapped_a[i]) next_job.list_a[i] = swapped_a[i];
        foreach (swapped_b[j]) next_job.list_b[j] = swapped_b[j];
        in_order = new();
        in_order.list_a = next_job.list_a;
        in_order.list_b = next_job.list_b;
        sort_list_a(in_order);
      end else begin
        // Make sorted lists, then replace one element in ten, or raise one element of B above the eight after it
        case (n)
          1: begin length_a = 300; length_b = 340; shape = SHAPE_MIXED; end
          2: begin length_a = 450; length_b = 420; shape = SHAPE_INTERLEAVED; end
          3: begin length_a = 600; length_b = 600; shape = SHAPE_EQUAL; end
          4: begin length_a = 200; length_b = 700; shape = SHAPE_CLUSTERED; end
          5: begin length_a = 800; length_b = 760; shape = SHAPE_MIXED; end
          default: begin length_a = 150; length_b = 130; shape = SHAPE_MIXED; end
        endcase
        make_lists(length_a, length_b, shape, n < 6 ? 60 : 50);
        in_order = new();
        in_order.list_a = next_job.list_a;
        in_order.list_b = next_job.list_b;
        if (n < 6) begin
          label = $sformatf("set %0d, one in ten replaced", n);
          scramble_lists(next_job, 10);
        end else begin
          label = "set 6, B[30] above B[38]";
          next_job.list_b[30] = next_job.list_b[38] + 1;
        end
      end
      if (lists_in_order(next_job) || !lists_in_order(in_order)) begin
        fault($sformatf("bench: the lists of %s are not one unsorted and one sorted pair", label));
      end

      set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
      job_unsorted = 1'b1;
      prepare_job($sformatf("%s, unsorted", label));
      job_steps(STEP_RUN);

      next_job = in_order;
      set_traffic(SCHEDULE_CONTINUOUS, n % 2 == 0 ? 0 : 20, STORE_HIGH, 100, n % 2 == 0 ? PROBE_MIXED : PROBE_UNIFORM,
                  100);
      prepare_job($sformatf("%s, in order", label));
      job_steps(STEP_RUN);
    end
  endtask

  // ------------------------------------------------------------------
  // Random jobs

  // Cycle through the list shapes so that every run sees each of them
  task automatic random_job_lists(input int number);
    next_job = new();
    next_job.make_random(list_rng, number % SHAPES);
  endtask

  task automatic test_random();
    int schedule;
    for (int n = 0; n < 3 * SHAPES; n++) begin
      random_job_lists(n);
      schedule = n % 5 == 4 ? SCHEDULE_FIRST_BEATS_THEN_GAP : n % 5 == 2 ? SCHEDULE_B_AFTER_A_FILLS
                                                                         : SCHEDULE_CONTINUOUS;
      set_traffic(schedule, test_rng.range(0, 3) * 15, STORE_HIGH, 100,
                  test_rng.below(4), test_rng.percent(50) ? 100 : test_rng.range(30, 90));
      prepare_job($sformatf("random %0d", n));
      job_steps(STEP_RUN);
    end
  endtask

  task automatic test_backpressure();
    for (int n = 0; n < 12; n++) begin
      if (n % 3 == 2) begin
        // Stall once early, then hold store_ready high over a long tail
        make_lists(6000, 5600, SHAPE_MIXED, 50);
        set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_ONE_STALL, 100, PROBE_FAST, 100);
      end else begin
        random_job_lists(n);
        set_traffic(SCHEDULE_CONTINUOUS, test_rng.range(0, 2) * 20, n % 3 == 0 ? STORE_RANDOM : STORE_BURSTS,
                    test_rng.range(10, 80), PROBE_FAST, 100);
      end
      job_extra_beats = 1'b1;
      job_filler_from_list = test_rng.percent(50);
      prepare_job($sformatf("backpressure %0d", n));
      job_steps(STEP_RUN);
    end
  endtask

  // ------------------------------------------------------------------
  // Probe port

  task automatic test_probe();
    vix_job saved;
    int length_a;
    make_lists(3000, 2100, SHAPE_MIXED, 40);
    saved = next_job;
    for (int n = 0; n < 5; n++) begin
      next_job = new();
      next_job.list_a = saved.list_a;
      next_job.list_b = saved.list_b;
      case (n)
        0: set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
        1: set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
        2: set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_UNIFORM, 25);
        3: set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_MIXED, 60);
        default: set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_UNIFORM, 100);
      endcase
      prepare_job($sformatf("probe pattern %0d", n));
      job_steps(STEP_RUN);
    end

    // Hold the progression reference to the merge walk on short lists of each shape
    job_label = "progression reference";
    check_progression_reference(900, 1, 2, 900, 1, 2);
    check_progression_reference(700, 0, 1, 380, 701, 1);
    check_progression_reference(300, 520, 1, 520, 0, 1);
    check_progression_reference(2000, 0, 1, 223, 5, 9);
    check_progression_reference(37, 3, 7, 50, 1, 5);
    check_progression_reference(0, 0, 1, 9, 4, 3);
    check_progression_reference(6, 2, 2, 0, 0, 1);
    $display("[%s] progression reference agrees with the merge walk on 7 short cases", now_text());

    // Partition lists of nearly 2^32 elements in all
    partition_progressions("equal progressions", 32'h7A3C_95E1, 1, 2, 32'h7A3C_95E1, 1, 2);
    partition_progressions("A below B, 2^32 - 1 elements", 32'hA5CB_9E47, 0, 1, 32'h5A34_61B8, 32'hA5CB_9E48, 1);
    partition_progressions("B below A", 32'h52A7_C3E9, 32'h9D2F_61A8, 1, 32'h9D2F_61A8, 0, 1);
    partition_progressions("dense A, every ninth value in B", 32'hE4C1_B2F7, 0, 1, 32'h0F3A_5C21, 5, 9);

    // Stream a list A of more than 2^19 elements with the last diagonal past its end
    length_a = 32'h0008_0000 + int'(list_rng.below(8192));
    make_lists(length_a, length_a / 7 + 600 + int'(list_rng.below(1400)), SHAPE_MIXED, 30);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_UNIFORM, 80);
    prepare_job("long list A");
    if (job.diagonal(LANES - 1) < job.na) begin
      fault("bench: the last diagonal of the long job falls inside list A");
    end
    job_steps(STEP_RUN);
    $display("[%s] worst probe requests outstanding %0d", now_text(), probe_worst_outstanding);
  endtask

  function automatic void check_progression_reference(input int unsigned length_a, input int unsigned first_a,
                                                     input int unsigned step_a, input int unsigned length_b,
                                                     input int unsigned first_b, input int unsigned step_b);
    vix_job formula;
    vix_job stored;
    formula = new();
    formula.make_progressions(length_a, first_a, step_a, length_b, first_b, step_b);
    formula.compute();
    stored = new();
    stored.list_a = new[length_a];
    stored.list_b = new[length_b];
    foreach (stored.list_a[i]) stored.list_a[i] = formula.element(0, i);
    foreach (stored.list_b[j]) stored.list_b[j] = formula.element(1, j);
    stored.compute();
    for (int k = 0; k < LANES; k++) begin
      if (formula.a_begin[k] != stored.a_begin[k] || formula.a_end[k] != stored.a_end[k]
          || formula.b_begin[k] != stored.b_begin[k] || formula.b_end[k] != stored.b_end[k]) begin
        fault($sformatf("bench reference: progressions of %0d and %0d elements give lane %0d bounds %0d %0d %0d %0d, the merge walk %0d %0d %0d %0d",
                        length_a, length_b, k, formula.a_begin[k], formula.a_end[k], formula.b_begin[k],
                        formula.b_end[k], stored.a_begin[k], stored.a_end[k], stored.b_begin[k], stored.b_end[k]));
      end
    end
    if (formula.edges != stored.edges || formula.problem != "" || stored.problem != "") begin
      fault($sformatf("bench reference: progressions of %0d and %0d elements give edges %b, the merge walk %b (%s%s)",
                      length_a, length_b, formula.edges, stored.edges, formula.problem, stored.problem));
    end
  endfunction

  // Partition two progressions, check the bounds and edge flags, then cancel the job with a core reset
  task automatic partition_progressions(input string label, input int unsigned length_a, input int unsigned first_a,
                                        input int unsigned step_a, input int unsigned length_b,
                                        input int unsigned first_b, input int unsigned step_b);
    logic [31:0] status;
    next_job = new();
    next_job.make_progressions(length_a, first_a, step_a, length_b, first_b, step_b);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_MIXED, 60);
    prepare_job(label);
    job_steps(STEP_START);
    wait_status_bit(STATUS_PARTITIONED, 3000, status);
    read_bounds();
    core_reset_pulse(CORE_RESET_CYCLES);
    job_label = $sformatf("%s, cancelled", job_label);
    expect_idle_after_core_reset("after a core reset cancelled the partitioned job");
    expect_register(ADDR_LEN_A, length_a, "LEN_A kept over the core reset");
    expect_register(ADDR_LEN_B, length_b, "LEN_B kept over the core reset");
    wait_core_reset_over();
  endtask

  // ------------------------------------------------------------------
  // Register collisions

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] before_status;
    int requests_before;
    int unsigned old_na;
    int unsigned old_nb;

    // Read the reset values
    job_label = "reset values";
    expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_register(ADDR_LEN_A, 32'h0, "LEN_A after reset");
    expect_register(ADDR_LEN_B, 32'h0, "LEN_B after reset");
    expect_register(ADDR_TOTAL, 32'h0, "TOTAL after reset");
    expect_register(ADDR_EDGES, 32'h0, "EDGES after reset");
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after reset");
    for (int k = 0; k < LANES; k++) begin
      expect_register(ADDR_LANE_COUNT + 8'(4 * k), 32'h0, "LANE_COUNT after reset");
      for (int field = 0; field < 4; field++) begin
        expect_register(bound_address(k, field), 32'h0, "bounds after reset");
      end
    end

    // Write and read the lengths through every byte offset
    csr_write_register(ADDR_LEN_A | 8'h1, 32'h0000_1234);
    expect_register(ADDR_LEN_A | 8'h3, 32'h0000_1234, "LEN_A through ignored address bits");
    csr_write_register(ADDR_LEN_B | 8'h2, 32'hFFFF_FFF0);
    expect_register(ADDR_LEN_B, 32'hFFFF_FFF0, "LEN_B");

    // Write read-only and unused addresses
    csr_write_register(ADDR_STATUS, 32'h7);
    csr_write_register(ADDR_TOTAL, 32'h55);
    csr_write_register(ADDR_EDGES, 32'h7F);
    csr_write_register(ADDR_CYCLES, 32'hFFFF_FFFF);
    csr_write_register(8'h1C, 32'hFFFF_FFFF);
    csr_write_register(8'hC0, 32'hFFFF_FFFF);
    csr_write_register(8'hFC, 32'hFFFF_FFFF);
    csr_write_register(ADDR_LANE_COUNT, 32'h9);
    csr_write_register(bound_address(3, 2), 32'h9);
    csr_write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after writes to read-only registers and CTRL without START");
    expect_register(ADDR_TOTAL, 32'h0, "TOTAL after a write");
    expect_register(ADDR_EDGES, 32'h0, "EDGES after a write");
    expect_register(ADDR_LANE_COUNT, 32'h0, "LANE_COUNT after a write");
    expect_register(bound_address(3, 2), 32'h0, "B_BEGIN after a write");
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after a write");
    expect_register(8'h1C, 32'h0, "unused address");
    expect_register(8'hC0, 32'h0, "unused address");
    expect_register(8'hFC, 32'h0, "unused address");
    expect_register(ADDR_CTRL, 32'h0, "CTRL");
    expect_register(ADDR_LEN_A, 32'h0000_1234, "LEN_A after other writes");
    if (probe_requests != 0) begin
      fault("probe requests without a start");
    end

    // Offer beats with no job, which no lane may take
    job_label = "beats between jobs";
    job_extra_beats = 1'b1;
    clear_sources();
    for (int k = 0; k < LANES; k++) begin
      source_enable[k] = 1'b1;
    end
    wait_clk(40);
    job_extra_beats = 1'b0;
    clear_sources();
    wait_clk(2);

    // A first job, finished
    make_lists(1200, 1500, SHAPE_MIXED, 50);
    set_traffic(SCHEDULE_CONTINUOUS, 10, STORE_HIGH, 100, PROBE_SLOWEST, 100);
    prepare_job("first job");
    job_steps(STEP_RUN);

    // Read STATUS right after a second start, and the bounds before PARTITIONED
    make_lists(2000, 1800, SHAPE_CLUSTERED, 30);
    set_traffic(SCHEDULE_CONTINUOUS, 10, STORE_HIGH, 100, PROBE_SLOWEST, 50);
    prepare_job("status after start");
    job_steps(STEP_START);
    csr_read_register(ADDR_STATUS, before_status);
    check_status_word(before_status, "before reading bounds early");
    csr_read_register(ADDR_EDGES, data);
    if (data !== '0) fault($sformatf("EDGES reads %h before PARTITIONED", data));
    for (int k = LANES - 1; k >= 0; k--) begin
      for (int field = 0; field < 4; field++) begin
        csr_read_register(bound_address(k, field), data);
        if (data !== '0 && before_status[STATUS_PARTITIONED] === 1'b0) begin
          csr_read_register(ADDR_STATUS, status);
          if (status[STATUS_PARTITIONED] !== 1'b1) begin
            fault($sformatf("lane %0d bound %0d reads %0d before PARTITIONED", k, field, data));
          end
        end
      end
      csr_read_register(ADDR_LANE_COUNT + 8'(4 * k), data);
      if (data !== '0) fault($sformatf("LANE_COUNT %0d reads %0d before DONE", k, data));
    end
    csr_read_register(ADDR_TOTAL, data);
    if (data !== '0) fault($sformatf("TOTAL reads %0d before DONE", data));
    csr_read_register(ADDR_CYCLES, data);
    if (data !== '0) fault($sformatf("CYCLES reads %0d before DONE", data));

    // Lengths are read-only and a second start is ignored while busy
    old_na = job.na;
    old_nb = job.nb;
    csr_write_register(ADDR_LEN_A, 32'd7);
    csr_write_register(ADDR_LEN_B, 32'd9);
    expect_register(ADDR_LEN_A, old_na, "LEN_A written while BUSY");
    expect_register(ADDR_LEN_B, old_nb, "LEN_B written while BUSY");
    csr_write_register(ADDR_CTRL, 32'h1);
    wait_status_bit(STATUS_PARTITIONED, 3000, status);
    csr_write_register(ADDR_CTRL, 32'h1);
    read_bounds();
    job_extra_beats = 1'b1;
    enable_sources();
    csr_write_register(ADDR_LEN_A, 32'd3);
    csr_write_register(ADDR_CTRL, 32'h1);
    finish_job_checks(job_reg_cycle_limit());

    // Counts and bounds hold after DONE, and no job follows the ignored starts
    requests_before = probe_requests;
    wait_reg(60);
    expect_register(ADDR_STATUS, status_with_ignored(3'b110), "STATUS after DONE and ignored starts");
    expect_register(ADDR_TOTAL, job.total, "TOTAL held after DONE");
    expect_register(ADDR_CYCLES, job_cycles, "CYCLES held after DONE and ignored starts");
    expect_register(bound_address(5, 3), job.b_end[5], "B_END held after DONE");
    expect_register(ADDR_LEN_A, old_na, "LEN_A after the job");
    if (probe_requests != requests_before) begin
      fault("an ignored start began a job");
    end
    end_job();

    // A third job starts cleanly after an extra beat was refused
    make_lists(900, 700, SHAPE_MIXED, 60);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_UNIFORM, 100);
    prepare_job("after the refused beats");
    job_steps(STEP_START);
    csr_read_register(ADDR_STATUS, status);
    if (status[STATUS_DONE] === 1'b1 || (job_is_slow() && status[STATUS_PARTITIONED] === 1'b1)) begin
      fault($sformatf("STATUS %h right after a start shows the previous job", status));
    end
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES right after a start");
    job_steps(STEP_STREAM | STEP_FINISH);

    // A short job right after a long one
    make_lists(3, 2, SHAPE_MIXED, 80);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
    prepare_job("short after long");
    job_steps(STEP_RUN);
  endtask

  // ------------------------------------------------------------------
  // Core reset alone

  task automatic expect_idle_after_core_reset(input string when_text, input bit all_registers = 1'b1);
    logic [31:0] data;
    // Give the status crossing its stated four reg_clk cycles
    while ($realtime < core_reset_effect_ns + STATUS_CLEAR_REG_CYCLES * reg_period_ns) begin
      @(posedge reg_clk);
    end
    csr_read_register(ADDR_STATUS, data);
    if (data !== '0) begin
      fault($sformatf("STATUS reads %h %s", data, when_text));
    end
    if (!all_registers) begin
      return;
    end
    csr_read_register(ADDR_EDGES, data);
    if (data !== '0) begin
      fault($sformatf("EDGES reads %h %s", data, when_text));
    end
    csr_read_register(bound_address(6, 1), data);
    if (data !== '0) begin
      fault($sformatf("A_END 6 reads %h %s", data, when_text));
    end
    csr_read_register(ADDR_TOTAL, data);
    if (data !== '0) begin
      fault($sformatf("TOTAL reads %h %s", data, when_text));
    end
    csr_read_register(ADDR_CYCLES, data);
    if (data !== '0) begin
      fault($sformatf("CYCLES reads %0d %s", data, when_text));
    end
    expect_counts_clear(when_text);
  endtask

  // Read every lane count, which must be 0 while DONE is 0
  task automatic expect_counts_clear(input string when_text);
    logic [31:0] data;
    for (int k = 0; k < LANES; k++) begin
      csr_read_register(ADDR_LANE_COUNT + 8'(4 * k), data);
      if (data !== '0) begin
        fault($sformatf("LANE_COUNT %0d reads %0d %s", k, data, when_text));
      end
    end
  endtask

  task automatic wait_probe_outstanding();
    int waited;
    waited = 0;
    while (probe_due_edge.size() == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (probe_due_edge.size() == 0) begin
      fault("no probe request outstanding to reset over");
    end
  endtask

  task automatic test_core_reset();
    int start_id;
    logic [31:0] data;
    bit acked;
    int records_before;

    // Reset while a probe response is outstanding, then start during the reset
    make_lists(3000, 2500, SHAPE_MIXED, 40);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
    prepare_job("reset over a probe");
    job_steps(STEP_START);
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in partitioning");
    wait_clk(30);
    wait_probe_outstanding();
    start_core_reset(CORE_RESET_CYCLES);
    wait (core_in_reset);
    job_label = "during the core reset";
    expect_idle_after_core_reset("within four reg_clk cycles of the core reset", 1'b0);
    expect_register(ADDR_LEN_A, 32'd3000, "LEN_A kept over the core reset");

    // The next job's lists differ, so a stale response shows in its bounds
    make_lists(2600, 2900, SHAPE_CLUSTERED, 35);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_MIXED, 100);
    prepare_job("started during the core reset");
    csr_write_register(ADDR_LEN_A, job.na);
    csr_write_register(ADDR_LEN_B, job.nb);
    job_may_run = 1'b1;
    start_id = csr_post(1'b1, ADDR_CTRL, 32'h1);
    wait_reset_pulses();
    csr_wait(start_id, data, acked);
    if (last_start_present_ns > core_reset_end_ns) fault("bench: the start was not presented during the core reset");
    if (!acked) fault("start written during the core reset was dropped");
    if (last_start_ack_ns < core_reset_end_ns) fault("start written during the core reset was acknowledged before its end");
    job_active = 1'b1;
    job_may_run = 1'b0;
    job_steps(STEP_STREAM | STEP_FINISH);

    // Reset in mid-stream with records waiting at a stalled sink
    make_lists(2400, 2400, SHAPE_INTERLEAVED, 90);
    set_traffic(SCHEDULE_CONTINUOUS, 10, STORE_BURSTS, 50, PROBE_FAST, 100);
    prepare_job("reset in mid-stream");
    job_steps(STEP_START | STEP_STREAM);
    wait_clk(120);
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in mid-stream");
    records_before = 0;
    for (int k = 0; k < LANES; k++) records_before += sink_taken[k];
    if (records_before == 0) fault("no records before the mid-stream reset");
    start_core_reset(CORE_RESET_CYCLES);
    wait (core_in_reset);
    job_label = "after the mid-stream core reset";
    expect_idle_after_core_reset("after a core reset in mid-stream");
    wait_reset_pulses();

    // Offer beats from the first cycle after the reset, which no lane may take
    job_extra_beats = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      source_enable[k] = 1'b1;
      source_taken[k] = source_beats[k];
      source_taken[LANES + k] = source_beats[LANES + k];
    end
    wait_core_reset_over();
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in the first access after the mid-stream core reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the mid-stream core reset");
    expect_register(ADDR_TOTAL, 32'h0, "TOTAL after the mid-stream core reset");
    expect_counts_clear("after the mid-stream core reset ended");
    wait_clk(20);
    job_extra_beats = 1'b0;
    for (int k = 0; k < LANES; k++) source_enable[k] = 1'b0;
    wait_clk(2);

    // Start in each reg_clk cycle around the core reset's end
    for (int offset = -1; offset <= 5; offset++) begin
      make_lists(offset == 5 ? 1500 : 60 + 10 * offset, offset == 5 ? 1700 : 50, SHAPE_MIXED, 50);
      set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_UNIFORM, 100);
      prepare_job($sformatf("started %0d reg_clk cycles after the core reset pin rose", offset));
      csr_write_register(ADDR_LEN_A, job.na);
      csr_write_register(ADDR_LEN_B, job.nb);
      start_core_reset(CORE_RESET_CYCLES);
      wait (!rst_n);
      #(reg_period_ns * (CORE_RESET_CYCLES * clk_period_ns / reg_period_ns + offset));
      job_may_run = 1'b1;
      start_id = csr_post(1'b1, ADDR_CTRL, 32'h1);
      wait_reset_pulses();
      csr_wait(start_id, data, acked);
      if (!acked) fault("start written around the core reset end was dropped");
      job_active = 1'b1;
      job_may_run = 1'b0;
      job_steps(STEP_STREAM | STEP_FINISH);
    end

    // Reset after DONE clears the status but keeps the lengths
    make_lists(40, 30, SHAPE_MIXED, 60);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
    prepare_job("reset after done");
    job_steps(STEP_RUN);
    core_reset_pulse(CORE_RESET_CYCLES);
    job_label = "after a core reset when done";
    expect_idle_after_core_reset("after a core reset following DONE");
    expect_register(ADDR_LEN_A, 32'd40, "LEN_A kept over the core reset");
    wait_core_reset_over();
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in the first access after a core reset following DONE");

    // Read CYCLES back to back while a core reset after DONE takes effect
    make_lists(300, 260, SHAPE_MIXED, 50);
    prepare_job("CYCLES read over a core reset");
    job_steps(STEP_RUN);
    read_cycles_over_core_reset();

    read_pairs_over_core_reset();

    make_lists(500, 450, SHAPE_MIXED, 50);
    prepare_job("after the last core reset");
    job_steps(STEP_RUN);

    test_mode_core_reset(1'b0);
    test_mode_core_reset(1'b1);
    make_lists(520, 480, SHAPE_MIXED, 50);
    prepare_job("after the core resets in test mode");
    job_steps(STEP_RUN);
  endtask

  // Judge a CYCLES read of a finished job over a core reset
  // A read gives the job's count or 0, never the count after a 0, and 0 if
  // presented four reg_clk cycles after the reset takes effect. The register
  // side takes the core reset through two reg_clk flops and shows DONE until
  // then, so a read taken by the second reg_clk edge after the effect must
  // still give the count. The interface only bounds the fall of DONE from
  // above, and this rule follows the crossing as built.
  function automatic void check_cycles_over_reset(input logic [31:0] data, input realtime present_ns, input bit cleared,
                                                  input string read_name);
    realtime taken_ns;
    bit early;
    taken_ns = present_ns + reg_period_ns;
    early = taken_ns - core_reset_effect_ns < CORE_RESET_SEEN_REG_EDGES * reg_period_ns + 0.0005;
    if (early && taken_ns > core_reset_effect_ns) begin
      early_reads++;
      if (data === job_cycles) early_count_reads++;
    end
    if (data !== job_cycles && data !== '0) begin
      fault($sformatf("CYCLES reads %0d in %s, neither the job's %0d nor 0", data, read_name, job_cycles));
    end else if (data !== job_cycles && early) begin
      fault($sformatf("CYCLES reads %0d in %s, taken %0.3f ns from the core reset's effect, while DONE must still show",
                      data, read_name, taken_ns - core_reset_effect_ns));
    end else if (data !== '0 && present_ns >= core_reset_effect_ns + STATUS_CLEAR_REG_CYCLES * reg_period_ns) begin
      fault($sformatf("CYCLES reads %0d in %s, presented %0.3f ns after the core reset took effect", data, read_name,
                      present_ns - core_reset_effect_ns));
    end else if (data !== '0 && cleared) begin
      fault($sformatf("CYCLES reads %0d in %s, after an earlier read gave 0", data, read_name));
    end
  endfunction

  // Read CYCLES in every second reg_clk cycle from before a core reset until after the register side has seen it
  task automatic read_cycles_over_core_reset();
    localparam int READS = 12;
    int first_id;
    int window_reads;
    logic [31:0] data [READS];
    realtime present_ns [READS];
    realtime clear_ns;
    bit acked;
    bit cleared;

    expect_register(ADDR_CYCLES, job_cycles, "CYCLES after DONE, before the core reset");
    first_id = csr_posted;
    for (int r = 0; r < READS; r++) begin
      void'(csr_post(1'b0, ADDR_CYCLES, '0));
    end
    csr_wait(first_id + 1, data[1], acked);
    start_core_reset(CORE_RESET_CYCLES);
    job_label = "CYCLES read over a core reset after DONE";
    for (int r = 0; r < READS; r++) begin
      csr_wait(first_id + r, data[r], acked);
      present_ns[r] = csr_result_present_ns[(first_id + r) % CSR_SLOTS];
    end
    if (!core_in_reset) begin
      fault("bench: the core reset had not taken effect by the last CYCLES read");
    end

    // Judge each read against the reset's effect
    clear_ns = core_reset_effect_ns + STATUS_CLEAR_REG_CYCLES * reg_period_ns;
    cleared = 1'b0;
    window_reads = 0;
    for (int r = 0; r < READS; r++) begin
      $display("[%s] %s: read %0d presented %0.3f ns from the reset's effect gives %0d", now_text(), job_label, r,
               present_ns[r] - core_reset_effect_ns, data[r]);
      check_cycles_over_reset(data[r], present_ns[r], cleared, $sformatf("read %0d", r));
      if (data[r] === '0) cleared = 1'b1;
      if (present_ns[r] + reg_period_ns >= core_reset_effect_ns && present_ns[r] < clear_ns) window_reads++;
    end
    if (window_reads == 0) begin
      fault("bench: no CYCLES read fell between the core reset taking effect and its clear");
    end

    expect_idle_after_core_reset("after a core reset following DONE, with CYCLES read through it");
    wait_reset_pulses();
    wait_core_reset_over();
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in the first access after the core reset");
  endtask

  // Read CYCLES and STATUS in turn over a core reset after an empty job, one trial for each clk cycle of reset phase
  // The register side's DONE only falls until a later start, so a CYCLES
  // read of 0 followed by a STATUS read that still shows DONE is a fault.
  task automatic read_pairs_over_core_reset();
    localparam int PAIRS = 6;
    int trials;
    int first_id;
    logic [31:0] done_status;
    logic [31:0] cycles [PAIRS];
    logic [31:0] status [PAIRS];
    realtime cycles_ns [PAIRS];
    realtime status_ns [PAIRS];
    realtime first_ns;
    realtime fall_ns;
    realtime clear_ns;
    bit acked;
    bit cleared;
    bit done_dropped;
    string line;

    // Step the reset over one whole pair, four reg_clk cycles
    trials = int'($ceil(4.0 * reg_period_ns / clk_period_ns)) + 1;
    for (int trial = 0; trial < trials; trial++) begin
      make_lists(0, 0, SHAPE_MIXED, 0);
      set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
      prepare_job($sformatf("empty, CYCLES and STATUS read over a core reset, trial %0d", trial));
      job_steps(STEP_RUN);
      csr_read_register(ADDR_STATUS, done_status);
      if (done_status[STATUS_DONE] !== 1'b1) begin
        fault($sformatf("STATUS reads %h after the empty job, DONE not set", done_status));
      end

      // Queue the pairs, then pull rst_n one clk cycle later in each trial
      first_id = csr_posted;
      for (int p = 0; p < PAIRS; p++) begin
        void'(csr_post(1'b0, ADDR_CYCLES, '0));
        void'(csr_post(1'b0, ADDR_STATUS, '0));
      end
      csr_wait(first_id, cycles[0], acked);
      first_ns = csr_result_present_ns[first_id % CSR_SLOTS];
      #(first_ns + 4.0 * reg_period_ns + trial * clk_period_ns - $realtime);
      start_core_reset(CORE_RESET_CYCLES);
      wait (!rst_n);
      fall_ns = $realtime;
      job_label = $sformatf("reset phase trial %0d", trial);
      for (int p = 0; p < PAIRS; p++) begin
        csr_wait(first_id + 2 * p, cycles[p], acked);
        csr_wait(first_id + 2 * p + 1, status[p], acked);
        cycles_ns[p] = csr_result_present_ns[(first_id + 2 * p) % CSR_SLOTS];
        status_ns[p] = csr_result_present_ns[(first_id + 2 * p + 1) % CSR_SLOTS];
      end
      if (!core_in_reset) begin
        fault("bench: the core reset had not taken effect by the last pair");
      end

      // Judge each pair against the reset's effect
      clear_ns = core_reset_effect_ns + STATUS_CLEAR_REG_CYCLES * reg_period_ns;
      cleared = 1'b0;
      done_dropped = 1'b0;
      line = "";
      for (int p = 0; p < PAIRS; p++) begin
        check_cycles_over_reset(cycles[p], cycles_ns[p], cleared, $sformatf("pair %0d", p));
        if (status[p] !== done_status && status[p] !== '0) begin
          fault($sformatf("STATUS reads %h in pair %0d, neither %h nor 0", status[p], p, done_status));
        end else if (status[p] !== '0 && (done_dropped || status_ns[p] >= clear_ns)) begin
          fault($sformatf("STATUS reads %h in pair %0d, presented %0.3f ns after the core reset took effect%s",
                          status[p], p, status_ns[p] - core_reset_effect_ns,
                          done_dropped ? ", after an earlier read gave 0" : ""));
        end
        if (cycles[p] === '0 && status[p][STATUS_DONE] === 1'b1) begin
          fault($sformatf("CYCLES reads 0 in pair %0d, taken %0.3f ns from the core reset's effect, with DONE read behind it",
                          p, cycles_ns[p] + reg_period_ns - core_reset_effect_ns));
        end
        pair_checks++;
        if (cycles[p] === job_cycles) pair_count_reads++;
        if (cycles[p] === '0) pair_zero_reads++;
        if (cycles_ns[p] + reg_period_ns > core_reset_effect_ns && status[p][STATUS_DONE] === 1'b1) begin
          pair_window_reads++;
        end
        if (cycles[p] === '0) cleared = 1'b1;
        if (status[p] === '0) done_dropped = 1'b1;
        line = {line, $sformatf(" %0.3f:%0d/%h", cycles_ns[p] + reg_period_ns - core_reset_effect_ns, cycles[p],
                                status[p][3:0])};
      end
      $display("[%s] %s: rst_n fell %0.3f ns after the first request, pairs taken from the reset's effect:%s",
               now_text(), job_label, fall_ns - first_ns, line);
      wait_reset_pulses();
      wait_core_reset_over();
    end
  endtask

  // Reset the core in test mode while the probe port or the load ports are busy
  // The reset must take effect at the first edge at which rst_n is sampled low,
  // so every port is idle from the next edge. Through the synchronizers a port
  // would still be active there.
  task automatic test_mode_core_reset(input bit streaming);
    make_lists(2200, 2000, SHAPE_MIXED, 50);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
    prepare_job(streaming ? "core reset in test mode in mid-stream" : "core reset in test mode in partitioning");
    $display("[%s] %s: rst_n pulsed low with test_mode at 1, scan_en at 0", now_text(), job_label);
    if (streaming) begin
      job_steps(STEP_START | STEP_STREAM);
      wait_clk(40);
    end else begin
      job_steps(STEP_START);
      while (probe_requests < job_first_probe + 4) @(posedge clk);
    end
    test_mode = 1'b1;
    start_core_reset(CORE_RESET_CYCLES);
    wait (core_in_reset);
    if (!core_busy_before_reset) begin
      fault("bench: no clk port was active at the edge before the core reset in test mode");
    end
    job_label = streaming ? "after a core reset in test mode in mid-stream"
                          : "after a core reset in test mode in partitioning";
    expect_idle_after_core_reset("after a core reset in test mode");
    wait_reset_pulses();
    wait_core_reset_over();

    // Leave test mode once the synchronizers hold the released pin
    wait_clk(3);
    test_mode = 1'b0;
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a core reset in test mode");
  endtask

  // ------------------------------------------------------------------
  // Register reset alone

  task automatic test_reg_reset();
    logic [31:0] status;
    logic [31:0] data;
    bit acked;
    int id;

    // Reset the register port during partitioning while the job runs on
    make_lists(2500, 2300, SHAPE_MIXED, 45);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
    prepare_job("register reset in partitioning");
    job_steps(STEP_START);
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in partitioning");
    wait_clk(40);
    reg_reset_pulse(REG_RESET_CYCLES);
    job_label = "after a register reset in partitioning";

    // An access in the first cycle after the reset ends
    id = csr_post(1'b0, ADDR_LEN_A, '0);
    csr_wait(id, data, acked);
    if (data !== '0) fault($sformatf("LEN_A reads %h after the register reset", data));
    expect_register(ADDR_LEN_B, 32'h0, "LEN_B after the register reset");
    csr_read_register(ADDR_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1 && status[STATUS_DONE] !== 1'b1) begin
      fault($sformatf("STATUS %h after a register reset does not show the running job", status));
    end
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after a register reset in partitioning");
    job_steps(STEP_STREAM);

    // Reset in mid-stream, with a read held through it
    wait_clk(60);
    start_reg_reset(REG_RESET_CYCLES);
    wait (reg_in_reset);
    @(posedge reg_clk);
    id = csr_post(1'b0, ADDR_LEN_B, '0, 1'b1);
    wait_reset_pulses();
    csr_wait(id, data, acked);
    if (!acked) fault("a read held through the register reset was not acknowledged");
    if (data !== '0) fault($sformatf("LEN_B held through the register reset reads %h", data));
    job_label = "after a register reset in mid-stream";
    job_steps(STEP_FINISH);

    // Reset after DONE and read the bounds and counts again
    make_lists(700, 900, SHAPE_CLUSTERED, 50);
    set_traffic(SCHEDULE_CONTINUOUS, 10, STORE_HIGH, 100, PROBE_UNIFORM, 100);
    prepare_job("register reset after done");
    job_steps(STEP_RUN);
    reg_reset_pulse(REG_RESET_CYCLES);
    expect_register(ADDR_LEN_A, 32'h0, "LEN_A in the first access after a register reset");
    expect_register(ADDR_STATUS, 32'h6, "STATUS after a register reset following DONE");
    expect_register(ADDR_TOTAL, job.total, "TOTAL after a register reset");
    expect_register(ADDR_LANE_COUNT + 8'd28, job.count[7], "LANE_COUNT 7 after a register reset");
    expect_register(bound_address(2, 0), job.a_begin[2], "A_BEGIN 2 after a register reset");
    expect_register(ADDR_CYCLES, job_cycles, "CYCLES after a register reset following DONE");

    // Read CYCLES in the first access after another register reset, which may still show 0
    reg_reset_pulse(REG_RESET_CYCLES);
    csr_read_register(ADDR_CYCLES, data);
    if (data !== '0 && data !== job_cycles) begin
      fault($sformatf("CYCLES reads %0d in the first access after a register reset, not 0 or %0d", data, job_cycles));
    end
    $display("[%s] %s: CYCLES %0d in the first access after the register reset", now_text(), job_label, data);
    expect_register(ADDR_CYCLES, job_cycles, "CYCLES in the second access after a register reset");

    // Reset while a start is presented, held through the reset
    make_lists(600, 500, SHAPE_MIXED, 50);
    prepare_job("start held through a register reset");
    csr_write_register(ADDR_LEN_A, job.na);
    csr_write_register(ADDR_LEN_B, job.nb);
    start_reg_reset(REG_RESET_CYCLES);
    wait (reg_in_reset);
    @(posedge reg_clk);
    job_may_run = 1'b1;
    id = csr_post(1'b1, ADDR_CTRL, 32'h1, 1'b1);
    wait_reset_pulses();
    csr_wait(id, data, acked);
    if (!acked) fault("a start held through the register reset was not acknowledged");

    // The lengths were cleared, so the held start runs an empty job
    next_job = new();
    prepare_job("empty job from the held start");
    job_active = 1'b1;
    job_may_run = 1'b0;
    job_steps(STEP_FINISH);

    // Both resets together at their minimum lengths
    make_lists(1800, 1600, SHAPE_MIXED, 40);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_MIXED, 100);
    prepare_job("both resets in mid-job");
    job_steps(STEP_START | STEP_STREAM);
    wait_clk(50);
    start_core_reset(CORE_RESET_CYCLES);
    start_reg_reset(REG_RESET_CYCLES);
    wait_reset_pulses();
    wait_core_reset_over();
    while (reg_in_reset) @(posedge reg_clk);
    job_label = "after both resets";
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES in the first access once both resets ended");
    expect_register(ADDR_STATUS, 32'h0, "STATUS once both resets ended");
    expect_register(ADDR_LEN_A, 32'h0, "LEN_A once both resets ended");
    make_lists(800, 820, SHAPE_INTERLEAVED, 50);
    prepare_job("after both resets");
    job_steps(STEP_RUN);

    test_mode_register_reset();
  endtask

  // Reset the register port in test mode in the cycle after a read is presented
  // The reset must take effect at the next edge, so the read is never
  // acknowledged. Through the synchronizer it would be acknowledged first.
  task automatic test_mode_register_reset();
    logic [31:0] data;
    bit acked;
    int id;

    job_label = "register reset in test mode";
    $display("[%s] %s: reg_rst_n pulsed low with test_mode at 1, scan_en at 0", now_text(), job_label);
    csr_write_register(ADDR_LEN_A, 32'h5A5A_0F0F);
    expect_register(ADDR_LEN_A, 32'h5A5A_0F0F, "LEN_A before the register reset in test mode");
    wait_reg(2);
    test_mode = 1'b1;
    wait_reg(2);
    #(reg_period_ns / 4.0);
    id = csr_post(1'b0, ADDR_LEN_A, '0);
    start_reg_reset(REG_RESET_CYCLES);
    wait_reset_pulses();
    csr_wait(id, data, acked);
    if (reg_reset_effect_edge != csr_present_edge + 1) begin
      fault($sformatf("bench: the register reset took effect %0d cycles after the read was presented, not 1",
                      reg_reset_effect_edge - csr_present_edge));
    end
    while (reg_in_reset) @(posedge reg_clk);

    // Leave test mode once the synchronizer holds the released pin
    wait_reg(3);
    test_mode = 1'b0;
    wait_reg(2);
    job_label = "after the register reset in test mode";
    expect_register(ADDR_LEN_A, 32'h0, "LEN_A after the register reset in test mode");
    expect_register(ADDR_LEN_B, 32'h0, "LEN_B after the register reset in test mode");
    make_lists(300, 340, SHAPE_MIXED, 50);
    prepare_job("after the register reset in test mode");
    job_steps(STEP_RUN);
  endtask

  // ------------------------------------------------------------------
  // Resets swept over the start handshake

  // Start a job and reset one or both domains a given number of clk cycles after the start is presented
  task automatic handshake_trial(input int which_reset, input int offset_cycles);
    logic [31:0] status;
    logic [31:0] data;
    bit acked;
    int id;
    int requests_at_start;

    make_lists(1400 + test_rng.below(400), 1300, SHAPE_MIXED, 40);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_MIXED, 100);
    prepare_job($sformatf("%s reset %0d clk cycles into the start",
                          which_reset == 0 ? "core" : which_reset == 1 ? "register" : "both", offset_cycles));
    csr_write_register(ADDR_LEN_A, job.na);
    csr_write_register(ADDR_LEN_B, job.nb);
    requests_at_start = probe_requests;
    job_may_run = 1'b1;

    // Place the reset pin's fall the given number of clk cycles from the start's presentation
    if (offset_cycles < 0) begin
      if (which_reset != 1) start_core_reset(CORE_RESET_CYCLES);
      if (which_reset != 0) start_reg_reset(REG_RESET_CYCLES);
      wait_clk(-offset_cycles);
      id = csr_post(1'b1, ADDR_CTRL, 32'h1);
    end else begin
      id = csr_post(1'b1, ADDR_CTRL, 32'h1);
      while (!csr_presenting) @(posedge reg_clk);
      wait_clk(offset_cycles);
      if (which_reset != 1) start_core_reset(CORE_RESET_CYCLES);
      if (which_reset != 0) start_reg_reset(REG_RESET_CYCLES);
    end
    wait_reset_pulses();
    csr_wait(id, data, acked);
    wait_core_reset_over();
    while (reg_in_reset) @(posedge reg_clk);

    if (which_reset == 1) begin
      // The core either took the start and runs the job, or never saw it
      wait_reg(12);
      csr_read_register(ADDR_STATUS, status);
      if (status === 32'h0) begin
        if (probe_requests != requests_at_start) begin
          fault("STATUS reads 0 after a register reset but the core ran the job");
        end
        job_may_run = 1'b0;
        wait_reg(20);
        if (probe_requests != requests_at_start) begin
          fault("a start cancelled by the register reset began a job later");
        end
        $display("[%s] %s: cancelled, start %s", now_text(), job_label, acked ? "acknowledged" : "dropped");
        expect_register(ADDR_CYCLES, 32'h0, "CYCLES after a start that the register reset cancelled");
        return;
      end
      job_active = 1'b1;
      job_may_run = 1'b0;
      $display("[%s] %s: taken by the core, STATUS %h", now_text(), job_label, status);
      check_status_word(status, "after a register reset over the start");
      job_steps(STEP_STREAM | STEP_FINISH);
      return;
    end

    // A core reset cancels the job, unless the start waited for the reset to end
    if (acked && last_start_ack_ns > core_reset_end_ns) begin
      $display("[%s] %s: start waited for the core reset to end", now_text(), job_label);
      job_active = 1'b1;
      job_may_run = 1'b0;
      job_steps(STEP_STREAM | STEP_FINISH);
      return;
    end
    $display("[%s] %s: cancelled, start %s", now_text(), job_label, acked ? "acknowledged" : "dropped");
    job_may_run = 1'b0;
    job_active = 1'b0;
    csr_read_register(ADDR_STATUS, status);
    if (status !== '0) begin
      fault($sformatf("STATUS %h after a core reset over the start", status));
    end
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after a start that the core reset cancelled");
    requests_at_start = probe_requests;
    wait_reg(24);
    csr_read_register(ADDR_STATUS, status);
    if (status !== '0 || probe_requests != requests_at_start) begin
      fault($sformatf("the cancelled job restarted after the core reset (STATUS %h)", status));
    end
  endtask

  task automatic test_handshake();
    for (int offset = -16; offset <= 30; offset++) begin
      handshake_trial(0, offset);
    end
    for (int offset = -8; offset <= 22; offset += 2) begin
      handshake_trial(1, offset);
    end
    for (int offset = 0; offset <= 16; offset += 4) begin
      handshake_trial(2, offset);
    end
    make_lists(640, 700, SHAPE_MIXED, 50);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_MIXED, 100);
    prepare_job("after the handshake sweep");
    job_steps(STEP_RUN);
  endtask

  // ------------------------------------------------------------------
  // Dropped starts

  // Check that a start write was held back before its acknowledge, which then came while the core was alive
  task automatic expect_held_back(input string what);
    if (ignored_start_wait < 4) begin
      fault($sformatf("bench: the start %s was acknowledged %0d cycles after it could be, so it was not held back",
                      what, ignored_start_wait));
    end
    $display("[%s] %s: start %s held back, acknowledged %0d reg_clk cycles after it could be", now_text(), job_label,
             what, ignored_start_wait);
  endtask

  // Check DONE and the other STATUS bits exactly, IGNORED being checked on every read
  task automatic expect_status_low(input logic [2:0] expected, input string what);
    logic [31:0] status;
    csr_read_register(ADDR_STATUS, status);
    if (status[2:0] !== expected) begin
      fault($sformatf("STATUS %h %s, expected DONE, PARTITIONED and BUSY %b", status, what, expected));
    end
    $display("[%s] %s: STATUS %h %s", now_text(), job_label, status, what);
  endtask

  task automatic expect_busy(input string what);
    logic [31:0] status;
    csr_read_register(ADDR_STATUS, status);
    check_status_word(status, what);
    if (status[STATUS_BUSY] !== 1'b1) begin
      fault($sformatf("STATUS %h %s, expected BUSY", status, what));
    end
  endtask

  // Write the lengths, then two starts back to back
  // The second start is acknowledged in the cycle after the first is
  // accepted, while only the forced view shows BUSY.
  task automatic start_twice();
    int first_id;
    int second_id;
    logic [31:0] data;
    bit acked;
    csr_write_register(ADDR_LEN_A, job.na);
    csr_write_register(ADDR_LEN_B, job.nb);
    first_id = csr_post(1'b1, ADDR_CTRL, 32'h1);
    second_id = csr_post(1'b1, ADDR_CTRL, 32'h1);
    job_active = 1'b1;
    csr_wait(first_id, data, acked);
    csr_wait(second_id, data, acked);
    if (ignored_start_ack_edge != ignored_previous_start_ack_edge + 2) begin
      fault($sformatf("bench: the second start was acknowledged %0d cycles after the first, not 2",
                      ignored_start_ack_edge - ignored_previous_start_ack_edge));
    end
  endtask

  task automatic test_ignored();
    logic [31:0] data;
    bit acked;
    int id;

    job_label = "reset values";
    expect_ignored(1'b0, "after reset");

    // Set by a start while busy, and by no other write
    make_lists(1600, 1400, SHAPE_MIXED, 40);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
    prepare_job("start while busy");
    job_steps(STEP_START);
    csr_write_register(ADDR_LEN_A, 32'd5);
    csr_write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    csr_write_register(ADDR_STATUS, 32'hF);
    expect_ignored(1'b0, "after other writes while busy");
    csr_write_register(ADDR_CTRL, 32'h1);
    expect_ignored(1'b1, "after a start while busy");
    expect_ignored(1'b1, "in the next read");
    job_steps(STEP_STREAM | STEP_FINISH);
    expect_status_low(3'b110, "after DONE, with IGNORED kept");
    wait_reg(20);
    expect_ignored(1'b1, "20 reg_clk cycles after DONE");

    // Cleared by the next start
    make_lists(400, 380, SHAPE_INTERLEAVED, 50);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
    prepare_job("clear by the next start");
    job_steps(STEP_START);
    expect_ignored(1'b0, "after the next start");
    job_steps(STEP_STREAM | STEP_FINISH);
    expect_status_low(3'b110, "after DONE");

    // Set by a start in the cycle after an accepted start, then cleared by a register reset after DONE
    make_lists(1200, 1300, SHAPE_MIXED, 50);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_UNIFORM, 100);
    prepare_job("start right after an accepted start");
    start_twice();
    expect_ignored(1'b1, "after a start in the cycle after an accepted start");
    job_steps(STEP_STREAM | STEP_FINISH);
    expect_status_low(3'b110, "after DONE, with IGNORED kept");
    reg_reset_pulse(REG_RESET_CYCLES);
    job_label = "after a register reset with IGNORED set after DONE";
    expect_register(ADDR_LEN_A, 32'h0, "LEN_A in the first access after the register reset");
    expect_ignored(1'b0, "after a register reset following DONE");
    expect_status_low(3'b110, "after a register reset following DONE");

    // Set again, then cleared by a core reset after DONE
    make_lists(700, 800, SHAPE_CLUSTERED, 50);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
    prepare_job("core reset with IGNORED set after DONE");
    job_steps(STEP_START);
    csr_write_register(ADDR_CTRL, 32'h1);
    expect_ignored(1'b1, "after a start while busy");
    job_steps(STEP_STREAM | STEP_FINISH);
    core_reset_pulse(CORE_RESET_CYCLES);
    job_label = "after a core reset with IGNORED set after DONE";
    expect_idle_after_core_reset("after a core reset with IGNORED set after DONE");
    wait_core_reset_over();
    expect_ignored(1'b0, "once the core reset has ended");

    // A running job keeps BUSY through register resets, and the flag follows them
    make_lists(2400, 2200, SHAPE_MIXED, 45);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_SLOWEST, 100);
    prepare_job("register and core resets with IGNORED set in mid-job");
    job_steps(STEP_START);
    wait_probe_outstanding();
    csr_write_register(ADDR_CTRL, 32'h1);
    expect_ignored(1'b1, "after a start while busy");
    reg_reset_pulse(REG_RESET_CYCLES);
    expect_register(ADDR_LEN_A, 32'h0, "LEN_A in the first access after the register reset");
    expect_ignored(1'b0, "after a register reset in mid-job");
    expect_busy("after a register reset in mid-job");

    // A start in the first cycle after a register reset is held back, then acknowledged while busy
    reg_reset_pulse(REG_RESET_CYCLES);
    id = csr_post(1'b1, ADDR_CTRL, 32'h1);
    csr_wait(id, data, acked);
    if (!acked) fault("a start after the register reset was dropped");
    expect_held_back("after the register reset");
    expect_ignored(1'b1, "after a start held back by the register reset and acknowledged while busy");
    expect_busy("after a start held back by the register reset");

    // A core reset in mid-job clears the flag
    start_core_reset(CORE_RESET_CYCLES);
    wait (core_in_reset);
    job_label = "after a core reset with IGNORED set in mid-job";
    expect_idle_after_core_reset("after a core reset with IGNORED set in mid-job");
    wait_reset_pulses();
    wait_core_reset_over();
    expect_ignored(1'b0, "once the core reset has ended");

    // A start held back by a core reset and then accepted leaves the flag clear
    make_lists(500, 450, SHAPE_MIXED, 50);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
    prepare_job("start held back by a core reset");
    csr_write_register(ADDR_LEN_A, job.na);
    csr_write_register(ADDR_LEN_B, job.nb);
    start_core_reset(CORE_RESET_CYCLES);
    wait (core_in_reset);
    while ($realtime < core_reset_effect_ns + STATUS_CLEAR_REG_CYCLES * reg_period_ns) begin
      @(posedge reg_clk);
    end
    job_may_run = 1'b1;
    id = csr_post(1'b1, ADDR_CTRL, 32'h1);
    wait_reset_pulses();
    csr_wait(id, data, acked);
    if (!acked) fault("a start held back by the core reset was dropped");
    if (last_start_ack_ns < core_reset_end_ns) fault("a start held back by the core reset was acknowledged before its end");
    job_active = 1'b1;
    job_may_run = 1'b0;
    expect_ignored(1'b0, "after a start held back by the core reset and then accepted");
    job_steps(STEP_STREAM | STEP_FINISH);
    expect_status_low(3'b110, "after DONE");

    // A start held back by a register reset when idle is accepted, and runs an empty job
    reg_reset_pulse(REG_RESET_CYCLES);
    next_job = new();
    prepare_job("empty job held back by a register reset");
    job_may_run = 1'b1;
    id = csr_post(1'b1, ADDR_CTRL, 32'h1);
    job_active = 1'b1;
    csr_wait(id, data, acked);
    if (!acked) fault("a start after the register reset was dropped");
    job_may_run = 1'b0;
    expect_held_back("after the register reset");
    expect_ignored(1'b0, "after a start held back by the register reset and then accepted");
    job_steps(STEP_FINISH);
    expect_status_low(3'b110, "after DONE");
  endtask

  // ------------------------------------------------------------------
  // Sustained workload

  task automatic test_sustained();
    real positions_per_cycle;
    real required;

    next_job = new();
    next_job.make_sustained(list_rng, 49152);
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
    prepare_job("sustained");
    job_steps(STEP_START | STEP_STREAM);

    // Open the window 256 cycles after the first beat
    while (source_first_edge[0] < 0 && source_first_edge[LANES] < 0) @(posedge clk);
    window_first_edge = clk_edge + 256;
    window_last_edge = window_first_edge + 1024;
    window_elements = 0;
    window_armed = 1'b1;
    finish_job_checks(job_reg_cycle_limit());
    window_armed = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (source_last_edge[p] <= window_last_edge) begin
        fault($sformatf("lane %0d load %s ended inside the throughput window", port_lane(p), p < LANES ? "A" : "B"));
      end
    end
    positions_per_cycle = real'(window_elements) / 1024.0;
    required = 8.0 * MERGE_WIDTH;
    $display("FIGURE positions_per_cycle %0.2f", positions_per_cycle);
    $display("FIGURE merge_width %0d", MERGE_WIDTH);
    $display("FIGURE match_latency_cycles %0d", worst_latency);
    $display("FIGURE sustained_start_ns %0.3f", clk_edge_ns(window_first_edge));
    $display("FIGURE sustained_end_ns %0.3f", clk_edge_ns(window_last_edge));

    // Give the whole job's throughput from CYCLES
    $display("FIGURE job_cycles %0d", job_cycles);
    if (job_cycles != 0) begin
      $display("FIGURE job_positions_per_cycle %0.2f", real'(longint'(job.na) + longint'(job.nb)) / real'(job_cycles));
    end
    if (positions_per_cycle < required) begin
      fault($sformatf("%0.2f positions per cycle over cycles %0d to %0d, below %0.0f", positions_per_cycle,
                      window_first_edge, window_last_edge, required));
    end
    end_job();
  endtask

  // ------------------------------------------------------------------
  // Power virus

  task automatic test_virus();
    longint start_edge;
    longint end_edge;
    realtime start_ns;
    realtime end_ns;
    longint toggles;
    longint toggle_beats;
    longint load_beats;
    longint store_beats;
    longint window;
    longint need;
    int pattern;

    // Pick the list pattern
    // Pattern 2 gave the highest tile power of the four (runs/virus-patterns-1.rst).
    pattern = 2;
    void'($value$plusargs("virus_pattern=%d", pattern));
    $display("run virus: list pattern %0d", pattern);

    next_job = new();
    next_job.make_virus(40960, pattern);
    if (next_job.problem != "") begin
      fault(next_job.problem);
    end
    set_traffic(SCHEDULE_CONTINUOUS, 0, STORE_HIGH, 100, PROBE_FAST, 100);
    prepare_job("virus");
    job_steps(STEP_START | STEP_STREAM);
    finish_job_checks(job_reg_cycle_limit());

    // Every lane steps from its last first record to the first lane whose loads run dry
    start_edge = 0;
    end_edge = longint'(1) << 40;
    for (int k = 0; k < LANES; k++) begin
      if (sink_first_record_edge[k] > start_edge) start_edge = sink_first_record_edge[k];
    end
    for (int p = 0; p < PORTS; p++) begin
      if (source_last_edge[p] < end_edge) end_edge = source_last_edge[p];
    end
    window = end_edge - start_edge;
    start_ns = clk_edge_ns(start_edge);
    end_ns = clk_edge_ns(end_edge);
    if (window < 1000) begin
      fault($sformatf("virus window of %0d cycles is below 1000", window));
    end

    // Count busy ports and toggles inside the window
    toggles = 0;
    toggle_beats = 0;
    load_beats = 0;
    store_beats = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < toggle_edge[p].size(); b++) begin
        if (toggle_edge[p][b] > start_edge && toggle_edge[p][b] <= end_edge) begin
          toggles += toggle_bits[p][b];
          toggle_beats++;
        end
      end
      for (int b = 0; b < beat_edge[p].size(); b++) begin
        if (beat_edge[p][b] > start_edge && beat_edge[p][b] <= end_edge) load_beats++;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < store_beat_edge[k].size(); b++) begin
        if (store_beat_edge[k][b] > start_edge && store_beat_edge[k][b] <= end_edge) store_beats++;
      end
    end
    need = (window * PORTS * MERGE_WIDTH) / 8;
    $display("FIGURE virus_start_ns %0.3f", start_ns);
    $display("FIGURE virus_end_ns %0.3f", end_ns);
    $display("FIGURE virus_window_cycles %0d", window);
    $display("FIGURE virus_pattern %0d", pattern);
    $display("FIGURE match_latency_cycles %0d", worst_latency);
    $display("FIGURE load_toggle_bits_per_beat %0.1f", toggle_beats > 0 ? real'(toggles) / real'(toggle_beats) : 0.0);
    $display("FIGURE virus_load_busy_percent %0.1f", 100.0 * real'(load_beats) / real'(window * PORTS));
    $display("FIGURE virus_store_busy_percent %0.1f", 100.0 * real'(store_beats) / real'(window * LANES));
    if (load_beats < need) begin
      fault($sformatf("%0d load beats in the virus window, %0d expected at merge width %0d", load_beats, need,
                      MERGE_WIDTH));
    end
    if (store_beats < (window * LANES * MERGE_WIDTH) / 8) begin
      fault($sformatf("%0d store beats in the virus window, below %0d", store_beats, (window * LANES * MERGE_WIDTH) / 8));
    end
    end_job();
  endtask

  // Print the worst first-ready delay of each lane
  function automatic void report_first_ready();
    if (ready_checks == 0) begin
      return;
    end
    for (int k = 0; k < LANES; k++) begin
      $display("run %s: lane %0d first ready at most %0d cycles after the last probe response, %0d after the start's acknowledge",
               test_name, k, ready_worst_response[k], ready_worst_ack[k]);
    end
    $display("FIGURE first_ready_lane7_cycles %0d", ready_worst_response[LANES - 1]);
    $display("run %s: %0d first readies checked", test_name, ready_checks);
  endfunction

  // ------------------------------------------------------------------
  // Main sequence

  initial begin : main
    real period;
    string file;
    if ($value$plusargs("period_ns=%f", period)) begin
      set_clk_period(period);
    end else begin
      set_clk_period(clk_period_ns);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("cases=%s", file)) begin
      case_file = file;
    end
    cycles_trace = $test$plusargs("cycles_trace");
    seed_streams(seed);
    test_rng = new(seed, 1000);
    list_rng = new(seed, 2000);
    reg_phase_ns = reg_period_ns * (0.1 + 0.8 * real'(test_rng.below(1000)) / 1000.0);
    clocks_set = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      ready_seen[p] = 1'b1;
    end
    for (int k = 0; k < LANES; k++) begin
      ready_worst_response[k] = 0;
      ready_worst_ack[k] = 0;
      store_burst_left[k] = 0;
      store_burst_low[k] = 1'b1;
      source_enable[k] = 1'b0;
    end
    clear_sources();

    // Hold the design's assertions off until the first core reset ends, since registers start from random values
    $assertoff;
    $display("run %s: seed %0d, clk %0.3f ns, reg_clk %0.3f ns from %0.3f ns, merge width %0d", test_name, seed,
             clk_period_ns, reg_period_ns, reg_phase_ns, MERGE_WIDTH);

    case (test_name)
      "sustained", "virus": watchdog_cycles = 20000;
      "handshake": watchdog_cycles = 120000;
      default: watchdog_cycles = 150000;
    endcase

    initial_resets();
    job_label = "idle";
    case (test_name)
      "sustained": test_sustained();
      "virus": test_virus();
      "directed": begin
        test_directed();
        test_unsorted();
      end
      "random": test_random();
      "backpressure": test_backpressure();
      "probe": test_probe();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "handshake": test_handshake();
      "ignored": test_ignored();
      default: fault($sformatf("unknown test %s", test_name));
    endcase
    if (latency_samples > 0) begin
      $display("run %s: worst match latency %0d cycles over %0d records", test_name, worst_latency, latency_samples);
    end
    report_first_ready();
    $display("run %s: %0d job cycle counts checked", test_name, cycles_checks);
    if (pair_checks > 0) begin
      $display("run %s: %0d CYCLES/STATUS pairs checked, CYCLES giving the count in %0d and 0 in %0d", test_name,
               pair_checks, pair_count_reads, pair_zero_reads);
      $display("run %s: %0d pairs with CYCLES taken after a core reset took effect and DONE still read behind it",
               test_name, pair_window_reads);
    end
    if (early_reads > 0) begin
      $display("run %s: %0d CYCLES reads taken by the second reg_clk edge after a core reset took effect, %0d giving the count",
               test_name, early_reads, early_count_reads);
    end
    $display("run %s: IGNORED checked in %0d STATUS reads, %0d starts acknowledged: %0d accepted, %0d ignored, %0d open",
             test_name, ignored_reads, ignored_accepted + ignored_ignored + ignored_open, ignored_accepted,
             ignored_ignored, ignored_open);
    finish_bench();
  end

endmodule
