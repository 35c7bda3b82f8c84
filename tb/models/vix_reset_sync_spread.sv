// Reset synchronizer that can resolve late

module vix_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  localparam int MAX_EXTRA = 16;

  logic [STAGES-1:0]    stage_q;
  logic [MAX_EXTRA-1:0] late_q;
  logic                 delayed;
  logic                 resolved;

  int extra = 0;
  bit late_assert = 1'b0;
  bit late_release = 1'b0;

  // Number the instances: tiles 0 to 7, then the core and register synchronizers of the top
  function automatic int instance_number(input string path);
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_tile_") begin
        return path.getc(i + 7) - 8'h30;
      end
    end
    for (int i = 0; i + 16 < path.len(); i++) begin
      if (path.substr(i, i + 16) == "u_core_reset_sync") begin
        return 8;
      end
    end
    for (int i = 0; i + 20 < path.len(); i++) begin
      if (path.substr(i, i + 20) == "u_register_reset_sync") begin
        return 9;
      end
    end
    return -1;
  endfunction

  // Read this instance's late edges from the plusargs
  // +reset_late_assert and +reset_late_release are hexadecimal masks over the
  // instance numbers, and +reset_late_cycles is the delay, 1 by default.
  initial begin
    string path;
    int number;
    logic [31:0] assert_mask;
    logic [31:0] release_mask;
    path = $sformatf("%m");
    number = instance_number(path);
    assert_mask = '0;
    release_mask = '0;
    extra = 1;
    void'($value$plusargs("reset_late_assert=%h", assert_mask));
    void'($value$plusargs("reset_late_release=%h", release_mask));
    void'($value$plusargs("reset_late_cycles=%d", extra));
    if (number < 0) begin
      $display("RESET SPREAD ERROR %s is not a known reset synchronizer", path);
    end else begin
      late_assert = assert_mask[number];
      late_release = release_mask[number];
    end
    if (extra < 1 || extra > MAX_EXTRA) begin
      $display("RESET SPREAD ERROR %0d extra cycles is outside 1 to %0d", extra, MAX_EXTRA);
      extra = 1;
    end
    if (late_assert || late_release) begin
      $display("reset spread: %s %0d cycle%s late on%s%s", path, extra, extra == 1 ? "" : "s",
               late_assert ? " assertion" : "", late_release ? (late_assert ? " and release" : " release") : "");
    end
  end

  // Sample the pin, then delay the resolved level
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], rst_n};
    late_q <= {late_q[MAX_EXTRA-2:0], stage_q[STAGES-1]};
  end

  // Take each edge from the prompt or the delayed level
  // An OR delays only the fall, an AND only the rise.
  always_comb begin
    delayed = late_q[extra-1];
    resolved = stage_q[STAGES-1];
    if (late_assert && late_release) begin
      resolved = delayed;
    end else if (late_assert) begin
      resolved = stage_q[STAGES-1] | delayed;
    end else if (late_release) begin
      resolved = stage_q[STAGES-1] & delayed;
    end
  end

  // Pass the pin through in test so scan controls reset
  assign rst_sync_n = test_mode ? rst_n : resolved;

endmodule
