// Simulation model of the fakeregfile_64x64 macro
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             wclk
);

  reg [63:0] memory [0:63];
  integer word;

  // Read port
  // A read of the word written on the same edge returns the old word,
  // because both ports sample before the write lands.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // Write port, bits with a mask bit of 1 are written
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0) begin
      if (^waddr_in !== 1'bx)
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      else
        for (word = 0; word < 64; word = word + 1)
          memory[word] <= {64{1'bx}};
    end
  end

endmodule
