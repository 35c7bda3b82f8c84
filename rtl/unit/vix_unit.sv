// Sparse index intersection unit

module vix_unit
  import vix_pkg::*;
(
  input  logic          clk,
  input  logic          reg_clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,

  // Load ports
  input  logic [7:0]    load_a_valid,
  output logic [7:0]    load_a_ready,
  input  logic [1023:0] load_a_data,
  input  logic [7:0]    load_b_valid,
  output logic [7:0]    load_b_ready,
  input  logic [1023:0] load_b_data,

  // Store ports
  output logic [7:0]    store_valid,
  input  logic [7:0]    store_ready,
  output logic [2047:0] store_data,
  output logic [127:0]  store_mask,

  // Probe port
  output logic          probe_req_valid,
  input  logic          probe_req_ready,
  output logic          probe_req_list,
  output logic [31:0]   probe_req_index,
  input  logic          probe_rsp_valid,
  input  logic [31:0]   probe_rsp_data,

  // Register port
  input  logic          csr_req,
  input  logic          csr_write,
  input  logic [7:0]    csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata,

  // Scan
  input  logic          scan_en,
  input  logic          test_mode,
  // Chains 32 to 34 of the top's own registers are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [34:0]   scan_out
);

  localparam int LANES = 8;
  localparam int COLUMNS = LANES / 2;

  logic                                core_reset_n;
  logic                                register_reset_n;

  logic                                start_request;
  logic                                start_acknowledge;
  logic [2:0]                          core_status;
  logic [INDEX_WIDTH-1:0]              register_length_a;
  logic [INDEX_WIDTH-1:0]              register_length_b;
  logic [INDEX_WIDTH-1:0]              length_a;
  logic [INDEX_WIDTH-1:0]              length_b;
  logic [INDEX_WIDTH-1:0]              list_sum;
  logic [31:0]                         job_cycles;

  logic                                search_start;
  logic                                search_done;
  logic                                configure_start;
  logic                                configure_done;
  logic                                run_start;
  logic                                run_done;

  logic [LANES-1:0][INDEX_WIDTH-1:0]   diagonal;
  logic [LANES-1:1]                    diagonal_repeat;
  logic [LANES-1:1][INDEX_WIDTH-1:0]   corank_a;
  logic [LANES-1:1][INDEX_WIDTH-1:0]   corank_b;
  logic [LANES-1:1]                    edge_pairs;
  logic [LANES-1:1]                    edge_done;
  logic [LANES-1:1]                    probe_request;
  logic [LANES-1:1][INDEX_WIDTH-1:0]   probe_a_index;
  logic [LANES-1:1][INDEX_WIDTH-1:0]   probe_b_index;
  logic [LANES-1:1]                    probe_grant;
  logic [LANES-1:1]                    response_valid;
  logic [INDEX_WIDTH-1:0]              response_data;

  logic [LANES-1:0]                    segment_valid;
  logic [SEG_FIELD_WIDTH-1:0]          segment_field;
  logic [SEG_DATA_WIDTH-1:0]           segment_data;
  logic                                count_capture;
  logic [INDEX_WIDTH-1:0]              total;

  logic [LANES-1:0]                    tile_seg_valid;
  logic [LANES-1:0][SEG_FIELD_WIDTH-1:0] tile_seg_field;
  logic [LANES-1:0][SEG_DATA_WIDTH-1:0]  tile_seg_data;
  logic [LANES-1:0]                    tile_lane_done;
  logic [LANES-1:0][INDEX_WIDTH-1:0]   tile_lane_count;
  logic [LANES-1:0]                    lane_done;
  logic [LANES-1:0][INDEX_WIDTH-1:0]   lane_count;
  logic [LANES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [LANES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;

  // Synchronize both resets
  vix_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  vix_reset_sync u_register_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (register_reset_n)
  );

  // Register block
  vix_register_block #(
    .LANES (LANES)
  ) u_register_block (
    .reg_clk           (reg_clk),
    .rst_n             (register_reset_n),
    .scan_en           (scan_en),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .core_reset_n      (core_reset_n),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .core_status       (core_status),
    .length_a          (register_length_a),
    .length_b          (register_length_b),
    .job_length_a      (length_a),
    .job_length_b      (length_b),
    .corank_a          (corank_a),
    .corank_b          (corank_b),
    .edge_pairs        (edge_pairs),
    .lane_count        (lane_count),
    .total             (total),
    .cycles            (job_cycles)
  );

  // Job controller
  vix_job_control u_job_control (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .register_reset_n  (register_reset_n),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .register_length_a (register_length_a),
    .register_length_b (register_length_b),
    .status            (core_status),
    .length_a          (length_a),
    .length_b          (length_b),
    .list_sum          (list_sum),
    .cycles            (job_cycles),
    .search_start      (search_start),
    .search_done       (search_done),
    .configure_start   (configure_start),
    .configure_done    (configure_done),
    .run_start         (run_start),
    .run_done          (run_done)
  );

  // Co-rank searchers, one per inner segment edge
  // An edge on the same diagonal as the edge below it has no pair of its own.
  assign diagonal[0] = '0;
  assign search_done = &edge_done;

  for (genvar edge_index = 1; edge_index < LANES; edge_index++) begin : g_search
    assign diagonal_repeat[edge_index] = diagonal[edge_index] == diagonal[edge_index-1];

    vix_corank_search #(
      .EDGE (edge_index)
    ) u_search (
      .clk               (clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .start             (search_start),
      .list_sum          (list_sum),
      .length_a          (length_a),
      .length_b          (length_b),
      .diagonal          (diagonal[edge_index]),
      .diagonal_repeat   (diagonal_repeat[edge_index]),
      .probe_request     (probe_request[edge_index]),
      .probe_a_index     (probe_a_index[edge_index]),
      .probe_b_index     (probe_b_index[edge_index]),
      .probe_grant       (probe_grant[edge_index]),
      .response_valid    (response_valid[edge_index]),
      .response_data     (response_data),
      .corank_a          (corank_a[edge_index]),
      .corank_b          (corank_b[edge_index]),
      .edge_pair         (edge_pairs[edge_index]),
      .done              (edge_done[edge_index])
    );
  end

  // Probe port
  vix_probe_arbiter #(
    .SEARCHERS (LANES - 1)
  ) u_probe_arbiter (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .request         (probe_request),
    .a_index         (probe_a_index),
    .b_index         (probe_b_index),
    .grant           (probe_grant),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .probe_req_valid (probe_req_valid),
    .probe_req_ready (probe_req_ready),
    .probe_req_list  (probe_req_list),
    .probe_req_index (probe_req_index),
    .probe_rsp_valid (probe_rsp_valid),
    .probe_rsp_data  (probe_rsp_data)
  );

  // Segment bus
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

  // Count collector
  vix_count_collector #(
    .LANES (LANES)
  ) u_count_collector (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (run_start),
    .lane_done     (lane_done),
    .lane_count    (lane_count),
    .count_capture (count_capture),
    .total         (total),
    .finished      (run_done)
  );

  // Lane port registers, one set beside each tile
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vix_lane_port u_lane_port (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .segment_valid (segment_valid[lane]),
      .segment_field (segment_field),
      .segment_data  (segment_data),
      .seg_valid     (tile_seg_valid[lane]),
      .seg_field     (tile_seg_field[lane]),
      .seg_data      (tile_seg_data[lane]),
      .lane_done     (tile_lane_done[lane]),
      .lane_count    (tile_lane_count[lane]),
      .count_capture (count_capture),
      .done          (lane_done[lane]),
      .count         (lane_count[lane])
    );
  end

  // Scan chains through a tile above the spine and the tile facing it
  for (genvar column = 0; column < COLUMNS; column++) begin : g_scan
    assign tile_scan_in[column] = scan_in[TILE_SCAN_CHAINS*column +: TILE_SCAN_CHAINS];
    assign tile_scan_in[column+COLUMNS] = tile_scan_out[column];
    assign scan_out[TILE_SCAN_CHAINS*column +: TILE_SCAN_CHAINS] = tile_scan_out[column+COLUMNS];
  end

  assign scan_out[34:32] = '0;

  // Lane 0
  vix_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_a_valid (load_a_valid[0]),
    .load_a_ready (load_a_ready[0]),
    .load_a_data  (load_a_data[0*LOAD_WIDTH +: LOAD_WIDTH]),
    .load_b_valid (load_b_valid[0]),
    .load_b_ready (load_b_ready[0]),
    .load_b_data  (load_b_data[0*LOAD_WIDTH +: LOAD_WIDTH]),
    .store_valid  (store_valid[0]),
    .store_ready  (store_ready[0]),
    .store_data   (store_data[0*STORE_WIDTH +: STORE_WIDTH]),
    .store_mask   (store_mask[0*STORE_MASK_WIDTH +: STORE_MASK_WIDTH]),
    .seg_valid    (tile_seg_valid[0]),
    .seg_field    (tile_seg_field[0]),
    .seg_data     (tile_seg_data[0]),
    .lane_done    (tile_lane_done[0]),
    .lane_count   (tile_lane_count[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[0]),
    .scan_out     (tile_scan_out[0])
  );

  // Lane 1
  vix_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_a_valid (load_a_valid[1]),
    .load_a_ready (load_a_ready[1]),
    .load_a_data  (load_a_data[1*LOAD_WIDTH +: LOAD_WIDTH]),
    .load_b_valid (load_b_valid[1]),
    .load_b_ready (load_b_ready[1]),
    .load_b_data  (load_b_data[1*LOAD_WIDTH +: LOAD_WIDTH]),
    .store_valid  (store_valid[1]),
    .store_ready  (store_ready[1]),
    .store_data   (store_data[1*STORE_WIDTH +: STORE_WIDTH]),
    .store_mask   (store_mask[1*STORE_MASK_WIDTH +: STORE_MASK_WIDTH]),
    .seg_valid    (tile_seg_valid[1]),
    .seg_field    (tile_seg_field[1]),
    .seg_data     (tile_seg_data[1]),
    .lane_done    (tile_lane_done[1]),
    .lane_count   (tile_lane_count[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[1]),
    .scan_out     (tile_scan_out[1])
  );

  // Lane 2
  vix_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_a_valid (load_a_valid[2]),
    .load_a_ready (load_a_ready[2]),
    .load_a_data  (load_a_data[2*LOAD_WIDTH +: LOAD_WIDTH]),
    .load_b_valid (load_b_valid[2]),
    .load_b_ready (load_b_ready[2]),
    .load_b_data  (load_b_data[2*LOAD_WIDTH +: LOAD_WIDTH]),
    .store_valid  (store_valid[2]),
    .store_ready  (store_ready[2]),
    .store_data   (store_data[2*STORE_WIDTH +: STORE_WIDTH]),
    .store_mask   (store_mask[2*STORE_MASK_WIDTH +: STORE_MASK_WIDTH]),
    .seg_valid    (tile_seg_valid[2]),
    .seg_field    (tile_seg_field[2]),
    .seg_data     (tile_seg_data[2]),
    .lane_done    (tile_lane_done[2]),
    .lane_count   (tile_lane_count[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[2]),
    .scan_out     (tile_scan_out[2])
  );

  // Lane 3
  vix_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_a_valid (load_a_valid[3]),
    .load_a_ready (load_a_ready[3]),
    .load_a_data  (load_a_data[3*LOAD_WIDTH +: LOAD_WIDTH]),
    .load_b_valid (load_b_valid[3]),
    .load_b_ready (load_b_ready[3]),
    .load_b_data  (load_b_data[3*LOAD_WIDTH +: LOAD_WIDTH]),
    .store_valid  (store_valid[3]),
    .store_ready  (store_ready[3]),
    .store_data   (store_data[3*STORE_WIDTH +: STORE_WIDTH]),
    .store_mask   (store_mask[3*STORE_MASK_WIDTH +: STORE_MASK_WIDTH]),
    .seg_valid    (tile_seg_valid[3]),
    .seg_field    (tile_seg_field[3]),
    .seg_data     (tile_seg_data[3]),
    .lane_done    (tile_lane_done[3]),
    .lane_count   (tile_lane_count[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[3]),
    .scan_out     (tile_scan_out[3])
  );

  // Lane 4
  vix_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_a_valid (load_a_valid[4]),
    .load_a_ready (load_a_ready[4]),
    .load_a_data  (load_a_data[4*LOAD_WIDTH +: LOAD_WIDTH]),
    .load_b_valid (load_b_valid[4]),
    .load_b_ready (load_b_ready[4]),
    .load_b_data  (load_b_data[4*LOAD_WIDTH +: LOAD_WIDTH]),
    .store_valid  (store_valid[4]),
    .store_ready  (store_ready[4]),
    .store_data   (store_data[4*STORE_WIDTH +: STORE_WIDTH]),
    .store_mask   (store_mask[4*STORE_MASK_WIDTH +: STORE_MASK_WIDTH]),
    .seg_valid    (tile_seg_valid[4]),
    .seg_field    (tile_seg_field[4]),
    .seg_data     (tile_seg_data[4]),
    .lane_done    (tile_lane_done[4]),
    .lane_count   (tile_lane_count[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[4]),
    .scan_out     (tile_scan_out[4])
  );

  // Lane 5
  vix_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_a_valid (load_a_valid[5]),
    .load_a_ready (load_a_ready[5]),
    .load_a_data  (load_a_data[5*LOAD_WIDTH +: LOAD_WIDTH]),
    .load_b_valid (load_b_valid[5]),
    .load_b_ready (load_b_ready[5]),
    .load_b_data  (load_b_data[5*LOAD_WIDTH +: LOAD_WIDTH]),
    .store_valid  (store_valid[5]),
    .store_ready  (store_ready[5]),
    .store_data   (store_data[5*STORE_WIDTH +: STORE_WIDTH]),
    .store_mask   (store_mask[5*STORE_MASK_WIDTH +: STORE_MASK_WIDTH]),
    .seg_valid    (tile_seg_valid[5]),
    .seg_field    (tile_seg_field[5]),
    .seg_data     (tile_seg_data[5]),
    .lane_done    (tile_lane_done[5]),
    .lane_count   (tile_lane_count[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[5]),
    .scan_out     (tile_scan_out[5])
  );

  // Lane 6
  vix_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_a_valid (load_a_valid[6]),
    .load_a_ready (load_a_ready[6]),
    .load_a_data  (load_a_data[6*LOAD_WIDTH +: LOAD_WIDTH]),
    .load_b_valid (load_b_valid[6]),
    .load_b_ready (load_b_ready[6]),
    .load_b_data  (load_b_data[6*LOAD_WIDTH +: LOAD_WIDTH]),
    .store_valid  (store_valid[6]),
    .store_ready  (store_ready[6]),
    .store_data   (store_data[6*STORE_WIDTH +: STORE_WIDTH]),
    .store_mask   (store_mask[6*STORE_MASK_WIDTH +: STORE_MASK_WIDTH]),
    .seg_valid    (tile_seg_valid[6]),
    .seg_field    (tile_seg_field[6]),
    .seg_data     (tile_seg_data[6]),
    .lane_done    (tile_lane_done[6]),
    .lane_count   (tile_lane_count[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[6]),
    .scan_out     (tile_scan_out[6])
  );

  // Lane 7
  vix_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_a_valid (load_a_valid[7]),
    .load_a_ready (load_a_ready[7]),
    .load_a_data  (load_a_data[7*LOAD_WIDTH +: LOAD_WIDTH]),
    .load_b_valid (load_b_valid[7]),
    .load_b_ready (load_b_ready[7]),
    .load_b_data  (load_b_data[7*LOAD_WIDTH +: LOAD_WIDTH]),
    .store_valid  (store_valid[7]),
    .store_ready  (store_ready[7]),
    .store_data   (store_data[7*STORE_WIDTH +: STORE_WIDTH]),
    .store_mask   (store_mask[7*STORE_MASK_WIDTH +: STORE_MASK_WIDTH]),
    .seg_valid    (tile_seg_valid[7]),
    .seg_field    (tile_seg_field[7]),
    .seg_data     (tile_seg_data[7]),
    .lane_done    (tile_lane_done[7]),
    .lane_count   (tile_lane_count[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[7]),
    .scan_out     (tile_scan_out[7])
  );

endmodule
