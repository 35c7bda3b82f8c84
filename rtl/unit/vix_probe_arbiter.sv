// Probe port arbiter

module vix_probe_arbiter
  import vix_pkg::*;
#(
  parameter int SEARCHERS = 7
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Searchers
  input  logic [SEARCHERS-1:0]                   request,
  input  logic [SEARCHERS-1:0][INDEX_WIDTH-1:0]  a_index,
  input  logic [SEARCHERS-1:0][INDEX_WIDTH-1:0]  b_index,
  output logic [SEARCHERS-1:0]                   grant,
  output logic [SEARCHERS-1:0]                   response_valid,
  output logic [INDEX_WIDTH-1:0]                 response_data,

  // Probe port
  output logic                                   probe_req_valid,
  input  logic                                   probe_req_ready,
  output logic                                   probe_req_list,
  output logic [INDEX_WIDTH-1:0]                 probe_req_index,
  input  logic                                   probe_rsp_valid,
  input  logic [INDEX_WIDTH-1:0]                 probe_rsp_data
);

  localparam int OWNER_WIDTH = $clog2(SEARCHERS);
  localparam int OUTSTANDING = 8;
  localparam int ORDER_WIDTH = $clog2(OUTSTANDING);
  localparam int COUNT_WIDTH = ORDER_WIDTH + 1;

  logic                   second_q;
  logic [OWNER_WIDTH-1:0] owner_q;
  logic [OWNER_WIDTH-1:0] last_q;
  logic [COUNT_WIDTH-1:0] in_flight_q;

  logic [1:0]             skid_list_q;
  logic [INDEX_WIDTH-1:0] skid_index_q [2];
  logic                   skid_write_q;
  logic                   skid_read_q;
  logic [1:0]             skid_count_q;

  logic                   out_valid_q;
  logic                   out_list_q;
  logic [INDEX_WIDTH-1:0] out_index_q;

  logic [OWNER_WIDTH-1:0] order_q [OUTSTANDING];
  logic [ORDER_WIDTH-1:0] order_write_q;
  logic [ORDER_WIDTH-1:0] order_read_q;

  logic                   response_valid_q;
  logic [INDEX_WIDTH-1:0] response_data_q;

  logic [SEARCHERS-1:0]   above_last;
  logic [OWNER_WIDTH-1:0] pick;
  logic                   skid_space;
  logic                   first_issue;
  logic                   second_issue;
  logic                   push;
  logic                   push_list;
  logic [INDEX_WIDTH-1:0] push_index;
  logic [OWNER_WIDTH-1:0] push_owner;
  logic                   out_free;
  logic                   pop;
  logic                   response_pop;
  logic [OWNER_WIDTH-1:0] response_owner;

  // Pick the next requester after the last one served
  always_comb begin
    for (int i = 0; i < SEARCHERS; i++) begin
      above_last[i] = request[i] && (OWNER_WIDTH'(i) > last_q);
    end
    pick = '0;
    for (int i = SEARCHERS - 1; i >= 0; i--) begin
      if (request[i]) begin
        pick = OWNER_WIDTH'(i);
      end
    end
    for (int i = SEARCHERS - 1; i >= 0; i--) begin
      if (above_last[i]) begin
        pick = OWNER_WIDTH'(i);
      end
    end
  end

  // Issue the list A read, then the list B read of the same searcher
  // A pair starts only with room for both reads among the eight that
  // memory may hold, so the second read never waits on a response.
  assign skid_space = !skid_count_q[1];
  assign first_issue = !second_q && (|request) && skid_space && (in_flight_q <= COUNT_WIDTH'(OUTSTANDING - 2));
  assign second_issue = second_q && skid_space;
  assign push = first_issue || second_issue;
  assign push_list = second_q;
  assign push_owner = second_q ? owner_q : pick;

  always_comb begin
    push_index = '0;
    grant = '0;
    for (int i = 0; i < SEARCHERS; i++) begin
      if (push_owner == OWNER_WIDTH'(i)) begin
        push_index = second_q ? b_index[i] : a_index[i];
        grant[i] = second_issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      owner_q <= '0;
      last_q <= '0;
    end else if (first_issue) begin
      second_q <= 1'b1;
      owner_q <= pick;
    end else if (second_issue) begin
      second_q <= 1'b0;
      last_q <= owner_q;
    end
  end

  // Queue reads ahead of the port register
  assign out_free = !out_valid_q || probe_req_ready;
  assign pop = (skid_count_q != 2'd0) && out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      skid_count_q <= '0;
    end else begin
      if (push) begin
        skid_write_q <= !skid_write_q;
      end
      if (pop) begin
        skid_read_q <= !skid_read_q;
      end
      skid_count_q <= skid_count_q + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_list_q[skid_write_q] <= push_list;
      skid_index_q[skid_write_q] <= push_index;
    end
  end

  // Register the request at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_count_q != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_list_q <= skid_list_q[skid_read_q];
      out_index_q <= skid_index_q[skid_read_q];
    end
  end

  // Drop the request in the cycle that reset takes effect
  assign probe_req_valid = out_valid_q && rst_n;
  assign probe_req_list = out_list_q;
  assign probe_req_index = out_index_q;

  // Record the owner of every read in issue order
  always_ff @(posedge clk) begin
    if (push) begin
      order_q[order_write_q] <= push_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_q <= '0;
      order_read_q <= '0;
      in_flight_q <= '0;
    end else begin
      if (push) begin
        order_write_q <= order_write_q + 1'b1;
      end
      if (response_pop) begin
        order_read_q <= order_read_q + 1'b1;
      end
      in_flight_q <= in_flight_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(response_pop);
    end
  end

  // Register the response at the port
  // Responses in reset are dropped here, and a response with no read
  // outstanding is dropped too so the order never slips.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= probe_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data_q <= probe_rsp_data;
  end

  // Route each response to the owner of the oldest read
  assign response_pop = response_valid_q && (in_flight_q != '0);
  assign response_owner = order_q[order_read_q];

  always_comb begin
    for (int i = 0; i < SEARCHERS; i++) begin
      response_valid[i] = response_pop && (response_owner == OWNER_WIDTH'(i));
    end
  end

  assign response_data = response_data_q;

endmodule
