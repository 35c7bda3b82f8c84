// Store buffer and port

module vix_tile_store
  import vix_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic                        beat_valid,
  input  logic [STORE_WIDTH-1:0]      beat_data,
  input  logic [STORE_MASK_WIDTH-1:0] beat_mask,
  output logic                        almost_full,
  output logic                        empty,
  output logic                        store_valid,
  input  logic                        store_ready,
  output logic [STORE_WIDTH-1:0]      store_data,
  output logic [STORE_MASK_WIDTH-1:0] store_mask,
  output logic [INDEX_WIDTH-1:0]      lane_count
);

  localparam int BEAT_WIDTH = STORE_WIDTH + STORE_MASK_WIDTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FILL_WIDTH = $clog2(DEPTH + 1);
  localparam int RECORD_COUNT_WIDTH = $clog2(STORE_RECORDS + 1);

  logic                    port_valid_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [FILL_WIDTH-1:0]   fill_q;
  logic                    almost_full_q;

  logic                    port_free;
  logic                    buffered;
  logic                    push;
  logic                    pop;
  logic [FILL_WIDTH-1:0]   fill_next;

  // Decide where the new beat goes
  // The buffer is passed straight through when empty and the port is free.
  assign store_valid = port_valid_q & rst_n;
  assign port_free = !port_valid_q || store_ready;
  assign buffered = fill_q != '0;
  assign pop = port_free && buffered;
  assign push = beat_valid && (buffered || !port_free);
  assign fill_next = fill_q + FILL_WIDTH'(push) - FILL_WIDTH'(pop);

  // Stall the step from a registered flag
  // The flag rises once a beat is held, which leaves room for exactly one
  // beat in flight, the one that compaction forms from the step register in
  // the cycle the flag rises. A register stage between compaction and this
  // buffer would put two beats in flight and needs a deeper buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
      almost_full_q <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid_q <= buffered || beat_valid;
      end
      if (push) begin
        write_pointer_q <= write_pointer_q + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + POINTER_BITS'(1);
      end
      fill_q <= fill_next;
      almost_full_q <= fill_next > FILL_WIDTH'(DEPTH - 2);
    end
  end

  assign almost_full = almost_full_q;
  assign empty = !buffered && !port_valid_q;

  // Check that no beat lands on a full buffer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && fill_q == FILL_WIDTH'(DEPTH)));
    end
  end

  // Hold buffered beats
  logic [BEAT_WIDTH-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    vix_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && write_pointer_q == POINTER_BITS'(e)) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    logic [BEAT_WIDTH-1:0] beat_q;

    always_ff @(posedge entry_clk) begin
      beat_q <= {beat_mask, beat_data};
    end

    assign entry[e] = beat_q;
  end

  // Load the port register
  logic                        port_clk;
  logic [STORE_WIDTH-1:0]      port_data_q;
  logic [STORE_MASK_WIDTH-1:0] port_mask_q;

  vix_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_free || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (buffered) begin
      {port_mask_q, port_data_q} <= entry[read_pointer_q];
    end else begin
      {port_mask_q, port_data_q} <= {beat_mask, beat_data};
    end
  end

  assign store_data = port_data_q;
  assign store_mask = port_mask_q;

  // Count records that leave the port
  // The count of each transfer is registered before the sum, so the sum
  // starts from a register. The lane count settles one edge after the last
  // transfer, in the same cycle as the done flag.
  logic [RECORD_COUNT_WIDTH-1:0] port_records;
  logic [RECORD_COUNT_WIDTH-1:0] sent_q;
  logic [INDEX_WIDTH-1:0]        lane_count_q;

  always_comb begin
    port_records = '0;
    for (int r = 0; r < STORE_RECORDS; r++) begin
      port_records = port_records + RECORD_COUNT_WIDTH'(port_mask_q[r*HALFWORDS_PER_RECORD]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sent_q <= '0;
      lane_count_q <= '0;
    end else begin
      sent_q <= (store_valid && store_ready) ? port_records : '0;
      lane_count_q <= lane_count_q + INDEX_WIDTH'(sent_q);
    end
  end

  assign lane_count = lane_count_q;

endmodule
