// List staging buffer

module vix_tile_staging
  import vix_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int CREDIT_LIMIT = 16
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    start,
  input  logic [INDEX_WIDTH-1:0]                  length,
  input  logic                                    load_valid,
  output logic                                    load_ready,
  input  logic [LOAD_WIDTH-1:0]                   load_data,
  input  logic [MERGE_WIDTH:0]                    retire_select,
  output logic [MERGE_WIDTH-1:0][INDEX_WIDTH-1:0] window,
  output logic [MERGE_WIDTH-1:0]                  present,
  output logic [1:0]                              pad_class,
  output logic [INDEX_WIDTH-1:0]                  pad_value,
  output logic                                    drained
);

  localparam int GROUPS = DEPTH / LOAD_ELEMENTS;
  localparam int ENTRY_BITS = $clog2(DEPTH);
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LANE_BITS = $clog2(LOAD_ELEMENTS);
  localparam int POINTER_WIDTH = ENTRY_BITS + 1;

  logic [INDEX_WIDTH-1:0]   remaining_q;
  logic                     complete_q;
  logic                     ready_q;
  logic [GROUP_BITS:0]      write_group_q;
  logic [POINTER_WIDTH-1:0] written_q;
  logic [POINTER_WIDTH-1:0] read_q;

  logic                     accept;
  logic                     last_beat;
  logic [LANE_BITS:0]       beat_count;
  logic                     complete_next;
  logic [GROUP_BITS:0]      write_group_ahead;
  logic [GROUP_BITS:0]      write_group_next;
  logic                     ready_stay;
  logic                     ready_advance;
  logic                     ready_next;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [POINTER_WIDTH-1:0] count;

  // Accept a beat
  assign load_ready = ready_q & rst_n;
  assign accept = load_valid & load_ready;
  assign last_beat = remaining_q <= INDEX_WIDTH'(LOAD_ELEMENTS);
  assign beat_count = last_beat ? remaining_q[LANE_BITS:0] : (LANE_BITS+1)'(LOAD_ELEMENTS);
  assign complete_next = complete_q | (accept & last_beat);
  assign write_group_ahead = write_group_q + (GROUP_BITS+1)'(1);
  assign write_group_next = accept ? write_group_ahead : write_group_q;

  // Advance the read pointer by the step's share
  // Each candidate is formed from the register alone, so the step's one-hot
  // count only drives the final select of the loop.
  always_comb begin
    read_next = '0;
    for (int v = 0; v <= MERGE_WIDTH; v++) begin
      read_next = read_next | (retire_select[v] ? read_q + POINTER_WIDTH'(v) : '0);
    end
  end

  // Count space against the read pointer before this cycle's step
  // Ready is a register, so the next beat can land one edge later; the step
  // of that cycle is not counted, which keeps the credit path off the loop.
  // Both outcomes of the beat are counted from registers alone, and
  // load_valid selects between them last because it arrives late.
  assign ready_stay = !complete_q
    && ({write_group_q, {LANE_BITS{1'b0}}} - read_q <= POINTER_WIDTH'(CREDIT_LIMIT - LOAD_ELEMENTS));
  assign ready_advance = !(complete_q || last_beat)
    && ({write_group_ahead, {LANE_BITS{1'b0}}} - read_q <= POINTER_WIDTH'(CREDIT_LIMIT - LOAD_ELEMENTS));
  assign ready_next = (load_valid && ready_q) ? ready_advance : ready_stay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= '0;
      complete_q <= 1'b1;
      ready_q <= 1'b0;
      write_group_q <= '0;
      written_q <= '0;
      read_q <= '0;
    end else if (start) begin
      remaining_q <= length;
      complete_q <= length == '0;
      ready_q <= 1'b0;
      write_group_q <= '0;
      written_q <= '0;
      read_q <= '0;
    end else begin
      if (accept) begin
        remaining_q <= remaining_q - INDEX_WIDTH'(beat_count);
        written_q <= {write_group_q, {LANE_BITS{1'b0}}} + POINTER_WIDTH'(beat_count);
      end
      complete_q <= complete_next;
      ready_q <= ready_next;
      write_group_q <= write_group_next;
      read_q <= read_next;
    end
  end

  // Write the beat into its aligned entry group
  logic [INDEX_WIDTH-1:0] entry [DEPTH];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    vix_clock_gate u_group_gate (
      .clk         (clk),
      .enable      ((accept && write_group_q[GROUP_BITS-1:0] == GROUP_BITS'(g)) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (group_clk)
    );

    for (genvar e = 0; e < LOAD_ELEMENTS; e++) begin : g_entry
      logic [INDEX_WIDTH-1:0] value_q;

      always_ff @(posedge group_clk) begin
        value_q <= load_data[e*INDEX_WIDTH +: INDEX_WIDTH];
      end

      assign entry[g*LOAD_ELEMENTS+e] = value_q;
    end
  end

  // Rotate the buffer to the read pointer
  always_comb begin
    logic [INDEX_WIDTH-1:0] level [DEPTH];
    logic [INDEX_WIDTH-1:0] rotated [DEPTH];
    level = entry;
    for (int s = 0; s < ENTRY_BITS; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        rotated[e] = read_q[s] ? level[(e + (1 << s)) % DEPTH] : level[e];
      end
      level = rotated;
    end
    for (int p = 0; p < MERGE_WIDTH; p++) begin
      window[p] = level[p];
    end
  end

  // Mark the present slots
  assign count = written_q - read_q;

  for (genvar p = 0; p < MERGE_WIDTH; p++) begin : g_present
    assign present[p] = count > POINTER_WIDTH'(p);
  end

  // Pad the window past the present entries
  // Slots past the segment end sort as +inf. Slots still to come repeat the
  // newest element, so a step retires only positions that the entries present
  // already settle; with nothing present they sort as -inf.
  logic [GROUP_BITS-1:0] newest_group;

  assign newest_group = write_group_q[GROUP_BITS-1:0] - GROUP_BITS'(1);
  assign pad_value = entry[{newest_group, LANE_BITS'(LOAD_ELEMENTS - 1)}];
  assign pad_class = complete_q ? 2'b10 : (count == '0 ? 2'b00 : 2'b01);
  assign drained = complete_q && count == '0;

endmodule
