// Store port reset proof

module vix_store_port_env
  import vix_pkg::*;
(
  input logic                        rst_n,
  input logic                        start,
  input logic                        beat_valid,
  input logic [STORE_WIDTH-1:0]      beat_data,
  input logic [STORE_MASK_WIDTH-1:0] beat_mask,
  input logic                        store_ready
);

  localparam int BEAT_WIDTH = STORE_WIDTH + STORE_MASK_WIDTH;

  // Step clk with the solver
  logic clk;

  vix_formal_clock u_clock (
    .clk (clk)
  );

  logic                        store_valid;
  logic [STORE_WIDTH-1:0]      store_data;
  logic [STORE_MASK_WIDTH-1:0] store_mask;
  logic [INDEX_WIDTH-1:0]      lane_count;

  /* verilator lint_off PINCONNECTEMPTY */
  vix_tile_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_mask   (beat_mask),
    .almost_full (),
    .empty       (),
    .store_valid (store_valid),
    .store_ready (store_ready),
    .store_data  (store_data),
    .store_mask  (store_mask),
    .lane_count  (lane_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Mutant 109: the port register's gate without its reset term
  logic                  first_step = 1'b1;
  logic                  ungated_clk;
  logic [BEAT_WIDTH-1:0] ungated_q;
  logic [BEAT_WIDTH-1:0] port_next;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  vix_clock_gate u_ungated_gate (
    .clk         (clk),
    .enable      (u_store.port_free),
    .test_enable (1'b0),
    .clk_gated   (ungated_clk)
  );

  assign port_next = u_store.buffered ? u_store.entry[u_store.read_pointer_q] : {beat_mask, beat_data};

  always_ff @(posedge ungated_clk) begin
    ungated_q <= port_next;
  end

  // Start both from the same state
  always_comb begin
    if (first_step) begin
      same_start: assume (ungated_q == {store_mask, store_data});
    end
  end

  // Compare the port while it offers a beat
  always_comb begin
    if (store_valid) begin
      same_beat: assert (ungated_q == {store_mask, store_data});
    end

    // Carry the induction through the first cycle of a reset
    if (u_store.port_valid_q) begin
      invariant_held_beat: assert (ungated_q == {store_mask, store_data});
    end
  end

  // Show that the port data differ while store_valid is low
  always_comb begin
    if (!store_valid) begin
      data_differ: cover (ungated_q != {store_mask, store_data});
    end
  end

endmodule
