// Probe arbiter service rule properties

module vix_probe_arbiter_props #(
  parameter int SEARCHERS = 7,
  parameter int OWNER_WIDTH = 3
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic [SEARCHERS-1:0]   request,
  input logic [SEARCHERS-1:0]   grant,
  input logic                   second,
  input logic [OWNER_WIDTH-1:0] owner,
  input logic [OWNER_WIDTH-1:0] last
);

  // Take the bound one lower for the tightness run
`ifdef ARBITER_BOUND
  localparam int BOUND = `ARBITER_BOUND;
`else
  localparam int BOUND = SEARCHERS - 1;
`endif
  localparam int COUNT_WIDTH = 5;
  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;
  localparam int SUM_WIDTH = COUNT_WIDTH + 1;

  logic                                    reset_seen = 1'b0;
  logic                                    first_cycle = 1'b1;
  logic [SEARCHERS-1:0]                    waiting;
  logic [SEARCHERS-1:0]                    others_granted;
  logic [SEARCHERS-1:0][COUNT_WIDTH-1:0]   count_q = '0;
  logic [SEARCHERS-1:0][COUNT_WIDTH-1:0]   count_now;

  // Searchers strictly after a and before w, in index order with wrap-around
  // From a searcher to itself, that is every other searcher.
  function automatic logic [SUM_WIDTH-1:0] between(input logic [OWNER_WIDTH-1:0] a, input logic [OWNER_WIDTH-1:0] w);
    if (a < w) begin
      return SUM_WIDTH'(w) - SUM_WIDTH'(a) - 1'b1;
    end
    return SUM_WIDTH'(SEARCHERS - 1) - (SUM_WIDTH'(a) - SUM_WIDTH'(w));
  endfunction

  // Pairs that may still go to others before w is served
  // A pair in progress goes to its owner, and the pointer then moves to it.
  function automatic logic [SUM_WIDTH-1:0] ahead(input logic [OWNER_WIDTH-1:0] w);
    if (second) begin
      return (owner == w) ? '0 : 1'b1 + between(owner, w);
    end
    return between(last, w);
  endfunction

  // Count only after a first reset: the start state is left free
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Start bounded runs and covers in reset
`ifdef ARBITER_FROM_RESET
  always_comb begin
    if (first_cycle) begin
      start_in_reset: assume (!rst_n);
    end
  end
`endif

  for (genvar w = 0; w < SEARCHERS; w++) begin : g_searcher
    // A wait holds in every cycle with the request high after reset; it
    // starts again after the searcher's own grant, so the count restarts.
    assign waiting[w] = reset_seen && rst_n && request[w];
    assign others_granted[w] = |(grant & ~(SEARCHERS'(1) << w));
    assign count_now[w] = (others_granted[w] && count_q[w] != COUNT_MAX) ? count_q[w] + 1'b1 : count_q[w];

    always_ff @(posedge clk) begin
      if (waiting[w] && !grant[w]) begin
        count_q[w] <= count_now[w];
      end else begin
        count_q[w] <= '0;
      end
    end

    always_comb begin
      if (waiting[w]) begin
        bound: assert (count_now[w] <= COUNT_WIDTH'(BOUND));
      end
      // Leave the invariant out of bounded runs and covers
`ifndef ARBITER_RULE_ONLY
      // The count so far and the pairs still ahead never pass the bound
      if (reset_seen) begin
        ahead_in_bound: assert (SUM_WIDTH'(count_q[w]) + ahead(OWNER_WIDTH'(w)) <= SUM_WIDTH'(SEARCHERS - 1));
      end
`endif
`ifdef ARBITER_RULE_ONLY
      // The searcher has waited behind BOUND pairs to others
      reach: cover (waiting[w] && !grant[w] && count_now[w] == COUNT_WIDTH'(BOUND));
`endif
    end
  end

`ifndef ARBITER_RULE_ONLY
  // The pointer and the owner name searchers
  always_comb begin
    if (reset_seen) begin
      last_in_range: assert (last <= OWNER_WIDTH'(SEARCHERS - 1));
      owner_in_range: assert (owner <= OWNER_WIDTH'(SEARCHERS - 1));
    end
  end
`endif

endmodule

bind vix_probe_arbiter vix_probe_arbiter_props #(
  .SEARCHERS   (SEARCHERS),
  .OWNER_WIDTH (OWNER_WIDTH)
) u_props (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (request),
  .grant   (grant),
  .second  (second_q),
  .owner   (owner_q),
  .last    (last_q)
);
