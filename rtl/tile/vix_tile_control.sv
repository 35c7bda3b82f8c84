// Segment registers and lane status

module vix_tile_control
  import vix_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       seg_valid,
  input  logic [SEG_FIELD_WIDTH-1:0] seg_field,
  input  logic [SEG_DATA_WIDTH-1:0]  seg_data,
  input  logic                       drained_a,
  input  logic                       drained_b,
  input  logic                       edge_taken,
  input  logic                       step_busy,
  input  logic                       store_empty,
  output logic                       start,
  output logic [INDEX_WIDTH-1:0]     begin_a,
  output logic [INDEX_WIDTH-1:0]     begin_b,
  output logic [INDEX_WIDTH-1:0]     length_a,
  output logic [INDEX_WIDTH-1:0]     length_b,
  output logic                       edge_request,
  output logic                       lane_done
);

  // Register the segment bus
  logic                       write_q;
  logic [SEG_FIELD_WIDTH-1:0] field_q;
  logic [SEG_DATA_WIDTH-1:0]  data_q;
  logic                       bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= seg_valid;
    end
  end

  vix_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (seg_valid || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    field_q <= seg_field;
    data_q <= seg_data;
  end

  // Hold the segment bounds
  localparam int FIELDS = 4;

  logic [INDEX_WIDTH-1:0] bound [FIELDS];

  for (genvar f = 0; f < FIELDS; f++) begin : g_bound
    logic bound_clk;

    vix_clock_gate u_bound_gate (
      .clk         (clk),
      .enable      ((write_q && field_q == SEG_FIELD_WIDTH'(f)) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (bound_clk)
    );

    logic [INDEX_WIDTH-1:0] value_q;

    always_ff @(posedge bound_clk) begin
      value_q <= data_q;
    end

    assign bound[f] = value_q;
  end

  assign begin_a = bound[int'(SEG_A_BEGIN)];
  assign begin_b = bound[int'(SEG_B_BEGIN)];

  // Register the segment lengths
  // The top writes the start field last, so the lengths have settled by the
  // cycle in which the start pulse loads them. Bounds out of order, which
  // unsorted lists can give, make an empty segment so that the job still ends.
  logic [INDEX_WIDTH:0]   span_a;
  logic [INDEX_WIDTH:0]   span_b;
  logic [INDEX_WIDTH-1:0] length_a_q;
  logic [INDEX_WIDTH-1:0] length_b_q;

  assign span_a = {1'b0, bound[int'(SEG_A_END)]} - {1'b0, bound[int'(SEG_A_BEGIN)]};
  assign span_b = {1'b0, bound[int'(SEG_B_END)]} - {1'b0, bound[int'(SEG_B_BEGIN)]};

  always_ff @(posedge clk) begin
    length_a_q <= span_a[INDEX_WIDTH] ? '0 : span_a[INDEX_WIDTH-1:0];
    length_b_q <= span_b[INDEX_WIDTH] ? '0 : span_b[INDEX_WIDTH-1:0];
  end

  assign length_a = length_a_q;
  assign length_b = length_b_q;

  // Start the lane
  logic start_q;
  logic edge_pending_q;
  logic active_q;
  logic done_q;
  logic finished;

  assign finished = active_q && drained_a && drained_b && !edge_pending_q && !step_busy && store_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      edge_pending_q <= 1'b0;
      active_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      start_q <= write_q && field_q == SEG_START;
      if (write_q && field_q == SEG_START) begin
        edge_pending_q <= data_q[0];
      end else if (edge_taken) begin
        edge_pending_q <= 1'b0;
      end
      if (start_q) begin
        active_q <= 1'b1;
        done_q <= 1'b0;
      end else if (finished) begin
        active_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  assign start = start_q;
  assign edge_request = active_q && edge_pending_q && drained_a && drained_b;
  assign lane_done = done_q;

endmodule
