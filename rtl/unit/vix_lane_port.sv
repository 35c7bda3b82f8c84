// Lane port registers beside one tile

module vix_lane_port
  import vix_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Segment bus from the writer and to the tile
  input  logic                       segment_valid,
  input  logic [SEG_FIELD_WIDTH-1:0] segment_field,
  input  logic [SEG_DATA_WIDTH-1:0]  segment_data,
  output logic                       seg_valid,
  output logic [SEG_FIELD_WIDTH-1:0] seg_field,
  output logic [SEG_DATA_WIDTH-1:0]  seg_data,

  // Lane status from the tile and to the collector
  input  logic                       lane_done,
  input  logic [INDEX_WIDTH-1:0]     lane_count,
  input  logic                       count_capture,
  output logic                       done,
  output logic [INDEX_WIDTH-1:0]     count
);

  logic                       seg_valid_q;
  logic [SEG_FIELD_WIDTH-1:0] seg_field_q;
  logic [SEG_DATA_WIDTH-1:0]  seg_data_q;
  logic                       done_q;
  logic [INDEX_WIDTH-1:0]     count_q;
  logic                       count_clk;

  // Register the segment bus next to the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid_q <= 1'b0;
    end else begin
      seg_valid_q <= segment_valid;
    end
  end

  always_ff @(posedge clk) begin
    seg_field_q <= segment_field;
    seg_data_q <= segment_data;
  end

  // Register the lane status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= lane_done;
    end
  end

  // Hold the count from the end of the run until the next run
  // The register has no reset, so a core reset leaves the count that the
  // register side may still be reading until its DONE flag has dropped.
  vix_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_capture),
    .test_enable (scan_en),
    .clk_gated   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_q <= lane_count;
  end

  assign seg_valid = seg_valid_q;
  assign seg_field = seg_field_q;
  assign seg_data = seg_data_q;
  assign done = done_q;
  assign count = count_q;

endmodule
