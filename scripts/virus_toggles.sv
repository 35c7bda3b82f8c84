// Virus toggle counts

`timescale 1ns/1ps

module vix_virus_toggles;

  vix_unit_tb bench ();

  realtime from_ns = 0.0;
  realtime to_ns = 0.0;
  longint cycles = 0;
  longint load_toggles = 0;
  longint staging_toggles = 0;
  longint window_toggles = 0;

  logic [255:0]     last_load;
  logic [1023:0]    last_staging;
  logic [511:0]     last_window;
  logic [255:0]     load;
  logic [1023:0]    staging;
  logic [511:0]     window;

  initial begin
    if (!$value$plusargs("count_from_ns=%f", from_ns) || !$value$plusargs("count_to_ns=%f", to_ns)) begin
      $display("TOGGLES FAIL: give +count_from_ns and +count_to_ns");
      $finish;
    end
  end

  // Gather the first tile's load ports, staging entries and windows
  always_comb begin
    load = {bench.load_b_data[127:0], bench.load_a_data[127:0]};
    window = {bench.dut.u_tile_0.window_b, bench.dut.u_tile_0.window_a};
    for (int e = 0; e < 16; e++) begin
      staging[32*e +: 32] = bench.dut.u_tile_0.u_staging_a.entry[e];
      staging[512 + 32*e +: 32] = bench.dut.u_tile_0.u_staging_b.entry[e];
    end
  end

  // Count changes from one clock edge to the next inside the window
  always @(posedge bench.clk) begin
    if ($realtime > from_ns && $realtime < to_ns) begin
      cycles++;
      load_toggles += $countones(load ^ last_load);
      staging_toggles += $countones(staging ^ last_staging);
      window_toggles += $countones(window ^ last_window);
    end
    last_load = load;
    last_staging = staging;
    last_window = window;
  end

  final begin
    if (cycles == 0) begin
      $display("TOGGLES FAIL: no clock edge between %0.3f and %0.3f ns", from_ns, to_ns);
    end else begin
      $display("TOGGLES cycles %0d load %0.4f staging %0.4f window %0.4f", cycles,
               real'(load_toggles) / real'(256 * cycles), real'(staging_toggles) / real'(1024 * cycles),
               real'(window_toggles) / real'(512 * cycles));
    end
  end

endmodule
