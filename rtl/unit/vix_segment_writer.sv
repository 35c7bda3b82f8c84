// Segment bus writer

module vix_segment_writer
  import vix_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  start,
  input  logic [LANES-1:1][INDEX_WIDTH-1:0]     corank_a,
  input  logic [LANES-1:1][INDEX_WIDTH-1:0]     corank_b,
  input  logic [LANES-1:1]                      edge_pairs,
  input  logic [INDEX_WIDTH-1:0]                length_a,
  input  logic [INDEX_WIDTH-1:0]                length_b,
  output logic [LANES-1:0]                      seg_valid,
  output logic [SEG_FIELD_WIDTH-1:0]            seg_field,
  output logic [SEG_DATA_WIDTH-1:0]             seg_data,
  output logic                                  finished
);

  localparam int LANE_WIDTH = $clog2(LANES);

  logic                       active_q;
  logic [LANE_WIDTH-1:0]      lane_q;
  logic [SEG_FIELD_WIDTH-1:0] field_q;
  logic                       finished_q;
  logic [LANES-1:0]           seg_valid_q;
  logic [SEG_FIELD_WIDTH-1:0] seg_field_q;
  logic [SEG_DATA_WIDTH-1:0]  seg_data_q;

  logic [LANES:0][INDEX_WIDTH-1:0] bound_a;
  logic [LANES:0][INDEX_WIDTH-1:0] bound_b;
  logic [LANES-1:0]                lane_edge;
  logic [LANE_WIDTH:0]             bound_select;
  logic                            last_field;
  logic                            last_write;
  logic [SEG_DATA_WIDTH-1:0]       field_value;

  // List every lane edge, with the list ends on the outside
  assign bound_a = {length_a, corank_a, INDEX_WIDTH'(0)};
  assign bound_b = {length_b, corank_b, INDEX_WIDTH'(0)};
  assign lane_edge = {1'b0, edge_pairs};

  // Select the value of the current field
  assign bound_select = {1'b0, lane_q} + (LANE_WIDTH + 1)'(field_q[0]);

  always_comb begin
    if (field_q == SEG_START) begin
      field_value = SEG_DATA_WIDTH'(lane_edge[lane_q]);
    end else if (field_q[1]) begin
      field_value = bound_b[bound_select];
    end else begin
      field_value = bound_a[bound_select];
    end
  end

  // Walk the lanes, four bounds and then the start of each
  assign last_field = field_q == SEG_START;
  assign last_write = last_field && (lane_q == LANE_WIDTH'(LANES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      lane_q <= '0;
      field_q <= SEG_A_BEGIN;
      finished_q <= 1'b0;
    end else begin
      finished_q <= active_q && last_write;
      if (start) begin
        active_q <= 1'b1;
        lane_q <= '0;
        field_q <= SEG_A_BEGIN;
      end else if (active_q && last_write) begin
        active_q <= 1'b0;
      end else if (active_q && last_field) begin
        lane_q <= lane_q + 1'b1;
        field_q <= SEG_A_BEGIN;
      end else if (active_q) begin
        field_q <= field_q + 1'b1;
      end
    end
  end

  // Register the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid_q <= '0;
    end else begin
      seg_valid_q <= active_q ? (LANES'(1) << lane_q) : '0;
    end
  end

  always_ff @(posedge clk) begin
    seg_field_q <= field_q;
    seg_data_q <= field_value;
  end

  assign seg_valid = seg_valid_q;
  assign seg_field = seg_field_q;
  assign seg_data = seg_data_q;
  assign finished = finished_q;

endmodule
