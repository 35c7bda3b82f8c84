// Record compaction

module vix_tile_compact
  import vix_pkg::*;
#(
  parameter int COUNT_WIDTH = $clog2(MERGE_WIDTH + 1),
  parameter int SLOT_WIDTH = $clog2(MERGE_WIDTH)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   start,
  input  logic [INDEX_WIDTH-1:0]                 begin_a,
  input  logic [INDEX_WIDTH-1:0]                 begin_b,
  input  logic [COUNT_WIDTH-1:0]                 step_count_a,
  input  logic [COUNT_WIDTH-1:0]                 step_count_b,
  input  logic [MERGE_WIDTH-1:0]                 step_hit,
  input  logic [MERGE_WIDTH-1:0][SLOT_WIDTH-1:0] step_partner,
  input  logic                                   step_edge,
  output logic                                   beat_valid,
  output logic [STORE_WIDTH-1:0]                 beat_data,
  output logic [STORE_MASK_WIDTH-1:0]            beat_mask
);

  localparam int RANK_WIDTH = $clog2(MERGE_WIDTH + 1);

  // Track the list positions of the step in this stage
  logic [INDEX_WIDTH-1:0] position_a_q;
  logic [INDEX_WIDTH-1:0] position_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_a_q <= '0;
      position_b_q <= '0;
    end else if (start) begin
      position_a_q <= begin_a;
      position_b_q <= begin_b;
    end else begin
      position_a_q <= position_a_q + INDEX_WIDTH'(step_count_a);
      position_b_q <= position_b_q + INDEX_WIDTH'(step_count_b);
    end
  end

  // Rank each hit among the hits below it
  logic [MERGE_WIDTH-1:0][RANK_WIDTH-1:0] rank;

  always_comb begin
    logic [RANK_WIDTH-1:0] below;
    below = '0;
    for (int k = 0; k < MERGE_WIDTH; k++) begin
      rank[k] = below;
      below = below + RANK_WIDTH'(step_hit[k]);
    end
  end

  // Pick the slot of each record
  // Strictly increasing lists give at most STORE_RECORDS hits a step for a
  // MERGE_WIDTH of up to eight, so one beat holds every record of a step.
  logic [STORE_RECORDS-1:0]                 record_used;
  logic [STORE_RECORDS-1:0][SLOT_WIDTH-1:0] record_slot;
  logic [STORE_RECORDS-1:0][SLOT_WIDTH-1:0] record_partner;

  always_comb begin
    for (int r = 0; r < STORE_RECORDS; r++) begin
      record_used[r] = 1'b0;
      record_slot[r] = '0;
      record_partner[r] = '0;
      for (int k = 0; k < MERGE_WIDTH; k++) begin
        if (step_hit[k] && rank[k] == RANK_WIDTH'(r)) begin
          record_used[r] = 1'b1;
          record_slot[r] = SLOT_WIDTH'(k);
          record_partner[r] = step_partner[k];
        end
      end
    end
  end

  // Build the records
  // The edge record follows every record of the lane, when both position
  // counters already stand at the segment ends.
  logic [INDEX_WIDTH-1:0] edge_position_a;

  assign edge_position_a = position_a_q - INDEX_WIDTH'(1);

  for (genvar r = 0; r < STORE_RECORDS; r++) begin : g_record
    logic [INDEX_WIDTH-1:0] record_a;
    logic [INDEX_WIDTH-1:0] record_b;

    if (r == 0) begin : g_first
      assign record_a = step_edge ? edge_position_a : position_a_q + INDEX_WIDTH'(record_slot[r]);
      assign record_b = step_edge ? position_b_q : position_b_q + INDEX_WIDTH'(record_partner[r]);
      assign beat_mask[r*HALFWORDS_PER_RECORD +: HALFWORDS_PER_RECORD] = {HALFWORDS_PER_RECORD{record_used[r] || step_edge}};
    end else begin : g_other
      assign record_a = position_a_q + INDEX_WIDTH'(record_slot[r]);
      assign record_b = position_b_q + INDEX_WIDTH'(record_partner[r]);
      assign beat_mask[r*HALFWORDS_PER_RECORD +: HALFWORDS_PER_RECORD] = {HALFWORDS_PER_RECORD{record_used[r]}};
    end

    assign beat_data[r*RECORD_WIDTH +: RECORD_WIDTH] = {record_b, record_a};
  end

  assign beat_valid = beat_mask[0];

endmodule
