// ===========================================================================
// pimc_tracker_leading.sv : leading-zero count by a binary tree
// ===========================================================================

module pimc_tracker_leading #(
  parameter int WIDTH = 32,
  parameter int COUNT = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0] value,
  output logic [COUNT-1:0] zeros
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN   = 1 << LEVELS;

  // Each node holds the count of its span and whether the span is all zero
  logic [SPAN-1:0]                  padded;
  logic [LEVELS:0][SPAN-1:0]        empty;
  logic [LEVELS:0][SPAN-1:0][LEVELS:0] count;

  assign padded = {value, {(SPAN - WIDTH){1'b0}}};

  for (genvar i = 0; i < SPAN; i++) begin : g_leaf
    assign empty[0][i] = ~padded[i];
    assign count[0][i] = '0;
  end

  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    for (genvar i = 0; i < (SPAN >> l); i++) begin : g_node
      logic high_empty;
      assign high_empty  = empty[l-1][2*i+1];
      assign empty[l][i] = high_empty & empty[l-1][2*i];
      assign count[l][i] = high_empty ? count[l-1][2*i] + (LEVELS + 1)'(1 << (l - 1)) : count[l-1][2*i+1];
    end
    for (genvar i = (SPAN >> l); i < SPAN; i++) begin : g_unused
      assign empty[l][i] = 1'b0;
      assign count[l][i] = '0;
    end
  end

  // An all-zero value counts WIDTH
  assign zeros = empty[LEVELS][0] ? COUNT'(WIDTH) : COUNT'(count[LEVELS][0]);

endmodule
