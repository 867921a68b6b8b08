// Cost input: takes the cost stream, two beats a pixel, and writes each pixel's sixteen costs as one word into the
// raw cost buffer of its pair. The last beat of a pair is taken only when the sequencer allows it, which is when the
// upward pass can start on the pair in the next cycle. That pass also frees the buffer that the pair after next
// fills, because it reads its root before the first write there can arrive, so no buffer needs a full flag.
module cost_input (
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_active_async,

  // Cost stream
  input  logic              cost_valid,
  output logic              cost_ready,
  input  logic [63:0]       cost_data,

  // Sequencer and upward pass
  input  logic              last_beat_allowed_next,
  output logic              last_beat_offered,
  output logic              pair_complete,
  output logic              receiving,

  // Raw cost buffer writes
  output logic [1:0]        raw_we,
  output logic [7:0]        raw_addr,
  output logic [127:0]      raw_wdata
);

  localparam logic [8:0] LAST_BEAT = 9'd511;

  // Beat count within the pair: pixel in the upper bits, slice in bit 0
  // The stream's valid arrives late in the cycle, so every next state is prepared for both outcomes and valid only
  // chooses between them.
  logic       ready;
  logic       accept;
  logic [8:0] beat;
  logic       write_buffer;
  logic       ready_if_taken;
  logic       ready_if_held;

  assign accept = cost_valid && ready;
  assign last_beat_offered = ready && beat == LAST_BEAT;
  assign pair_complete = cost_valid && last_beat_offered;
  assign ready_if_taken = beat != LAST_BEAT - 9'd1 || last_beat_allowed_next;
  assign ready_if_held = beat != LAST_BEAT || last_beat_allowed_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      beat <= '0;
      write_buffer <= 1'b0;
    end else begin
      ready <= accept ? ready_if_taken : ready_if_held;
      if (accept) begin
        beat <= beat + 9'd1;
      end
      if (pair_complete) begin
        write_buffer <= !write_buffer;
      end
    end
  end

  // A ready from a synchronously reset register would take one more beat after the reset pin falls.
  assign cost_ready = ready && !reset_active_async;
  assign receiving = beat != '0;

  // Input register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_pixel;
  logic        beat_slice;
  logic        beat_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
    beat_data <= cost_data;
    beat_pixel <= beat[8:1];
    beat_slice <= beat[0];
    beat_buffer <= write_buffer;
  end

  // Word assembly and write, two cycles after the pixel's second beat
  always_ff @(posedge clk) begin
    if (reset) begin
      raw_we <= '0;
    end else begin
      raw_we[0] <= beat_valid && beat_slice && !beat_buffer;
      raw_we[1] <= beat_valid && beat_slice && beat_buffer;
    end
    if (beat_valid && !beat_slice) begin
      raw_wdata[63:0] <= beat_data;
    end
    if (beat_valid && beat_slice) begin
      raw_wdata[127:64] <= beat_data;
      raw_addr <= beat_pixel;
    end
  end

endmodule
