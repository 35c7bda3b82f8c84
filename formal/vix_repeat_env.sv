// Searcher repeat flag proof

module vix_repeat_env
  import vix_pkg::*;
(
  input logic                   rst_n,
  input logic                   register_reset_n,
  input logic                   start_request,
  input logic [INDEX_WIDTH-1:0] register_length_a,
  input logic [INDEX_WIDTH-1:0] register_length_b,
  input logic                   other_edges_done,
  input logic                   configure_done,
  input logic                   run_done,
  input logic                   repeat_5,
  input logic [6:5]             probe_grant,
  input logic [6:5]             response_valid,
  input logic [INDEX_WIDTH-1:0] response_data
);

  localparam logic [2:0] SEARCH_IDLE = 3'd0;
  localparam logic [2:0] DIAGONAL = 3'd1;
  localparam logic [2:0] RANGE = 3'd2;
  localparam logic [2:0] INDEX = 3'd3;
  localparam logic [2:0] JOB_SEARCH = 3'd2;
  localparam logic [2:0] JOB_RUN = 3'd4;

  // Step clk with the solver
  logic clk;

  vix_formal_clock u_clock (
    .clk (clk)
  );

  logic [INDEX_WIDTH-1:0]      length_a;
  logic [INDEX_WIDTH-1:0]      length_b;
  logic [INDEX_WIDTH-1:0]      list_sum;
  logic                        search_start;
  logic [6:5]                  edge_done;
  logic [6:5][INDEX_WIDTH-1:0] diagonal;

  /* verilator lint_off PINCONNECTEMPTY */
  vix_job_control u_job_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .register_reset_n  (register_reset_n),
    .start_request     (start_request),
    .start_acknowledge (),
    .register_length_a (register_length_a),
    .register_length_b (register_length_b),
    .status            (),
    .length_a          (length_a),
    .length_b          (length_b),
    .list_sum          (list_sum),
    .cycles            (),
    .search_start      (search_start),
    .search_done       (other_edges_done && (&edge_done)),
    .configure_start   (),
    .configure_done    (configure_done),
    .run_start         (),
    .run_done          (run_done)
  );

  // Searchers 5 and 6, wired as in the unit
  for (genvar e = 5; e <= 6; e++) begin : g_search
    vix_corank_search #(
      .EDGE (e)
    ) u_search (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .start           (search_start),
      .list_sum        (list_sum),
      .length_a        (length_a),
      .length_b        (length_b),
      .diagonal        (diagonal[e]),
      .diagonal_repeat (e == 6 ? diagonal[6] == diagonal[5] : repeat_5),
      .probe_request   (),
      .probe_a_index   (),
      .probe_b_index   (),
      .probe_grant     (probe_grant[e]),
      .response_valid  (response_valid[e]),
      .response_data   (response_data),
      .corank_a        (),
      .corank_b        (),
      .edge_pair       (),
      .done            (edge_done[e])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // Mutant 107: a flag loaded at every edge
  logic       reset_seen = 1'b0;
  logic       loaded_q;
  logic       repeat_6;
  logic [2:0] job_state;
  logic [2:0] state_5;
  logic [2:0] state_6;

  assign repeat_6 = diagonal[6] == diagonal[5];
  assign job_state = u_job_control.state_q;
  assign state_5 = g_search[5].u_search.state_q;
  assign state_6 = g_search[6].u_search.state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    loaded_q <= repeat_6;
  end

  // Compare the two flags where the searcher reads them, after the first reset
  always_comb begin
    if (reset_seen) begin
      repeat_in_index: assert (state_6 != INDEX || loaded_q == g_search[6].u_search.repeat_q);

      // Carry the induction
      invariant_job_state: assert (job_state <= JOB_RUN);
      invariant_idle_outside_search: assert (job_state == JOB_SEARCH || (state_5 == SEARCH_IDLE && state_6 == SEARCH_IDLE));
      invariant_done_idle_5: assert (!g_search[5].u_search.done_q || state_5 == SEARCH_IDLE);
      invariant_done_idle_6: assert (!g_search[6].u_search.done_q || state_6 == SEARCH_IDLE);
      invariant_diagonal_together: assert ((state_5 == DIAGONAL) == (state_6 == DIAGONAL));
      invariant_range_together: assert ((state_5 == RANGE) == (state_6 == RANGE));
      invariant_repeat_held: assert (state_6 < INDEX || g_search[6].u_search.repeat_q == repeat_6);
    end
  end

  // Show that the two flags differ outside INDEX
  always_comb begin
    if (reset_seen) begin
      flags_differ: cover (state_6 != INDEX && loaded_q != g_search[6].u_search.repeat_q);
    end
  end

endmodule
