// ===========================================================================
// pimc_csa_tree.sv : 4-2 compressor tree to carry-save form
// ===========================================================================

module pimc_csa_tree #(
  parameter int ROWS  = 16,
  parameter int WIDTH = 32,
  parameter int DEPTH = 0
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [ROWS*WIDTH-1:0] partial,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Rows left after one level: 4-2 on every group of four, 3-2 on a group
  // of three, one or two left-over rows pass to the next level
  function automatic int next_rows(input int count);
    if (count % 4 == 3) begin
      return 2 * (count / 4) + 2;
    end
    return 2 * (count / 4) + count % 4;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = next_rows(count);
    end
    return count;
  endfunction

  // DEPTH above zero stops the tree early and leaves its rows in partial
  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2 && (DEPTH == 0 || levels < DEPTH)) begin
      count  = next_rows(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS*WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_at(l);
    localparam int GROUPS = COUNT / 4;
    localparam int LEFT   = COUNT % 4;
    localparam int OUT    = next_rows(COUNT);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      pimc_csa42 #(.WIDTH(WIDTH)) u_csa42 (
        .in0   (level_rows[l][(4*g)*WIDTH +: WIDTH]),
        .in1   (level_rows[l][(4*g+1)*WIDTH +: WIDTH]),
        .in2   (level_rows[l][(4*g+2)*WIDTH +: WIDTH]),
        .in3   (level_rows[l][(4*g+3)*WIDTH +: WIDTH]),
        .sum   (level_rows[l+1][(2*g)*WIDTH +: WIDTH]),
        .carry (level_rows[l+1][(2*g+1)*WIDTH +: WIDTH])
      );
    end

    if (LEFT == 3) begin : g_triple
      pimc_csa32 #(.WIDTH(WIDTH)) u_csa32 (
        .in0   (level_rows[l][(4*GROUPS)*WIDTH +: WIDTH]),
        .in1   (level_rows[l][(4*GROUPS+1)*WIDTH +: WIDTH]),
        .in2   (level_rows[l][(4*GROUPS+2)*WIDTH +: WIDTH]),
        .sum   (level_rows[l+1][(2*GROUPS)*WIDTH +: WIDTH]),
        .carry (level_rows[l+1][(2*GROUPS+1)*WIDTH +: WIDTH])
      );
    end else if (LEFT > 0) begin : g_pass
      assign level_rows[l+1][2*GROUPS*WIDTH +: LEFT*WIDTH] = level_rows[l][4*GROUPS*WIDTH +: LEFT*WIDTH];
    end

    if (OUT < ROWS) begin : g_unused
      assign level_rows[l+1][ROWS*WIDTH-1:OUT*WIDTH] = '0;
    end
  end

  assign partial = level_rows[LEVELS];

  if (ROWS == 1) begin : g_single
    assign sum   = level_rows[LEVELS][WIDTH-1:0];
    assign carry = '0;
  end else begin : g_final
    assign sum   = level_rows[LEVELS][WIDTH-1:0];
    assign carry = level_rows[LEVELS][2*WIDTH-1:WIDTH];
  end

endmodule
