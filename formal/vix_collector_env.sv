// Count collector reset proof

module vix_collector_env
  import vix_pkg::*;
(
  input logic                          reset_pin_n,
  input logic                          top_late,
  input logic [7:0]                    tile_late,
  input logic                          register_reset_n,
  input logic                          start_request,
  input logic [INDEX_WIDTH-1:0]        register_length_a,
  input logic [INDEX_WIDTH-1:0]        register_length_b,
  input logic                          search_done,
  input logic [7:1][INDEX_WIDTH-1:0]   corank_a,
  input logic [7:1][INDEX_WIDTH-1:0]   corank_b,
  input logic [7:1]                    edge_pairs,
  input logic [7:0]                    drained_a,
  input logic [7:0]                    drained_b,
  input logic [7:0]                    edge_taken,
  input logic [7:0]                    step_busy,
  input logic [7:0]                    store_empty,
  input logic [7:0][INDEX_WIDTH-1:0]   tile_lane_count,
  input logic                          count_bit
);

  localparam int LANES = 8;

  // Step clk with the solver
  logic clk;

  vix_formal_clock u_clock (
    .clk (clk)
  );

  // Follow the core reset pin one or two edges late in each synchronizer
  // Each one picks its delay afresh at every edge, so the nine resets can
  // start and end a cycle apart in any mix.
  logic       pin_q1 = 1'b1;
  logic       pin_q2 = 1'b1;
  logic [2:0] low_cycles = 3'd0;
  logic       core_reset_n;
  logic [7:0] tile_reset_n;

  always_ff @(posedge clk) begin
    pin_q1 <= reset_pin_n;
    pin_q2 <= pin_q1;
    low_cycles <= reset_pin_n ? 3'd0 : (low_cycles == 3'd7 ? 3'd7 : low_cycles + 3'd1);
  end

  assign core_reset_n = top_late ? pin_q2 : pin_q1;

  for (genvar k = 0; k < LANES; k++) begin : g_tile_reset
    assign tile_reset_n[k] = tile_late[k] ? pin_q2 : pin_q1;
  end

  // Hold the pin low for at least four cycles
  always_comb begin
    if (low_cycles != 3'd0 && low_cycles < 3'd4) begin
      reset_length: assume (!reset_pin_n);
    end
  end

  logic [INDEX_WIDTH-1:0]              length_a;
  logic [INDEX_WIDTH-1:0]              length_b;
  logic [2:0]                          status;
  logic                                configure_start;
  logic                                configure_done;
  logic                                run_start;
  logic                                run_done;
  logic [LANES-1:0]                    segment_valid;
  logic [SEG_FIELD_WIDTH-1:0]          segment_field;
  logic [SEG_DATA_WIDTH-1:0]           segment_data;
  logic                                count_capture;
  logic [INDEX_WIDTH-1:0]              total;
  logic [LANES-1:0]                    tile_seg_valid;
  logic [LANES-1:0][SEG_FIELD_WIDTH-1:0] tile_seg_field;
  logic [LANES-1:0][SEG_DATA_WIDTH-1:0]  tile_seg_data;
  logic [LANES-1:0]                    tile_lane_done;
  logic [LANES-1:0]                    lane_done;
  logic [LANES-1:0][INDEX_WIDTH-1:0]   lane_count;

  /* verilator lint_off PINCONNECTEMPTY */
  vix_job_control u_job_control (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (1'b0),
    .register_reset_n  (register_reset_n),
    .start_request     (start_request),
    .start_acknowledge (),
    .register_length_a (register_length_a),
    .register_length_b (register_length_b),
    .status            (status),
    .length_a          (length_a),
    .length_b          (length_b),
    .list_sum          (),
    .cycles            (),
    .search_start      (),
    .search_done       (search_done),
    .configure_start   (configure_start),
    .configure_done    (configure_done),
    .run_start         (run_start),
    .run_done          (run_done)
  );

  vix_segment_writer #(
    .LANES (LANES)
  ) u_segment_writer (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .start      (configure_start),
    .corank_a   (corank_a),
    .corank_b   (corank_b),
    .edge_pairs (edge_pairs),
    .length_a   (length_a),
    .length_b   (length_b),
    .seg_valid  (segment_valid),
    .seg_field  (segment_field),
    .seg_data   (segment_data),
    .finished   (configure_done)
  );

  vix_count_collector #(
    .LANES (LANES)
  ) u_count_collector (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (1'b0),
    .start         (run_start),
    .lane_done     (lane_done),
    .lane_count    (lane_count),
    .count_capture (count_capture),
    .total         (total),
    .finished      (run_done)
  );

  // Lane port registers and each tile's segment registers and status
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    vix_lane_port u_lane_port (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .scan_en       (1'b0),
      .segment_valid (segment_valid[k]),
      .segment_field (segment_field),
      .segment_data  (segment_data),
      .seg_valid     (tile_seg_valid[k]),
      .seg_field     (tile_seg_field[k]),
      .seg_data      (tile_seg_data[k]),
      .lane_done     (tile_lane_done[k]),
      .lane_count    (tile_lane_count[k]),
      .count_capture (count_capture),
      .done          (lane_done[k]),
      .count         (lane_count[k])
    );

    vix_tile_control u_control (
      .clk          (clk),
      .rst_n        (tile_reset_n[k]),
      .scan_en      (1'b0),
      .seg_valid    (tile_seg_valid[k]),
      .seg_field    (tile_seg_field[k]),
      .seg_data     (tile_seg_data[k]),
      .drained_a    (drained_a[k]),
      .drained_b    (drained_b[k]),
      .edge_taken   (edge_taken[k]),
      .step_busy    (step_busy[k]),
      .store_empty  (store_empty[k]),
      .start        (),
      .begin_a      (),
      .begin_b      (),
      .length_a     (),
      .length_b     (),
      .edge_request (),
      .lane_done    (tile_lane_done[k])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // Mutant 103: the collecting flag without its reset
  logic first_step = 1'b1;
  logic unreset_q;
  logic unreset_all_done;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  assign unreset_all_done = unreset_q && (u_count_collector.settle_q == '0) && (&lane_done);

  always_ff @(posedge clk) begin
    if (run_start) begin
      unreset_q <= 1'b1;
    end else if (unreset_all_done) begin
      unreset_q <= 1'b0;
    end
  end

  // Follow one count bit through a lane port's gate, under either flag
  // Every bit of every lane's count register has this logic.
  logic captured_clk;
  logic unreset_clk;
  logic captured_q;
  logic unreset_captured_q;

  vix_clock_gate u_captured_gate (
    .clk         (clk),
    .enable      (count_capture),
    .test_enable (1'b0),
    .clk_gated   (captured_clk)
  );

  vix_clock_gate u_unreset_gate (
    .clk         (clk),
    .enable      (unreset_q),
    .test_enable (1'b0),
    .clk_gated   (unreset_clk)
  );

  always_ff @(posedge captured_clk) begin
    captured_q <= count_bit;
  end

  always_ff @(posedge unreset_clk) begin
    unreset_captured_q <= count_bit;
  end

  // Start both from the same state
  always_comb begin
    if (first_step) begin
      same_start: assume (unreset_q == count_capture && unreset_captured_q == captured_q);
    end
  end

  // Compare the flags' readers after the first full reset
  localparam logic [2:0] JOB_IDLE = 3'd0;
  localparam logic [2:0] JOB_CONFIGURE = 3'd3;
  localparam logic [2:0] JOB_RUN = 3'd4;

  logic       reset_seen = 1'b0;
  logic       done;
  logic [2:0] job_state;
  logic [2:0] settle;
  logic [2:0] stage;
  logic       apart;
  logic       writer_start_7;
  logic       port_start_7;
  logic       lane_7_busy;

  always_ff @(posedge clk) begin
    if (!pin_q1 && !pin_q2) begin
      reset_seen <= 1'b1;
    end
  end

  assign done = status[2];
  assign job_state = u_job_control.state_q;
  assign settle = u_count_collector.settle_q;
  assign stage = u_count_collector.stage_valid_q;
  assign apart = unreset_q && !count_capture;
  assign writer_start_7 = u_segment_writer.seg_valid_q[7] && u_segment_writer.seg_field_q == SEG_START;
  assign port_start_7 = g_lane[7].u_lane_port.seg_valid_q && g_lane[7].u_lane_port.seg_field_q == SEG_START;
  assign lane_7_busy = (g_lane[7].u_control.write_q && g_lane[7].u_control.field_q == SEG_START)
                       || g_lane[7].u_control.start_q || g_lane[7].u_control.active_q || g_lane[7].u_control.done_q;

  always_comb begin
    // Track the pin's history from power-up
    invariant_pin_high: assert ((low_cycles == 3'd0) == pin_q1);
    invariant_pin_fell: assert (pin_q1 || !pin_q2 || low_cycles == 3'd1);
    invariant_pin_low: assert (pin_q1 || pin_q2 || low_cycles >= 3'd2);

    if (reset_seen) begin
      same_all_done: assert (unreset_all_done == u_count_collector.all_done);
      same_count_when_done: assert (!done || unreset_captured_q == captured_q);

      // Carry the induction
      // The flags part only after a reset, and lane 7, configured last, cannot
      // show done again before the next run starts and joins them.
      invariant_reset_clears: assert (!(low_cycles >= 3'd3 || (pin_q1 && !pin_q2))
                                      || !(lane_7_busy || port_start_7 || g_lane[7].u_lane_port.done_q || writer_start_7
                                           || u_segment_writer.active_q || u_segment_writer.finished_q || job_state != JOB_IDLE
                                           || done || count_capture || settle != 3'd0 || stage != 3'd0));
      invariant_job_state: assert (job_state <= JOB_RUN);
      invariant_done_idle: assert (!done || (job_state == JOB_IDLE && !unreset_q));
      invariant_collecting: assert (!count_capture || (job_state == JOB_RUN && !done && unreset_q));
      invariant_settle: assert (settle == 3'd0 || (count_capture && settle <= 3'd6));
      invariant_stage: assert (stage == 3'd0 || (!count_capture && !unreset_q && job_state == JOB_RUN && $countones(stage) == 1));
      invariant_writer: assert (!(u_segment_writer.active_q || u_segment_writer.finished_q) || job_state == JOB_CONFIGURE);
      invariant_writer_finished: assert (!u_segment_writer.finished_q || !u_segment_writer.active_q);
      invariant_last_start: assert (!writer_start_7 || u_segment_writer.finished_q);
      invariant_apart_outside_run: assert (!apart || job_state != JOB_RUN);
      invariant_apart_port_done: assert (!apart || !g_lane[7].u_lane_port.done_q);
      invariant_apart_lane_clean: assert (!apart || !pin_q1 || !(lane_7_busy || port_start_7));
      invariant_bits: assert (unreset_captured_q == captured_q
                              || (!done && (job_state != JOB_RUN || (count_capture && settle == 3'd6))));
    end
  end

  // Show that the flags part after a reset
  always_comb begin
    if (reset_seen) begin
      flags_apart: cover (unreset_q && !count_capture && captured_q != unreset_captured_q);
    end
  end

endmodule
