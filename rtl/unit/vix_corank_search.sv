// Co-rank search for one segment edge

module vix_corank_search
  import vix_pkg::*;
#(
  parameter int EDGE = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [INDEX_WIDTH-1:0] list_sum,
  input  logic [INDEX_WIDTH-1:0] length_a,
  input  logic [INDEX_WIDTH-1:0] length_b,
  output logic [INDEX_WIDTH-1:0] diagonal,
  input  logic                   diagonal_repeat,
  output logic                   probe_request,
  output logic [INDEX_WIDTH-1:0] probe_a_index,
  output logic [INDEX_WIDTH-1:0] probe_b_index,
  input  logic                   probe_grant,
  input  logic                   response_valid,
  input  logic [INDEX_WIDTH-1:0] response_data,
  output logic [INDEX_WIDTH-1:0] corank_a,
  output logic [INDEX_WIDTH-1:0] corank_b,
  output logic                   edge_pair,
  output logic                   done
);

  localparam int PRODUCT_WIDTH = INDEX_WIDTH + 3;

  typedef enum logic [2:0] {
    IDLE,
    DIAGONAL,
    RANGE,
    INDEX,
    REQUEST,
    WAIT_A,
    WAIT_B,
    UPDATE
  } state_t;

  state_t                   state_q;
  logic                     done_q;
  logic                     edge_mode_q;
  logic                     repeat_q;
  logic                     take_q;
  logic                     edge_pair_q;
  logic [INDEX_WIDTH-1:0]   diagonal_q;
  logic [INDEX_WIDTH-1:0]   a_low_q;
  logic [INDEX_WIDTH-1:0]   a_high_q;
  logic [INDEX_WIDTH-1:0]   b_low_q;
  logic [INDEX_WIDTH-1:0]   b_high_q;
  logic [INDEX_WIDTH-1:0]   a_index_q;
  logic [INDEX_WIDTH-1:0]   b_index_q;
  logic [INDEX_WIDTH-1:0]   a_value_q;

  logic                     diagonal_clk;
  logic                     lower_clk;
  logic                     upper_clk;
  logic                     index_clk;
  logic                     value_clk;
  logic                     lower_load;
  logic                     upper_load;

  logic [PRODUCT_WIDTH-1:0] sum_wide;
  logic [PRODUCT_WIDTH-1:0] product;
  logic [INDEX_WIDTH:0]     excess_a;
  logic [INDEX_WIDTH:0]     excess_b;
  logic                     below_a;
  logic                     below_b;
  logic [INDEX_WIDTH:0]     a_sum;
  logic [INDEX_WIDTH:0]     b_sum;
  logic                     converged;
  logic                     check_edge;

  // Multiply the list sum by the edge number with shifts and adds
  assign sum_wide = PRODUCT_WIDTH'(list_sum);

  if (EDGE == 7) begin : g_seven
    assign product = (sum_wide << 3) - sum_wide;
  end else begin : g_shift_add
    assign product = (((EDGE & 1) != 0) ? sum_wide : '0)
                   + (((EDGE & 2) != 0) ? (sum_wide << 1) : '0)
                   + (((EDGE & 4) != 0) ? (sum_wide << 2) : '0);
  end

  // Hold the diagonal for the whole job
  vix_clock_gate u_diagonal_gate (
    .clk         (clk),
    .enable      (state_q == DIAGONAL),
    .test_enable (scan_en),
    .clk_gated   (diagonal_clk)
  );

  always_ff @(posedge diagonal_clk) begin
    diagonal_q <= INDEX_WIDTH'(product >> 3);
  end

  // Clip the search range to both lists
  assign excess_a = {1'b0, diagonal_q} - {1'b0, length_a};
  assign excess_b = {1'b0, diagonal_q} - {1'b0, length_b};
  assign below_a = excess_a[INDEX_WIDTH];
  assign below_b = excess_b[INDEX_WIDTH];

  // Split the range at the upper middle
  // With a_low equal to a_high the same sums give the edge pair's indices,
  // a_low - 1 in list A and b_high in list B.
  assign a_sum = {1'b0, a_low_q} + {1'b0, a_high_q} - 1'b1;
  assign b_sum = {1'b0, b_low_q} + {1'b0, b_high_q};
  assign converged = a_low_q == a_high_q;
  assign check_edge = (a_low_q != '0) && (b_high_q != length_b) && !repeat_q;

  // Sequence the search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      done_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DIAGONAL;
            done_q <= 1'b0;
          end
        end
        DIAGONAL: begin
          state_q <= RANGE;
        end
        RANGE: begin
          state_q <= INDEX;
        end
        INDEX: begin
          if (!converged || check_edge) begin
            state_q <= REQUEST;
          end else begin
            state_q <= IDLE;
            done_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (probe_grant) begin
            state_q <= WAIT_A;
          end
        end
        WAIT_A: begin
          if (response_valid) begin
            state_q <= WAIT_B;
          end
        end
        WAIT_B: begin
          if (response_valid && edge_mode_q) begin
            state_q <= IDLE;
            done_q <= 1'b1;
          end else if (response_valid) begin
            state_q <= UPDATE;
          end
        end
        UPDATE: begin
          state_q <= INDEX;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Note the mode, the repeat and the comparisons
  always_ff @(posedge clk) begin
    if (state_q == RANGE) begin
      repeat_q <= diagonal_repeat;
    end
    if (state_q == INDEX) begin
      edge_mode_q <= converged;
    end
    if (state_q == WAIT_B && response_valid) begin
      take_q <= a_value_q <= response_data;
    end
    if (state_q == DIAGONAL) begin
      edge_pair_q <= 1'b0;
    end else if (state_q == WAIT_B && response_valid && edge_mode_q) begin
      edge_pair_q <= a_value_q == response_data;
    end
  end

  // Move the lower bound up after a taken element
  assign lower_load = (state_q == RANGE) || (state_q == UPDATE && take_q);

  vix_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_load),
    .test_enable (scan_en),
    .clk_gated   (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    if (state_q == RANGE) begin
      a_low_q <= below_b ? '0 : excess_b[INDEX_WIDTH-1:0];
      b_high_q <= below_b ? diagonal_q : length_b;
    end else begin
      a_low_q <= a_index_q + 1'b1;
      b_high_q <= b_index_q;
    end
  end

  // Move the upper bound down after a refused element
  assign upper_load = (state_q == RANGE) || (state_q == UPDATE && !take_q);

  vix_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_load),
    .test_enable (scan_en),
    .clk_gated   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (state_q == RANGE) begin
      a_high_q <= below_a ? diagonal_q : length_a;
      b_low_q <= below_a ? '0 : excess_a[INDEX_WIDTH-1:0];
    end else begin
      a_high_q <= a_index_q;
      b_low_q <= b_index_q + 1'b1;
    end
  end

  // Hold the probe indices while the reads are outstanding
  vix_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (state_q == INDEX),
    .test_enable (scan_en),
    .clk_gated   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    a_index_q <= INDEX_WIDTH'(a_sum >> 1);
    b_index_q <= INDEX_WIDTH'(b_sum >> 1);
  end

  // Keep the list A element until the list B element returns
  vix_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (state_q == WAIT_A && response_valid),
    .test_enable (scan_en),
    .clk_gated   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    a_value_q <= response_data;
  end

  assign diagonal = diagonal_q;
  assign probe_request = state_q == REQUEST;
  assign probe_a_index = a_index_q;
  assign probe_b_index = b_index_q;
  assign corank_a = a_low_q;
  assign corank_b = b_high_q;
  assign edge_pair = edge_pair_q;
  assign done = done_q;

endmodule
