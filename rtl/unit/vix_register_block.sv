// Register block

module vix_register_block
  import vix_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                              reg_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Register port
  input  logic                              csr_req,
  input  logic                              csr_write,
  // The byte offset within a word is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                        csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                       csr_wdata,
  output logic                              csr_ack,
  output logic [31:0]                       csr_rdata,

  // Core clock side
  input  logic                              core_reset_n,
  output logic                              start_request,
  input  logic                              start_acknowledge,
  input  logic [2:0]                        core_status,
  output logic [INDEX_WIDTH-1:0]            length_a,
  output logic [INDEX_WIDTH-1:0]            length_b,

  // Job results, held by the core while the matching flag is up
  input  logic [INDEX_WIDTH-1:0]            job_length_a,
  input  logic [INDEX_WIDTH-1:0]            job_length_b,
  input  logic [LANES-1:1][INDEX_WIDTH-1:0] corank_a,
  input  logic [LANES-1:1][INDEX_WIDTH-1:0] corank_b,
  input  logic [LANES-1:1]                  edge_pairs,
  input  logic [LANES-1:0][INDEX_WIDTH-1:0] lane_count,
  input  logic [INDEX_WIDTH-1:0]            total,
  input  logic [31:0]                       cycles
);

  // Register words
  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_LEN_A = 6'h02;
  localparam logic [5:0] WORD_LEN_B = 6'h03;
  localparam logic [5:0] WORD_TOTAL = 6'h04;
  localparam logic [5:0] WORD_EDGES = 6'h05;
  localparam logic [5:0] WORD_CYCLES = 6'h06;
  localparam logic [5:0] WORD_LANE_COUNT = 6'h08;
  localparam logic [5:0] WORD_BOUNDS = 6'h10;
  localparam logic [5:0] WORD_BOUNDS_END = 6'h30;

  logic                   csr_ack_q;
  logic [31:0]            csr_rdata_q;
  logic                   start_accepted_q;
  logic                   start_request_q;
  logic                   start_hold_q;
  logic [1:0]             reset_age_q;
  logic                   ignored_q;
  logic [INDEX_WIDTH-1:0] length_a_q;
  logic [INDEX_WIDTH-1:0] length_b_q;

  logic                   core_alive;
  logic                   acknowledge_clear_n;
  logic                   acknowledge_seen;
  logic [2:0]             status_seen;
  logic [2:0]             status_view;
  logic                   busy_view;
  logic                   partitioned_view;
  logic                   done_view;
  logic                   ignored_view;

  logic [5:0]             word;
  logic                   access;
  logic                   start_write;
  logic                   start_ready;
  logic                   withhold;
  logic                   acknowledge;
  logic                   start_accept;
  logic                   clear_lengths;
  logic                   length_a_write;
  logic                   length_b_write;
  logic                   length_a_clk;
  logic                   length_b_clk;

  logic [LANES:0][INDEX_WIDTH-1:0] bound_a;
  logic [LANES:0][INDEX_WIDTH-1:0] bound_b;
  logic [4:0]                      bounds_offset;
  logic [3:0]                      bound_select;
  logic [31:0]                     read_value;

  // Bring the core reset, the acknowledge and the status over
  vix_sync u_core_alive_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .data_in  (core_reset_n),
    .data_out (core_alive)
  );

  assign acknowledge_clear_n = rst_n && core_alive;

  vix_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (acknowledge_clear_n),
    .data_in  (start_acknowledge),
    .data_out (acknowledge_seen)
  );

  vix_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .data_in  (core_status),
    .data_out (status_seen)
  );

  // Show the new job from the acknowledge of its start
  // The forced view stays until the core's acknowledge has been seen and
  // the request dropped, one cycle more than the status synchronizer needs
  // to show only levels launched with or after that acknowledge. BUSY is
  // masked by DONE, which the core raises one cycle before BUSY falls.
  assign status_view = !core_alive ? 3'b000 : start_hold_q ? 3'b001 : {status_seen[2:1], status_seen[0] && !status_seen[2]};
  assign busy_view = status_view[0];
  assign partitioned_view = status_view[1];
  assign done_view = status_view[2];

  // Decode the request
  assign word = csr_addr[7:2];
  assign access = rst_n && csr_req && !csr_ack_q;
  assign start_write = csr_write && (word == WORD_CTRL) && csr_wdata[0];

  // Hold back a start until the core is out of reset and the handshake idle
  assign start_ready = core_alive && !start_accepted_q && !start_request_q && !acknowledge_seen;
  assign withhold = start_write && !busy_view && !start_ready;
  assign acknowledge = access && !withhold;
  assign start_accept = acknowledge && start_write && !busy_view;

  // Run the request half of the start handshake
  // The request rises one cycle after the accept, so a start accepted at
  // the edge where this reset takes effect, whose acknowledge the reset
  // hides, never reaches the core.
  always_ff @(posedge reg_clk) begin
    if (!acknowledge_clear_n) begin
      start_accepted_q <= 1'b0;
      start_request_q <= 1'b0;
      start_hold_q <= 1'b0;
    end else begin
      start_accepted_q <= start_accept;
      if (start_accept) begin
        start_hold_q <= 1'b1;
      end else if (acknowledge_seen && !start_request_q) begin
        start_hold_q <= 1'b0;
      end
      if (start_accepted_q) begin
        start_request_q <= 1'b1;
      end else if (acknowledge_seen) begin
        start_request_q <= 1'b0;
      end
    end
  end

  // Flag a start write that found a job busy
  // The write is acknowledged but starts nothing. The flag stays up until a
  // start is accepted, and the clear wins over a set in the same cycle.
  always_ff @(posedge reg_clk) begin
    if (!acknowledge_clear_n || start_accept) begin
      ignored_q <= 1'b0;
    end else if (acknowledge && start_write) begin
      ignored_q <= 1'b1;
    end
  end

  assign ignored_view = core_alive && ignored_q;

  // Clear the lengths late in a register reset
  // A start taken by the core in the cycles after the reset takes effect
  // still reads stable lengths, since the clear waits two more cycles.
  always_ff @(posedge reg_clk) begin
    reset_age_q <= {reset_age_q[0], !rst_n};
  end

  assign clear_lengths = !rst_n && reset_age_q[1];

  // Write the lengths while no job is busy
  assign length_a_write = acknowledge && csr_write && (word == WORD_LEN_A) && !busy_view;
  assign length_b_write = acknowledge && csr_write && (word == WORD_LEN_B) && !busy_view;

  vix_clock_gate u_length_a_gate (
    .clk         (reg_clk),
    .enable      (length_a_write || clear_lengths),
    .test_enable (scan_en),
    .clk_gated   (length_a_clk)
  );

  always_ff @(posedge length_a_clk) begin
    length_a_q <= clear_lengths ? '0 : csr_wdata;
  end

  vix_clock_gate u_length_b_gate (
    .clk         (reg_clk),
    .enable      (length_b_write || clear_lengths),
    .test_enable (scan_en),
    .clk_gated   (length_b_clk)
  );

  always_ff @(posedge length_b_clk) begin
    length_b_q <= clear_lengths ? '0 : csr_wdata;
  end

  // List every lane edge, with the list ends on the outside
  assign bound_a = {job_length_a, corank_a, INDEX_WIDTH'(0)};
  assign bound_b = {job_length_b, corank_b, INDEX_WIDTH'(0)};
  assign bounds_offset = 5'(word - WORD_BOUNDS);
  assign bound_select = {1'b0, bounds_offset[4:2]} + 4'(bounds_offset[0]);

  // Select the read data
  // Results come from core registers that hold still while the flag that
  // qualifies them is up, so only the flag is synchronized.
  always_comb begin
    read_value = '0;
    if (word == WORD_STATUS) begin
      read_value = 32'({ignored_view, status_view});
    end else if (word == WORD_LEN_A) begin
      read_value = length_a_q;
    end else if (word == WORD_LEN_B) begin
      read_value = length_b_q;
    end else if (word == WORD_TOTAL && done_view) begin
      read_value = total;
    end else if (word == WORD_CYCLES && done_view) begin
      read_value = cycles;
    end else if (word == WORD_EDGES && partitioned_view) begin
      read_value = 32'(edge_pairs);
    end else if (word >= WORD_LANE_COUNT && word < WORD_BOUNDS && done_view) begin
      read_value = lane_count[word[2:0]];
    end else if (word >= WORD_BOUNDS && word < WORD_BOUNDS_END && partitioned_view) begin
      read_value = bounds_offset[1] ? bound_b[bound_select] : bound_a[bound_select];
    end
  end

  // Register the acknowledge and the read data at the port
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      csr_ack_q <= 1'b0;
      csr_rdata_q <= '0;
    end else begin
      csr_ack_q <= acknowledge;
      csr_rdata_q <= (acknowledge && !csr_write) ? read_value : '0;
    end
  end

  // Drop the acknowledge in the cycle that reset takes effect
  assign csr_ack = csr_ack_q && rst_n;
  assign csr_rdata = csr_rdata_q;
  assign start_request = start_request_q;
  assign length_a = length_a_q;
  assign length_b = length_b_q;

endmodule
