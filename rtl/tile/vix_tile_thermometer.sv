// Thermometer to count

module vix_tile_thermometer
  import vix_pkg::*;
#(
  parameter int COUNT_WIDTH = $clog2(MERGE_WIDTH + 1)
) (
  input  logic [MERGE_WIDTH-1:0] level,
  output logic [MERGE_WIDTH:0]   select,
  output logic [COUNT_WIDTH-1:0] count
);

  // Mark where the level ends
  assign select[0] = !level[0];

  for (genvar v = 1; v < MERGE_WIDTH; v++) begin : g_select
    assign select[v] = level[v-1] && !level[v];
  end

  assign select[MERGE_WIDTH] = level[MERGE_WIDTH-1];

  // Encode the count
  always_comb begin
    count = '0;
    for (int v = 1; v <= MERGE_WIDTH; v++) begin
      count = count | (select[v] ? COUNT_WIDTH'(v) : '0);
    end
  end

endmodule
