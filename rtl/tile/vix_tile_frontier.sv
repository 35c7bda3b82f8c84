// Frontier step and match

module vix_tile_frontier
  import vix_pkg::*;
#(
  parameter int COUNT_WIDTH = $clog2(MERGE_WIDTH + 1),
  parameter int SLOT_WIDTH = $clog2(MERGE_WIDTH)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    stall,
  input  logic                                    edge_request,
  input  logic [MERGE_WIDTH-1:0][INDEX_WIDTH-1:0] window_a,
  input  logic [MERGE_WIDTH-1:0]                  present_a,
  input  logic [1:0]                              pad_class_a,
  input  logic [INDEX_WIDTH-1:0]                  pad_value_a,
  input  logic [MERGE_WIDTH-1:0][INDEX_WIDTH-1:0] window_b,
  input  logic [MERGE_WIDTH-1:0]                  present_b,
  input  logic [1:0]                              pad_class_b,
  input  logic [INDEX_WIDTH-1:0]                  pad_value_b,
  output logic [MERGE_WIDTH:0]                    retire_select_a,
  output logic [MERGE_WIDTH:0]                    retire_select_b,
  output logic                                    edge_taken,
  output logic [COUNT_WIDTH-1:0]                  step_count_a,
  output logic [COUNT_WIDTH-1:0]                  step_count_b,
  output logic [MERGE_WIDTH-1:0]                  step_hit,
  output logic [MERGE_WIDTH-1:0][SLOT_WIDTH-1:0]  step_partner,
  output logic                                    step_edge
);

  localparam int KEY_WIDTH = INDEX_WIDTH + 2;

  // Extend each slot with its class
  logic [MERGE_WIDTH-1:0][KEY_WIDTH-1:0] key_a;
  logic [MERGE_WIDTH-1:0][KEY_WIDTH-1:0] key_b;

  for (genvar p = 0; p < MERGE_WIDTH; p++) begin : g_key
    assign key_a[p] = present_a[p] ? {2'b01, window_a[p]} : {pad_class_a, pad_value_a};
    assign key_b[p] = present_b[p] ? {2'b01, window_b[p]} : {pad_class_b, pad_value_b};
  end

  // Compare along the cross diagonal
  // Ties put A first, so A slot k is among the next MERGE_WIDTH positions
  // exactly when it is at most B slot MERGE_WIDTH-1-k. In sorted windows the
  // comparisons form a thermometer. Each slot also takes the comparisons of
  // the slots before it, so in any window the step retires a prefix of each
  // list, never more than the entries present, and at least one position
  // whenever both lists have one present.
  logic [MERGE_WIDTH-1:0] a_below;
  logic [MERGE_WIDTH-1:0] a_first;
  logic [MERGE_WIDTH-1:0] retire_a;
  logic [MERGE_WIDTH-1:0] retire_b;

  for (genvar k = 0; k < MERGE_WIDTH; k++) begin : g_diagonal
    assign a_below[k] = key_a[k] <= key_b[MERGE_WIDTH-1-k];
    assign a_first[k] = &a_below[k:0];
  end

  for (genvar k = 0; k < MERGE_WIDTH; k++) begin : g_retire
    assign retire_a[k] = !stall && present_a[k] && a_first[k];
    assign retire_b[k] = !stall && present_b[k] && !a_first[MERGE_WIDTH-1-k];
  end

  // Count the retired slots of each list
  logic [COUNT_WIDTH-1:0] retire_count_a;
  logic [COUNT_WIDTH-1:0] retire_count_b;

  vix_tile_thermometer u_count_a (
    .level  (retire_a),
    .select (retire_select_a),
    .count  (retire_count_a)
  );

  vix_tile_thermometer u_count_b (
    .level  (retire_b),
    .select (retire_select_b),
    .count  (retire_count_b)
  );

  // Find the B partner of each A slot
  // A retired A element's partner is either retired in the same step or is
  // the first B slot that remains, so slots with k + m < MERGE_WIDTH cover
  // every pair and the record leaves with the A element.
  logic [MERGE_WIDTH-1:0]                 hit;
  logic [MERGE_WIDTH-1:0][SLOT_WIDTH-1:0] partner;

  for (genvar k = 0; k < MERGE_WIDTH; k++) begin : g_match_row
    logic [MERGE_WIDTH-1-k:0] equal;

    for (genvar m = 0; m < MERGE_WIDTH - k; m++) begin : g_match_column
      assign equal[m] = present_b[m] && window_a[k] == window_b[m];
    end

    always_comb begin
      partner[k] = '0;
      for (int m = 0; m < MERGE_WIDTH - k; m++) begin
        partner[k] = partner[k] | (equal[m] ? SLOT_WIDTH'(m) : '0);
      end
    end

    assign hit[k] = retire_a[k] && |equal;
  end

  // Take the edge record once both lists are drained
  assign edge_taken = edge_request && !stall;

  // Register the step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count_a <= '0;
      step_count_b <= '0;
      step_hit <= '0;
      step_edge <= 1'b0;
    end else begin
      step_count_a <= retire_count_a;
      step_count_b <= retire_count_b;
      step_hit <= hit;
      step_edge <= edge_taken;
    end
  end

  // Keep only the partner bits that each row can use
  for (genvar k = 0; k < MERGE_WIDTH; k++) begin : g_partner
    if (MERGE_WIDTH - k > 1) begin : g_register
      localparam int ROW_BITS = $clog2(MERGE_WIDTH - k);

      logic [ROW_BITS-1:0] partner_q;

      always_ff @(posedge clk) begin
        partner_q <= partner[k][ROW_BITS-1:0];
      end

      assign step_partner[k] = SLOT_WIDTH'(partner_q);
    end else begin : g_first_only
      assign step_partner[k] = '0;
    end
  end

endmodule
