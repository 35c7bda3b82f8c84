// Job controller

module vix_job_control
  import vix_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Start handshake from the register clock
  input  logic                   register_reset_n,
  input  logic                   start_request,
  output logic                   start_acknowledge,
  input  logic [INDEX_WIDTH-1:0] register_length_a,
  input  logic [INDEX_WIDTH-1:0] register_length_b,

  // Job state: done, partitioned, busy
  output logic [2:0]             status,
  output logic [INDEX_WIDTH-1:0] length_a,
  output logic [INDEX_WIDTH-1:0] length_b,
  output logic [INDEX_WIDTH-1:0] list_sum,
  output logic [31:0]            cycles,

  // Phases
  output logic                   search_start,
  input  logic                   search_done,
  output logic                   configure_start,
  input  logic                   configure_done,
  output logic                   run_start,
  input  logic                   run_done
);

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    SEARCH,
    CONFIGURE,
    RUN
  } state_t;

  state_t                 state_q;
  logic                   busy_q;
  logic                   partitioned_q;
  logic                   done_q;
  logic                   acknowledge_q;
  logic [INDEX_WIDTH-1:0] length_a_q;
  logic [INDEX_WIDTH-1:0] length_b_q;
  logic [INDEX_WIDTH-1:0] list_sum_q;
  logic [31:0]            cycles_q;

  logic                   register_alive;
  logic                   request_clear_n;
  logic                   request_seen;
  logic                   take;
  logic                   job_start;
  logic                   length_clk;
  logic                   sum_clk;

  // Bring the register reset and the start request over
  vix_sync u_register_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (register_reset_n),
    .data_out (register_alive)
  );

  assign request_clear_n = rst_n && register_alive;

  vix_sync u_request_sync (
    .clk      (clk),
    .rst_n    (request_clear_n),
    .data_in  (start_request),
    .data_out (request_seen)
  );

  // Acknowledge every request, and start a job only when idle
  // The status levels change at the same edge as the acknowledge, so the
  // register side sees the new job once it has seen the acknowledge.
  assign take = request_seen && !acknowledge_q && register_alive;
  assign job_start = take && (state_q == IDLE);

  always_ff @(posedge clk) begin
    if (!request_clear_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_seen;
    end
  end

  // Capture the lengths, which the register side holds during a start
  vix_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (job_start),
    .test_enable (scan_en),
    .clk_gated   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length_a_q <= register_length_a;
    length_b_q <= register_length_b;
  end

  // Add the lengths once per job
  vix_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (state_q == SUM),
    .test_enable (scan_en),
    .clk_gated   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    list_sum_q <= length_a_q + length_b_q;
  end

  // Step through the job
  // DONE rises one cycle before BUSY falls, so no sample of the two across
  // the crossing shows a finished job as neither busy nor done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      busy_q <= 1'b0;
      partitioned_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (job_start) begin
            state_q <= SUM;
            busy_q <= 1'b1;
            partitioned_q <= 1'b0;
            done_q <= 1'b0;
          end else begin
            busy_q <= 1'b0;
          end
        end
        SUM: begin
          state_q <= SEARCH;
        end
        SEARCH: begin
          if (search_done) begin
            state_q <= CONFIGURE;
            partitioned_q <= 1'b1;
          end
        end
        CONFIGURE: begin
          if (configure_done) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (run_done) begin
            state_q <= IDLE;
            done_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Count the job's cycles
  // The count clears at the edge that takes the start and rises at every
  // later edge up to the one that sets DONE, which leaves the job state.
  // It then holds still until the next job is taken. The register has no
  // reset and holds through a core reset, since the register side may still
  // be reading it until its DONE flag has dropped.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (job_start) begin
        cycles_q <= '0;
      end else if ((state_q != IDLE) && (cycles_q != '1)) begin
        cycles_q <= cycles_q + 32'd1;
      end
    end
  end

  assign start_acknowledge = acknowledge_q;
  assign status = {done_q, partitioned_q, busy_q};
  assign length_a = length_a_q;
  assign length_b = length_b_q;
  assign list_sum = list_sum_q;
  assign cycles = cycles_q;
  assign search_start = state_q == SUM;
  assign configure_start = (state_q == SEARCH) && search_done;
  assign run_start = (state_q == CONFIGURE) && configure_done;

endmodule
