// Simulation model of the fakeram7_256x32 macro
module fakeram7_256x32 (
  output reg [31:0]    rd_out,
  input      [7:0]     addr_in,
  input                we_in,
  input      [31:0]    wd_in,
  input                clk,
  input                ce_in
);

  reg [31:0] memory [0:255];
  integer word;

  // Read data is defined only in the cycle after a read. An unknown
  // control or address corrupts every word that the access may touch.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= memory[addr_in];
    else
      rd_out <= {32{1'bx}};

    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in !== 1'bx)
        memory[addr_in] <= {32{1'bx}};
      else
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {32{1'bx}};
    end
  end

endmodule
