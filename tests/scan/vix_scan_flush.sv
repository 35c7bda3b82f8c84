// Scan chain flush

module vix_scan_flush #(
  parameter int CHAINS = 8,
  parameter int PATTERN_BITS = 64,
  parameter int NUMBER_BITS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 4096;
  localparam int SHIFT_BITS = PATTERN_BITS + NUMBER_BITS;

  int length [CHAINS];
  int longest;
  int edges;
  int failures;
  int found_chain;
  int found_length;
  bit seen [CHAINS][MAX_LENGTH + SHIFT_BITS];
  bit known [CHAINS][MAX_LENGTH + SHIFT_BITS];
  int first_bad_edge [CHAINS];
  logic first_bad_value [CHAINS];

  // Give the bit that a chain takes in before edge n + 1
  // Four bits 0011 repeat over the first half of the pattern and their
  // complement over the second, so that a chain one to PATTERN_BITS - 1 flops
  // off its length fails. The chain's own number follows, so that two chains
  // of one length crossed between input and output fail too.
  function automatic logic pattern(int chain, int n);
    if (n < 0 || n >= SHIFT_BITS) begin
      return 1'b0;
    end
    if (n >= PATTERN_BITS) begin
      return logic'((chain >> (SHIFT_BITS - 1 - n)) & 1);
    end
    return logic'((n % 4) >= 2) ^ logic'(n >= PATTERN_BITS / 2);
  endfunction

  // Give the value that scan_out shows after edge n
  // Each SDFH stage stores the complement of its input.
  function automatic logic expected(int chain, int n, int chain_length);
    return pattern(chain, n - chain_length) ^ logic'(chain_length % 2);
  endfunction

  // Tell whether an output shows a chain's whole shift at some length
  function automatic bit fits(int output_chain, int source_chain, int chain_length);
    for (int offset = 0; offset < SHIFT_BITS; offset++) begin
      int n = chain_length + offset;
      if (n > edges || !known[output_chain][n]
          || seen[output_chain][n] != expected(source_chain, n, chain_length)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Find the chain and length that a failing output does show
  // Its own chain is tried first.
  task automatic explain(int output_chain);
    found_chain = -1;
    found_length = 0;
    for (int rank = 0; rank < CHAINS && found_chain < 0; rank++) begin
      int source_chain = (output_chain + rank) % CHAINS;
      for (int candidate = 1; candidate + SHIFT_BITS - 1 <= edges; candidate++) begin
        if (fits(output_chain, source_chain, candidate)) begin
          found_chain = source_chain;
          found_length = candidate;
          break;
        end
      end
    end
  endtask

  // Read the chain lengths
  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int value;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d\n", chain, value) != 2 || chain != index) begin
        $fatal(1, "scan: %s: no length for chain %0d", path, index);
      end
      if (value < 1 || value > MAX_LENGTH) begin
        $fatal(1, "scan: %s: chain %0d has %0d flops, outside 1 to %0d", path, index, value, MAX_LENGTH);
      end
      length[index] = value;
      longest = (value > longest) ? value : longest;
    end
    if ($fscanf(file, "%d %d\n", chain, value) == 2) begin
      $fatal(1, "scan: %s lists more than %0d chains", path, CHAINS);
    end
    $fclose(file);
    $display("scan: %0d chains of up to %0d flops from %s", CHAINS, longest, path);
  endtask

  initial begin
    if (CHAINS > (1 << NUMBER_BITS)) begin
      $fatal(1, "scan: %0d chains need more than %0d number bits", CHAINS, NUMBER_BITS);
    end
    read_lengths();
    edges = longest + SHIFT_BITS - 1;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad_edge[chain] = -1;
    end

    // Shift into every chain at once
    // Inputs change and outputs are read at the falling edge, half a period
    // away from the flops' rising edge.
    $display("scan: shifting %0d bits over %0d edges", SHIFT_BITS, edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int n = 1; n <= edges; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][n] = scan_out[chain];
        known[chain][n] = !$isunknown(scan_out[chain]);
        if (n >= length[chain] && n < length[chain] + SHIFT_BITS && first_bad_edge[chain] < 0
            && scan_out[chain] !== expected(chain, n, length[chain])) begin
          first_bad_edge[chain] = n;
          first_bad_value[chain] = scan_out[chain];
        end
        scan_in[chain] = pattern(chain, n);
      end
      if (n % 256 == 0) begin
        $display("scan: edge %0d of %0d", n, edges);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_bad_edge[chain] < 0) begin
        $display("scan: chain %0d passed, %0d flops", chain, length[chain]);
        continue;
      end
      failures++;
      explain(chain);
      if (found_chain == chain) begin
        $error("scan: chain %0d failed, listed with %0d flops, shifts as %0d flops",
               chain, length[chain], found_length);
      end else if (found_chain >= 0) begin
        $error("scan: chain %0d failed, listed with %0d flops, scan_out shows chain %0d's input after %0d flops",
               chain, length[chain], found_chain, found_length);
      end else begin
        $error("scan: chain %0d failed, listed with %0d flops, after edge %0d (bit %0d) scan_out is %b, expected %b",
               chain, length[chain], first_bad_edge[chain], first_bad_edge[chain] - length[chain],
               first_bad_value[chain], expected(chain, first_bad_edge[chain], length[chain]));
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures > 0) begin
      $fatal(1, "scan: %0d of %0d chains do not shift end to end", failures, CHAINS);
    end
    $finish;
  end

endmodule
