// Luma input: takes one beat of four pixels at most every fourth cycle, computes the weight of each
// pixel's left and upper edge against the previous pixel and a one-row buffer, and pushes both edges
// onto the last-in first-out list of their weight. Bucket heads are registers, one set per edge list
// buffer, and each pixel's edge list word holds its two weights and the links to the next edges.
// The beat register and the ready logic run on the free clock, everything else on the gated clock.
module luma_input (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 reset,
  input  logic                 reset_active_async,

  // Luma stream
  input  logic                 luma_valid,
  output logic                 luma_ready,
  input  logic [31:0]          luma_data,

  // Buffer state from the builder
  input  logic [1:0]           buffer_free,

  // Edge list writes
  output logic                 write_enable,
  output logic                 write_buffer,
  output logic [7:0]           write_addr,
  output logic [31:0]          write_data,

  // Tile hand-over
  output logic                 busy,
  output logic                 last_beat,
  output logic                 last_beat_buffer,
  output logic                 tile_done,
  output logic                 tile_buffer,
  output logic [1:0][31:0][8:0] bucket_heads
);

  // Beat register and pacing, on the free clock
  logic        ready_register;
  logic        beat_valid;
  logic [1:0]  beat_step;
  logic [31:0] beat_data;
  logic [5:0]  beat_index;
  logic        beat_buffer;
  logic [5:0]  beat_count;
  logic        fill_buffer;
  logic        accept;
  logic        next_beat_valid;
  logic [1:0]  next_beat_step;
  logic        next_fill_buffer;

  // The port's ready falls with the reset pin; the unit itself takes a beat on
  // its registered ready, so the raw reset reaches no register but through its
  // synchronizer. A beat taken as the reset falls is discarded with the tile.
  assign luma_ready = ready_register & !reset_active_async;
  assign accept = luma_valid & ready_register;

  always_comb begin
    next_beat_valid = beat_valid;
    next_beat_step = beat_step;
    next_fill_buffer = fill_buffer;
    if (accept) begin
      next_beat_valid = 1'b1;
      next_beat_step = 2'd0;
      if (beat_count == 6'd63) begin
        next_fill_buffer = !fill_buffer;
      end
    end else if (beat_valid) begin
      next_beat_step = beat_step + 2'd1;
      if (beat_step == 2'd3) begin
        next_beat_valid = 1'b0;
      end
    end
  end

  // A beat may be taken on the edge that samples pixel 3 of the previous one. A beat taken always
  // clears ready, so luma_valid only gates the rest at the end of the path.
  logic ready_without_beat;

  assign ready_without_beat = (!beat_valid || beat_step >= 2'd2) && buffer_free[fill_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      beat_valid <= 1'b0;
      beat_step <= 2'd0;
      beat_count <= 6'd0;
      fill_buffer <= 1'b0;
    end else begin
      ready_register <= ready_without_beat && !accept;
      beat_valid <= next_beat_valid;
      beat_step <= next_beat_step;
      fill_buffer <= next_fill_buffer;
      if (accept) begin
        beat_count <= beat_count + 6'd1;
      end
    end
  end

  // The beat register loads whenever the input is ready, so luma_valid drives only the few
  // control registers. A load without a beat is never used.
  always_ff @(posedge clk) begin
    if (ready_register) begin
      beat_data <= luma_data;
      beat_index <= beat_count;
      beat_buffer <= fill_buffer;
    end
  end

  assign last_beat = beat_valid & beat_step == 2'd0 & beat_index == 6'd63;
  assign last_beat_buffer = beat_buffer;

  // Weights, one pixel a cycle
  logic [7:0]  pixel;
  logic [7:0]  pixel_up;
  logic [7:0]  previous_pixel;
  logic [7:0]  row_buffer [16];
  logic [7:0]  pixel_index;
  logic [4:0]  weight_left;
  logic [4:0]  weight_up;

  assign pixel = beat_data[8 * beat_step +: 8];
  assign pixel_up = row_buffer[0];
  assign pixel_index = {beat_index, beat_step};

  function automatic logic [4:0] edge_weight(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] difference;
    difference = first > second ? first - second : second - first;
    return difference > 8'd31 ? 5'd31 : difference[4:0];
  endfunction

  // The pixels of a beat are handled in consecutive cycles, so the left neighbour is always the
  // pixel of the cycle before, from this beat or the previous one.
  assign weight_left = edge_weight(pixel, previous_pixel);
  assign weight_up = edge_weight(pixel, pixel_up);

  logic       stage_valid;
  logic [7:0] stage_pixel;
  logic       stage_buffer;
  logic [4:0] stage_weight_left;
  logic [4:0] stage_weight_up;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      stage_pixel <= pixel_index;
      stage_buffer <= beat_buffer;
      stage_weight_left <= weight_left;
      stage_weight_up <= weight_up;
      previous_pixel <= pixel;
      for (int column = 0; column < 15; column++) begin
        row_buffer[column] <= row_buffer[column + 1];
      end
      row_buffer[15] <= pixel;
    end
  end

  // Bucket push
  // The left edge goes on first, so an upper edge of the same weight links to it.
  logic       has_left;
  logic       has_up;
  logic [8:0] left_edge;
  logic [8:0] up_edge;
  logic [8:0] left_link;
  logic [8:0] up_link;

  assign has_left = stage_pixel[3:0] != 4'd0;
  assign has_up = stage_pixel[7:4] != 4'd0;
  assign left_edge = {stage_pixel, 1'b0};
  assign up_edge = {stage_pixel, 1'b1};
  assign left_link = has_left ? bucket_heads[stage_buffer][stage_weight_left] : 9'd0;
  assign up_link = !has_up ? 9'd0
                 : has_left & stage_weight_up == stage_weight_left ? left_edge
                 : bucket_heads[stage_buffer][stage_weight_up];

  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      if (stage_pixel == 8'd0) begin
        bucket_heads[stage_buffer] <= '0;
      end
      if (has_left) begin
        bucket_heads[stage_buffer][stage_weight_left] <= left_edge;
      end
      if (has_up) begin
        bucket_heads[stage_buffer][stage_weight_up] <= up_edge;
      end
    end
  end

  // Edge list word
  assign write_enable = stage_valid;
  assign write_buffer = stage_buffer;
  assign write_addr = stage_pixel;
  assign write_data = {4'd0,
                       has_up ? stage_weight_up : 5'd0,
                       has_left ? stage_weight_left : 5'd0,
                       up_link,
                       left_link};

  assign tile_done = stage_valid & stage_pixel == 8'd255;
  assign tile_buffer = stage_buffer;
  assign busy = beat_valid | stage_valid;

endmodule
