// Lane count collector

module vix_count_collector
  import vix_pkg::*;
#(
  parameter int LANES = 8,
  parameter int SETTLE = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              start,
  input  logic [LANES-1:0]                  lane_done,
  input  logic [LANES-1:0][INDEX_WIDTH-1:0] lane_count,
  output logic                              count_capture,
  output logic [INDEX_WIDTH-1:0]            total,
  output logic                              finished
);

  localparam int SETTLE_WIDTH = $clog2(SETTLE + 1);

  logic                              collecting_q;
  logic [SETTLE_WIDTH-1:0]           settle_q;
  logic [2:0]                        stage_valid_q;
  logic [LANES/2-1:0][INDEX_WIDTH-1:0] pair_sum_q;
  logic [LANES/4-1:0][INDEX_WIDTH-1:0] quad_sum_q;
  logic [INDEX_WIDTH-1:0]            total_q;
  logic                              all_done;
  logic                              total_clk;

  // Wait until the lanes show the new job, then for every lane to finish
  // The last lane's done level from the previous job stays visible for four
  // cycles after the run starts, through the bus, tile and port registers.
  // SETTLE keeps two cycles over that.
  assign all_done = collecting_q && (settle_q == '0) && (&lane_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting_q <= 1'b0;
      settle_q <= '0;
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], all_done};
      if (start) begin
        collecting_q <= 1'b1;
        settle_q <= SETTLE_WIDTH'(SETTLE);
      end else if (all_done) begin
        collecting_q <= 1'b0;
      end else if (settle_q != '0) begin
        settle_q <= settle_q - 1'b1;
      end
    end
  end

  // Add the counts in three registered levels
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES / 2; i++) begin
      pair_sum_q[i] <= lane_count[2*i] + lane_count[2*i+1];
    end
    for (int i = 0; i < LANES / 4; i++) begin
      quad_sum_q[i] <= pair_sum_q[2*i] + pair_sum_q[2*i+1];
    end
  end

  vix_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_valid_q[1]),
    .test_enable (scan_en),
    .clk_gated   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_q <= quad_sum_q[0] + quad_sum_q[1];
  end

  assign count_capture = collecting_q;
  assign total = total_q;
  assign finished = stage_valid_q[2];

endmodule
