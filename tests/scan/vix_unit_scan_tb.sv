// Unit scan flush bench

`timescale 1ns/1ps

module vix_unit_scan_tb;

  localparam int CHAINS = 35;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Hold shift mode with every functional input at rest
  // Both clocks run from one source, since no chain crosses between them.
  vix_unit u_unit (
    .clk             (clk),
    .reg_clk         (clk),
    .rst_n           (1'b1),
    .reg_rst_n       (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .csr_req         (1'b0),
    .csr_write       (1'b0),
    .csr_addr        ('0),
    .csr_wdata       ('0),
    .csr_ack         (),
    .csr_rdata       (),
    .probe_req_ready (1'b0),
    .probe_req_valid (),
    .probe_req_list  (),
    .probe_req_index (),
    .probe_rsp_valid (1'b0),
    .probe_rsp_data  ('0),
    .load_a_valid    ('0),
    .load_a_data     ('0),
    .load_a_ready    (),
    .load_b_valid    ('0),
    .load_b_data     ('0),
    .load_b_ready    (),
    .store_ready     ('0),
    .store_valid     (),
    .store_data      (),
    .store_mask      ()
  );

  vix_scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
