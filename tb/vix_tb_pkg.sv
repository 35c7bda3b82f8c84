// Testbench jobs and random numbers

`timescale 1ns/1ps

package vix_tb_pkg;

  localparam int LANES = 8;
  localparam int PORTS = 2 * LANES;

  // List shapes
  localparam int SHAPE_MIXED = 0;
  localparam int SHAPE_A_BELOW = 1;
  localparam int SHAPE_B_BELOW = 2;
  localparam int SHAPE_EQUAL = 3;
  localparam int SHAPE_INTERLEAVED = 4;
  localparam int SHAPE_CLUSTERED = 5;
  localparam int SHAPE_HIGH_VALUES = 6;
  localparam int SHAPES = 7;

  class vix_random;
    logic [63:0] state;

    function new(input int unsigned seed, input int stream);
      state = {seed, 32'h9E37_79B9} ^ (64'h0123_4567_89AB_CDEF * (stream + 1));
      if (state == 0) begin
        state = 64'h1;
      end
      void'(word());
    endfunction

    function logic [63:0] word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(input int unsigned limit);
      logic [63:0] value;
      if (limit == 0) begin
        return 0;
      end
      value = word();
      return value[63:32] % limit;
    endfunction

    function int range(input int low, input int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit percent(input int chance);
      return below(100) < chance;
    endfunction
  endclass

  class vix_job;
    int unsigned list_a [];
    int unsigned list_b [];
    int unsigned na;
    int unsigned nb;
    int unsigned a_begin [LANES];
    int unsigned a_end [LANES];
    int unsigned b_begin [LANES];
    int unsigned b_end [LANES];
    logic [LANES-2:0] edges;
    int unsigned count [LANES];
    int unsigned total;
    longint unsigned records [LANES][$];
    int beats [PORTS];
    string problem;

    // Lists given as arithmetic progressions instead of stored elements
    bit by_formula;
    int unsigned first_value [2];
    int unsigned value_step [2];

    function new();
      list_a = new[0];
      list_b = new[0];
      na = 0;
      nb = 0;
      by_formula = 1'b0;
      problem = "";
      compute();
    endfunction

    function int unsigned length(input int list);
      return list == 0 ? na : nb;
    endfunction

    function int unsigned element(input int list, input int unsigned index);
      if (by_formula) begin
        return index < length(list) ? first_value[list] + value_step[list] * index : 32'hFFFF_FFFF;
      end
      if (list == 0) begin
        return index < na ? list_a[index] : 32'hFFFF_FFFF;
      end
      return index < nb ? list_b[index] : 32'hFFFF_FFFF;
    endfunction

    function int unsigned diagonal(input int lane);
      longint unsigned sum;
      sum = longint'(na) + longint'(nb);
      return int'((longint'(lane) * sum) / LANES);
    endfunction

    // Bounds, edge flags and records from one walk of the merged order
    function void compute();
      int unsigned d [LANES+1];
      int unsigned rank_a [LANES+1];
      int unsigned rank_b [LANES+1];
      int unsigned i;
      int unsigned j;
      int unsigned position;
      int lane;
      int owner [];

      if (by_formula) begin
        compute_progressions();
        return;
      end
      na = list_a.size();
      nb = list_b.size();
      problem = "";
      for (int k = 0; k <= LANES; k++) begin
        d[k] = diagonal(k);
        rank_a[k] = 0;
      end

      // Count A among the first d(k) positions and note each A element's lane
      owner = new[na];
      i = 0;
      j = 0;
      position = 0;
      lane = 0;
      while (i < na || j < nb) begin
        for (int k = 0; k <= LANES; k++) begin
          if (d[k] == position) begin
            rank_a[k] = i;
          end
        end
        while (lane < LANES - 1 && d[lane + 1] <= position) begin
          lane++;
        end
        if (j == nb || (i < na && list_a[i] <= list_b[j])) begin
          owner[i] = lane;
          i++;
        end else begin
          j++;
        end
        position++;
      end
      rank_a[LANES] = na;
      for (int k = 0; k <= LANES; k++) begin
        rank_b[k] = d[k] - rank_a[k];
      end

      // Apply the three no-pair rules at each edge
      edges = '0;
      for (int k = 1; k < LANES; k++) begin
        if (rank_a[k] != 0 && rank_b[k] != nb && d[k] != d[k - 1]) begin
          if (list_a[rank_a[k] - 1] == list_b[rank_b[k]]) begin
            edges[k - 1] = 1'b1;
          end
        end
      end

      // Give each pair to the lane of its A element
      for (int k = 0; k < LANES; k++) begin
        a_begin[k] = rank_a[k];
        a_end[k] = rank_a[k + 1];
        b_begin[k] = rank_b[k];
        b_end[k] = rank_b[k + 1];
        records[k].delete();
      end
      i = 0;
      j = 0;
      while (i < na && j < nb) begin
        if (list_a[i] == list_b[j]) begin
          records[owner[i]].push_back({32'(j), 32'(i)});
          i++;
          j++;
        end else if (list_a[i] < list_b[j]) begin
          i++;
        end else begin
          j++;
        end
      end
      total = 0;
      for (int k = 0; k < LANES; k++) begin
        count[k] = records[k].size();
        total += count[k];
        beats[k] = int'((a_end[k] - a_begin[k] + 3) / 4);
        beats[LANES + k] = int'((b_end[k] - b_begin[k] + 3) / 4);
      end

      // Hold the edge flags to the pair owners
      for (int k = 0; k < LANES - 1; k++) begin
        bit split;
        split = 1'b0;
        if (records[k].size() > 0) begin
          split = records[k][$][63:32] >= b_end[k];
        end
        if (split != edges[k]) begin
          problem = $sformatf("bench reference: lane %0d edge flag %b disagrees with its records", k, edges[k]);
        end
      end
    endfunction

    // Set both lists as progressions, list A first
    function void make_progressions(input int unsigned length_a, input int unsigned first_a, input int unsigned step_a,
                                    input int unsigned length_b, input int unsigned first_b,
                                    input int unsigned step_b);
      list_a = new[0];
      list_b = new[0];
      by_formula = 1'b1;
      na = length_a;
      nb = length_b;
      first_value[0] = first_a;
      value_step[0] = step_a;
      first_value[1] = first_b;
      value_step[1] = step_b;
    endfunction

    // Count the elements of list B below a value
    function longint unsigned b_below(input longint unsigned value);
      longint unsigned count;
      if (value <= first_value[1]) begin
        return 0;
      end
      count = (value - first_value[1] + value_step[1] - 1) / value_step[1];
      return count < nb ? count : nb;
    endfunction

    // Count the elements of list A among the first d merged positions. A[i] sits at merged
    // position i plus the number of B elements below it, since it goes before an equal B element.
    function int unsigned a_rank(input longint unsigned d);
      longint unsigned low;
      longint unsigned high;
      longint unsigned middle;
      low = 0;
      high = na;
      while (low < high) begin
        middle = (low + high) / 2;
        if (middle + b_below(element(0, 32'(middle))) < d) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return 32'(low);
    endfunction

    // Bounds and edge flags of progression lists. Their records are not listed, so such a job is
    // only partitioned.
    function void compute_progressions();
      int unsigned d [LANES+1];
      int unsigned rank_a [LANES+1];
      int unsigned rank_b [LANES+1];

      problem = "";
      for (int list = 0; list < 2; list++) begin
        if (value_step[list] == 0) begin
          problem = "bench progression with a step of 0";
        end else if (length(list) > 0
                     && longint'(first_value[list]) + longint'(value_step[list]) * (length(list) - 1) > 64'hFFFF_FFFF) begin
          problem = "bench progression runs past 32 bits";
        end
      end
      if (longint'(na) + longint'(nb) > 64'hFFFF_FFFF) begin
        problem = "bench progressions hold 2^32 elements or more";
      end
      for (int k = 0; k <= LANES; k++) begin
        d[k] = diagonal(k);
        rank_a[k] = a_rank(d[k]);
        rank_b[k] = d[k] - rank_a[k];
      end

      // Apply the three no-pair rules at each edge
      edges = '0;
      for (int k = 1; k < LANES; k++) begin
        if (rank_a[k] != 0 && rank_b[k] != nb && d[k] != d[k - 1]) begin
          if (element(0, rank_a[k] - 1) == element(1, rank_b[k])) begin
            edges[k - 1] = 1'b1;
          end
        end
      end
      total = 0;
      for (int k = 0; k < LANES; k++) begin
        a_begin[k] = rank_a[k];
        a_end[k] = rank_a[k + 1];
        b_begin[k] = rank_b[k];
        b_end[k] = rank_b[k + 1];
        records[k].delete();
        count[k] = 0;
        beats[k] = int'((longint'(a_end[k]) - longint'(a_begin[k]) + 3) / 4);
        beats[LANES + k] = int'((longint'(b_end[k]) - longint'(b_begin[k]) + 3) / 4);
      end
    endfunction

    // Strictly increasing lists of a given shape
    function void make_lists(input vix_random rng, input int length_a, input int length_b, input int shape,
                             input int pair_percent);
      longint unsigned value;
      int i;
      int j;
      int run_left;
      bit run_a;
      int max_gap;
      longint sum;

      list_a = new[length_a];
      list_b = new[length_b];
      max_gap = rng.range(1, 6);
      if (shape == SHAPE_EQUAL || shape == SHAPE_INTERLEAVED) begin
        max_gap = max_gap < 2 ? 2 : max_gap;
      end
      sum = longint'(length_a) + longint'(length_b);
      value = rng.below(1000);
      if (shape == SHAPE_HIGH_VALUES) begin
        value = 64'hFFFF_FFFF - sum * (max_gap + 1) - rng.below(16);
      end else if (rng.percent(30)) begin
        value = 64'h7FFF_FF00 - sum * (max_gap + 1) / 2;
      end
      i = 0;
      j = 0;
      run_left = 0;
      run_a = 1'b0;
      while (i < length_a || j < length_b) begin
        bit take_a;
        bit take_pair;
        value += rng.range(1, max_gap);
        take_pair = 1'b0;
        case (shape)
          SHAPE_A_BELOW: take_a = i < length_a;
          SHAPE_B_BELOW: take_a = j >= length_b;
          SHAPE_EQUAL: begin
            take_a = i < length_a;
            take_pair = i < length_a && j < length_b;
          end
          SHAPE_INTERLEAVED: begin
            take_a = (i <= j && i < length_a) || j >= length_b;
            take_pair = take_a && j < length_b && i == j && rng.percent(pair_percent);
          end
          SHAPE_CLUSTERED: begin
            if (run_left == 0) begin
              run_a = rng.percent(50);
              run_left = rng.range(1, 40);
            end
            run_left--;
            take_a = (run_a && i < length_a) || j >= length_b;
            take_pair = i < length_a && j < length_b && rng.percent(pair_percent);
          end
          default: begin
            take_a = j >= length_b
                     || (i < length_a && rng.below(length_a - i + length_b - j) < length_a - i);
            take_pair = i < length_a && j < length_b && rng.percent(pair_percent);
          end
        endcase
        if (take_pair) begin
          list_a[i] = 32'(value);
          list_b[j] = 32'(value);
          i++;
          j++;
        end else if (take_a) begin
          list_a[i] = 32'(value);
          i++;
        end else begin
          list_b[j] = 32'(value);
          j++;
        end
      end
      if (value > 64'hFFFF_FFFF) begin
        problem = "bench list generator ran past 32 bits";
      end
    endfunction

    // Merged order alternates A and B, and about half of the neighbours are equal
    function void make_sustained(input vix_random rng, input int length);
      longint unsigned value;
      list_a = new[length];
      list_b = new[length];
      value = 1000 + rng.below(1000);
      for (int i = 0; i < length; i++) begin
        list_a[i] = 32'(value);
        list_b[i] = 32'(value + (rng.percent(50) ? 0 : 1));
        value += 2 + rng.below(3);
      end
    endfunction

    // Equal lists for the power virus
    // Patterns 0 to 2 keep the rank in the high half, so the low sixteen bits
    // are free to flip. A load slot sees elements four apart and a staging
    // entry sixteen apart, and no bit can flip at both distances every time.
    // Pattern 0 flips the low half every beat and never at a staging entry.
    // Patterns 1 and 2 skip every fourth beat and flip at every staging
    // write, and pattern 2 also sets the four slots of a beat out of phase.
    // Pattern 3 spreads the list evenly over 32 bits.
    function void make_virus(input int length, input int pattern);
      bit [7:0] skip_fourth = 8'b0101_1010;
      int unsigned slot_phase [4] = '{0, 2, 6, 7};
      int unsigned stride;
      int unsigned t;
      int unsigned s;
      list_a = new[length];
      if (length > 65536 || pattern < 0 || pattern > 3) begin
        problem = $sformatf("bench virus pattern %0d has no list of %0d elements", pattern, length);
      end
      stride = 32'hFFFF_FFFF / length;
      for (int m = 0; m < length; m++) begin
        t = m / 4;
        s = m % 4;
        case (pattern)
          1: list_a[m] = (m << 16) | (skip_fourth[t % 8] ? 32'h0000_FFFF : 32'h0);
          2: list_a[m] = (m << 16) | (skip_fourth[(t + slot_phase[s]) % 8] ? 32'h0000_FFFF : 32'h0);
          3: list_a[m] = m * stride;
          default: list_a[m] = (m << 16) | ((t % 2 == 1) ? 32'h0000_FFFF : 32'h0);
        endcase
      end
      list_b = list_a;
    endfunction

    // Random lengths across every size class
    function void make_random(input vix_random rng, input int shape);
      int size_class;
      int length_a;
      int length_b;
      size_class = rng.below(10);
      case (size_class)
        0: begin
          length_a = rng.range(0, 4);
          length_b = rng.range(0, 7 - length_a);
        end
        1, 2: begin
          length_a = rng.range(0, 24);
          length_b = rng.range(0, 24);
        end
        3, 4, 5: begin
          length_a = rng.range(8, 200);
          length_b = rng.range(8, 200);
        end
        6, 7: begin
          length_a = rng.range(100, 900);
          length_b = rng.range(1, 900);
        end
        default: begin
          length_a = rng.range(1000, 2600);
          length_b = rng.range(50, 2600);
        end
      endcase
      if (shape == SHAPE_EQUAL) begin
        length_b = length_a;
      end
      if (shape == SHAPE_INTERLEAVED) begin
        length_b = length_a - int'(rng.below(2));
        if (length_b < 0) begin
          length_b = 0;
        end
      end
      make_lists(rng, length_a, length_b, shape, rng.range(0, 100));
    endfunction
  endclass

endpackage
