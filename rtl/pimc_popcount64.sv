// ===========================================================================
// pimc_popcount64.sv : population count of 64 bits
// ===========================================================================

module pimc_popcount64 (
  input  logic [63:0] bits,
  output logic [6:0]  count
);

  // Balanced tree of adders, one level per doubling of the group size
  logic [1:0] level1 [32];
  logic [2:0] level2 [16];
  logic [3:0] level3 [8];
  logic [4:0] level4 [4];
  logic [5:0] level5 [2];

  always_comb begin
    for (int i = 0; i < 32; i++)
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 16; i++)
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    for (int i = 0; i < 8; i++)
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    for (int i = 0; i < 4; i++)
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    for (int i = 0; i < 2; i++)
      level5[i] = {1'b0, level4[2*i]} + {1'b0, level4[2*i+1]};
    count = {1'b0, level5[0]} + {1'b0, level5[1]};
  end

endmodule
