// Disparity output: after the last winner write of a tile, reads the tile's winner buffer in raster order, one
// pixel a cycle, and sends the disparity with its margin, min(second - best, 511), as a burst of 256 words.
module disparity_output (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic              burst_start,
  input  logic              burst_tile_buffer,

  // Winner buffers
  output logic [1:0]        winner_ce,
  output logic [7:0]        winner_addr,
  input  logic [1:0][63:0]  winner_rdata,

  output logic              disp_valid,
  output logic [15:0]       disp_data,

  output logic              active
);

  localparam logic [7:0] LAST_PIXEL = 8'd255;
  localparam logic [15:0] MARGIN_MAX = 16'd511;

  // Raster reads
  logic       reading;
  logic [7:0] pixel;
  logic       tile_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      winner_ce <= '0;
    end else begin
      reading <= burst_start || (reading && pixel != LAST_PIXEL);
      winner_ce[0] <= burst_start ? !burst_tile_buffer : (reading && pixel != LAST_PIXEL && !tile_buffer);
      winner_ce[1] <= burst_start ? burst_tile_buffer : (reading && pixel != LAST_PIXEL && tile_buffer);
    end
    if (burst_start) begin
      tile_buffer <= burst_tile_buffer;
    end
  end

  // The pixel counter is the address register itself, loaded for the read in the next cycle.
  always_ff @(posedge clk) begin
    if (burst_start) begin
      pixel <= '0;
    end else if (reading) begin
      pixel <= pixel + 8'd1;
    end
  end

  assign winner_addr = pixel;

  // Read data and output registers
  logic        read_pending;
  logic        word_valid;
  logic [38:0] word;
  logic [15:0] margin;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      word_valid <= 1'b0;
      disp_valid <= 1'b0;
    end else begin
      read_pending <= |winner_ce;
      word_valid <= read_pending;
      disp_valid <= word_valid;
    end
  end

  // Clock gate
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset || read_pending || word_valid),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign margin = word[31:16] - word[15:0];

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      word <= winner_rdata[tile_buffer][38:0];
    end
    if (reset) begin
      disp_data <= '0;
    end else if (word_valid) begin
      disp_data <= {(margin > MARGIN_MAX) ? 9'd511 : margin[8:0], word[38:32]};
    end
  end

  assign active = reading || read_pending || word_valid || disp_valid;

endmodule
