// IGNORED flag properties

module vix_ignored_flag_props (
  input logic        reg_clk,
  input logic        rst_n,
  input logic        csr_req,
  input logic        csr_write,
  input logic [7:0]  csr_addr,
  input logic [31:0] csr_wdata,
  input logic        acknowledged,
  input logic [31:0] csr_rdata,
  input logic        busy,
  input logic        core_alive,
  input logic        flag
);

  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;

  logic start_write;
  logic read_request;
  logic status_read;

  logic reset_seen = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_reset_seen = 1'b0;
  logic previous_reset;
  logic previous_core_alive;
  logic previous_busy;
  logic previous_flag;
  logic previous_start_write;
  logic previous_read;
  logic previous_status_read;
  logic previous_acknowledged;
  logic previous_held_start;

  logic start_taken;
  logic start_withheld;
  logic status_taken;
  logic read_taken;
  logic in_use;
  logic held_start = 1'b0;

  // Decode the request from the port
  assign start_write = csr_req && csr_write && csr_addr[7:2] == WORD_CTRL && csr_wdata[0];
  assign read_request = csr_req && !csr_write;
  assign status_read = read_request && csr_addr[7:2] == WORD_STATUS;

  // Keep the values of the previous edge
  // The acknowledge register rises at the edge after the request it takes,
  // so each request is judged by its acknowledge one edge later.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    previous_valid <= 1'b1;
    previous_reset_seen <= reset_seen;
    previous_reset <= !rst_n;
    previous_core_alive <= core_alive;
    previous_busy <= busy;
    previous_flag <= flag;
    previous_start_write <= start_write;
    previous_read <= read_request;
    previous_status_read <= status_read;
    previous_acknowledged <= acknowledged;
    previous_held_start <= held_start;
  end

  assign start_taken = previous_start_write && acknowledged;
  assign start_withheld = previous_start_write && !previous_reset && !previous_acknowledged && !acknowledged;
  assign status_taken = previous_status_read && acknowledged;
  assign read_taken = previous_read && acknowledged;
  assign in_use = previous_valid && !previous_reset && previous_core_alive;

  // Set and clear the flag
  always_comb begin
    if (previous_valid && start_taken && previous_busy) begin
      set_ignored: assert (flag);
    end
    if (previous_valid && start_taken && !previous_busy) begin
      clear_accepted: assert (!flag);
    end
    if (previous_valid && previous_reset) begin
      clear_register_reset: assert (!flag);
    end
    if (previous_valid && !previous_core_alive) begin
      clear_core_reset: assert (!flag);
    end
  end

  // Hold the flag through reads and everything else
  always_comb begin
    if (in_use && read_taken) begin
      keep_on_read: assert (flag == previous_flag);
    end
    if (in_use && !start_taken && !read_taken) begin
      keep_otherwise: assert (flag == previous_flag);
    end
  end

  // Read STATUS
  always_comb begin
    if (previous_valid && status_taken) begin
      read_flag: assert (csr_rdata[3] == (previous_flag && previous_core_alive));
      read_reserved: assert (csr_rdata[31:4] == '0);
      read_busy: assert (csr_rdata[0] == previous_busy);
    end
    if (previous_valid && status_taken && !previous_core_alive) begin
      read_core_reset: assert (csr_rdata == '0);
    end
  end

  // Track a start write that was held back and is still presented
  // A request in the cycle of the previous acknowledge meets no access, so
  // it does not count as held back.
  always_ff @(posedge reg_clk) begin
    held_start <= rst_n && !acknowledged && start_write && (start_withheld || held_start);
  end

  // Reach each rule from a register reset
  // The flag powers up unknown, so the covers count from the edge after the
  // first reset, where it is cleared.
  always_comb begin
    if (previous_reset_seen) begin
      cover_ignored: cover (start_taken && previous_busy && !previous_held_start && flag);
      cover_held_ignored: cover (start_taken && previous_busy && previous_held_start && flag);
      cover_accepted: cover (start_taken && !previous_busy && previous_flag && !flag);
      cover_register_reset: cover (previous_reset && previous_flag && !flag);
      cover_core_reset: cover (!previous_reset && !previous_core_alive && previous_flag && !flag);
      cover_read_set: cover (status_taken && csr_rdata[3]);
    end
  end

endmodule

// Take the acknowledge from its register rather than csr_ack
// The port masks csr_ack in the cycle that the register reset takes effect.
// A start taken in the cycle before still sets the flag, unseen, and the
// reset clears it at the next edge.
bind vix_register_block vix_ignored_flag_props u_flag_props (
  .reg_clk      (reg_clk),
  .rst_n        (rst_n),
  .csr_req      (csr_req),
  .csr_write    (csr_write),
  .csr_addr     (csr_addr),
  .csr_wdata    (csr_wdata),
  .acknowledged (csr_ack_q),
  .csr_rdata    (csr_rdata),
  .busy         (busy_view),
  .core_alive   (core_alive),
  .flag         (ignored_q)
);
