// Tile scan flush bench

`timescale 1ns/1ps

module vix_tile_scan_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Hold shift mode with every functional input at rest
  vix_tile u_tile (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .load_a_valid (1'b0),
    .load_a_data  ('0),
    .load_a_ready (),
    .load_b_valid (1'b0),
    .load_b_data  ('0),
    .load_b_ready (),
    .seg_valid    (1'b0),
    .seg_field    ('0),
    .seg_data     ('0),
    .store_ready  (1'b0),
    .store_valid  (),
    .store_data   (),
    .store_mask   (),
    .lane_done    (),
    .lane_count   ()
  );

  vix_scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
