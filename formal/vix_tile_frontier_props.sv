// Frontier step properties

module vix_tile_frontier_props
  import vix_pkg::*;
#(
  parameter int KEY_WIDTH = INDEX_WIDTH + 2
) (
  input logic                                  stall,
  input logic [MERGE_WIDTH-1:0]                present_a,
  input logic [MERGE_WIDTH-1:0]                present_b,
  input logic [1:0]                            pad_class_a,
  input logic [1:0]                            pad_class_b,
  input logic [MERGE_WIDTH-1:0][KEY_WIDTH-1:0] key_a,
  input logic [MERGE_WIDTH-1:0][KEY_WIDTH-1:0] key_b,
  input logic [MERGE_WIDTH-1:0]                a_below,
  input logic [MERGE_WIDTH-1:0]                a_first,
  input logic [MERGE_WIDTH:0]                  retire_select_a,
  input logic [MERGE_WIDTH:0]                  retire_select_b
);

  localparam int COUNT_WIDTH = $clog2(MERGE_WIDTH + 1) + 1;

  function automatic logic [COUNT_WIDTH-1:0] selected(input logic [MERGE_WIDTH:0] select);
    selected = '0;
    for (int v = 0; v <= MERGE_WIDTH; v++) begin
      selected = selected | (select[v] ? COUNT_WIDTH'(v) : '0);
    end
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] present_count(input logic [MERGE_WIDTH-1:0] present);
    present_count = '0;
    for (int p = 0; p < MERGE_WIDTH; p++) begin
      present_count = present_count + COUNT_WIDTH'(present[p]);
    end
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] ones(input logic [MERGE_WIDTH:0] select);
    ones = '0;
    for (int v = 0; v <= MERGE_WIDTH; v++) begin
      ones = ones + COUNT_WIDTH'(select[v]);
    end
  endfunction

  logic a_drained;
  logic b_drained;
  logic sorted;
  logic both_idle;

  // Hold the window to what the staging buffer presents
  // Present slots are a prefix. The pad class is 01 only with an entry
  // present, 00 only with none, 10 once the list is complete, never 11.
  for (genvar p = 1; p < MERGE_WIDTH; p++) begin : g_prefix
    always_comb begin
      if (present_a[p]) assume (present_a[p-1]);
      if (present_b[p]) assume (present_b[p-1]);
    end
  end

  always_comb begin
    assume (pad_class_a != 2'b11);
    assume (pad_class_b != 2'b11);
    if (pad_class_a == 2'b01) assume (present_a[0]);
    if (pad_class_b == 2'b01) assume (present_b[0]);
    if (pad_class_a == 2'b00) assume (!present_a[0]);
    if (pad_class_b == 2'b00) assume (!present_b[0]);
  end

  assign a_drained = pad_class_a == 2'b10 && !present_a[0];
  assign b_drained = pad_class_b == 2'b10 && !present_b[0];
  assign both_idle = retire_select_a[0] && retire_select_b[0];

  always_comb begin
    sorted = 1'b1;
    for (int p = 1; p < MERGE_WIDTH; p++) begin
      sorted = sorted && key_a[p-1] <= key_a[p] && key_b[p-1] <= key_b[p];
    end
  end

  // Check the step on any window
  always_comb begin
    select_a_onehot: assert (ones(retire_select_a) == 1);
    select_b_onehot: assert (ones(retire_select_b) == 1);
    select_a_present: assert (selected(retire_select_a) <= present_count(present_a));
    select_b_present: assert (selected(retire_select_b) <= present_count(present_b));
    step_width: assert (selected(retire_select_a) + selected(retire_select_b) <= COUNT_WIDTH'(MERGE_WIDTH));
    if (stall) begin
      stall_none: assert (both_idle);
    end
    if (!stall && ((present_a[0] && (present_b[0] || b_drained)) || (present_b[0] && a_drained))) begin
      progress: assert (!both_idle);
    end
    if (sorted) begin
      sorted_unchanged: assert (a_first == a_below);
    end
  end

  // Reach unsorted windows that retire on both lists
  always_comb begin
    cover_unsorted_both: cover (!stall && a_below != a_first && !retire_select_a[0] && !retire_select_b[0]);
    cover_unsorted_b_only: cover (!stall && a_below != a_first && retire_select_a[0] && !retire_select_b[0]);
    cover_sorted_full: cover (!stall && sorted && present_a[MERGE_WIDTH-1] && present_b[MERGE_WIDTH-1]
                              && selected(retire_select_a) + selected(retire_select_b) == COUNT_WIDTH'(MERGE_WIDTH));
  end

endmodule

bind vix_tile_frontier vix_tile_frontier_props u_props (
  .stall           (stall),
  .present_a       (present_a),
  .present_b       (present_b),
  .pad_class_a     (pad_class_a),
  .pad_class_b     (pad_class_b),
  .key_a           (key_a),
  .key_b           (key_b),
  .a_below         (a_below),
  .a_first         (a_first),
  .retire_select_a (retire_select_a),
  .retire_select_b (retire_select_b)
);
