// Weighted product floor((s x + 128 round) / 256) of an 8-bit similarity and a 16-bit cost.
// The eight partial products and the rounding row are reduced in carry-save form and then added once. The rounding
// bit is a row of its own with a single bit in column 7, so it enters a full adder of the first level.
module weighted_product (
  input  logic [7:0]  similarity,
  input  logic [15:0] value,
  input  logic        round,
  output logic [15:0] product
);

  localparam int WIDTH = 24;

  logic [8:0][WIDTH-1:0] rows;

  // Partial products and rounding row
  for (genvar k = 0; k < 8; k++) begin : g_partial
    assign rows[k] = similarity[k] ? (WIDTH'(value) << k) : '0;
  end
  assign rows[8] = WIDTH'(round) << 7;

  // Level 1: nine rows to six
  logic [5:0][WIDTH-1:0] level1;
  for (genvar g = 0; g < 3; g++) begin : g_level1
    assign level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
    assign level1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
  end

  // Level 2: six rows to four
  logic [3:0][WIDTH-1:0] level2;
  for (genvar g = 0; g < 2; g++) begin : g_level2
    assign level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
    assign level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
  end

  // Level 3: four rows to three
  logic [2:0][WIDTH-1:0] level3;
  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
  assign level3[2] = level2[3];

  // Level 4: three rows to two
  logic [1:0][WIDTH-1:0] level4;
  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;

  // Final carry-propagate add
  logic [WIDTH-1:0] total;
  assign total = level4[0] + level4[1];
  assign product = total[23:8];

endmodule
