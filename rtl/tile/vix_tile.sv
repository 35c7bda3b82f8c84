// Lane tile

module vix_tile
  import vix_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        load_a_valid,
  output logic                        load_a_ready,
  input  logic [LOAD_WIDTH-1:0]       load_a_data,
  input  logic                        load_b_valid,
  output logic                        load_b_ready,
  input  logic [LOAD_WIDTH-1:0]       load_b_data,
  output logic                        store_valid,
  input  logic                        store_ready,
  output logic [STORE_WIDTH-1:0]      store_data,
  output logic [STORE_MASK_WIDTH-1:0] store_mask,
  input  logic                        seg_valid,
  input  logic [SEG_FIELD_WIDTH-1:0]  seg_field,
  input  logic [SEG_DATA_WIDTH-1:0]   seg_data,
  output logic                        lane_done,
  output logic [INDEX_WIDTH-1:0]      lane_count,
  input  logic                        scan_en,
  input  logic                        test_mode,
  // The chains are stitched after synthesis, so the inputs are unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int COUNT_WIDTH = $clog2(MERGE_WIDTH + 1);
  localparam int SLOT_WIDTH = $clog2(MERGE_WIDTH);

  // Synchronize reset
  logic rst_sync_n;

  vix_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Segment registers and status
  logic                   start;
  logic [INDEX_WIDTH-1:0] begin_a;
  logic [INDEX_WIDTH-1:0] begin_b;
  logic [INDEX_WIDTH-1:0] length_a;
  logic [INDEX_WIDTH-1:0] length_b;
  logic                   edge_request;
  logic                   edge_taken;
  logic                   drained_a;
  logic                   drained_b;
  logic                   step_busy;
  logic                   store_empty;

  vix_tile_control u_control (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .seg_valid    (seg_valid),
    .seg_field    (seg_field),
    .seg_data     (seg_data),
    .drained_a    (drained_a),
    .drained_b    (drained_b),
    .edge_taken   (edge_taken),
    .step_busy    (step_busy),
    .store_empty  (store_empty),
    .start        (start),
    .begin_a      (begin_a),
    .begin_b      (begin_b),
    .length_a     (length_a),
    .length_b     (length_b),
    .edge_request (edge_request),
    .lane_done    (lane_done)
  );

  // Staging of both lists
  logic [MERGE_WIDTH-1:0][INDEX_WIDTH-1:0] window_a;
  logic [MERGE_WIDTH-1:0][INDEX_WIDTH-1:0] window_b;
  logic [MERGE_WIDTH-1:0]                  present_a;
  logic [MERGE_WIDTH-1:0]                  present_b;
  logic [1:0]                              pad_class_a;
  logic [1:0]                              pad_class_b;
  logic [INDEX_WIDTH-1:0]                  pad_value_a;
  logic [INDEX_WIDTH-1:0]                  pad_value_b;
  logic [MERGE_WIDTH:0]                    retire_select_a;
  logic [MERGE_WIDTH:0]                    retire_select_b;

  vix_tile_staging u_staging_a (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .start        (start),
    .length       (length_a),
    .load_valid   (load_a_valid),
    .load_ready   (load_a_ready),
    .load_data    (load_a_data),
    .retire_select (retire_select_a),
    .window       (window_a),
    .present      (present_a),
    .pad_class    (pad_class_a),
    .pad_value    (pad_value_a),
    .drained      (drained_a)
  );

  vix_tile_staging u_staging_b (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .start        (start),
    .length       (length_b),
    .load_valid   (load_b_valid),
    .load_ready   (load_b_ready),
    .load_data    (load_b_data),
    .retire_select (retire_select_b),
    .window       (window_b),
    .present      (present_b),
    .pad_class    (pad_class_b),
    .pad_value    (pad_value_b),
    .drained      (drained_b)
  );

  // Frontier step
  logic                                   stall;
  logic [COUNT_WIDTH-1:0]                 step_count_a;
  logic [COUNT_WIDTH-1:0]                 step_count_b;
  logic [MERGE_WIDTH-1:0]                 step_hit;
  logic [MERGE_WIDTH-1:0][SLOT_WIDTH-1:0] step_partner;
  logic                                   step_edge;

  vix_tile_frontier u_frontier (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .stall          (stall),
    .edge_request   (edge_request),
    .window_a       (window_a),
    .present_a      (present_a),
    .pad_class_a    (pad_class_a),
    .pad_value_a    (pad_value_a),
    .window_b       (window_b),
    .present_b      (present_b),
    .pad_class_b    (pad_class_b),
    .pad_value_b    (pad_value_b),
    .retire_select_a (retire_select_a),
    .retire_select_b (retire_select_b),
    .edge_taken     (edge_taken),
    .step_count_a   (step_count_a),
    .step_count_b   (step_count_b),
    .step_hit       (step_hit),
    .step_partner   (step_partner),
    .step_edge      (step_edge)
  );

  assign step_busy = |step_hit || step_edge;

  // Compaction
  logic                        beat_valid;
  logic [STORE_WIDTH-1:0]      beat_data;
  logic [STORE_MASK_WIDTH-1:0] beat_mask;

  vix_tile_compact u_compact (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .start        (start),
    .begin_a      (begin_a),
    .begin_b      (begin_b),
    .step_count_a (step_count_a),
    .step_count_b (step_count_b),
    .step_hit     (step_hit),
    .step_partner (step_partner),
    .step_edge    (step_edge),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_mask    (beat_mask)
  );

  // Store buffer and port
  vix_tile_store u_store (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .start       (start),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_mask   (beat_mask),
    .almost_full (stall),
    .empty       (store_empty),
    .store_valid (store_valid),
    .store_ready (store_ready),
    .store_data  (store_data),
    .store_mask  (store_mask),
    .lane_count  (lane_count)
  );

  // Tie off scan outputs until stitching
  assign scan_out = '0;

endmodule
