// Sequencer: starts the upward pass of each pair, keeps the buffer toggles and the pair count of the tile, and
// paces the cost input. A free-running phase bit lets the last beat of a pair in on one phase only, so that every
// upward pass reads the tree order on one phase and every downward pass on the other. An upward pass starts in the
// cycle after its pair's last beat, except for the first pair of a tile whose tree is not yet valid, which waits.
module sequencer #(
  parameter int PAIRS = 6
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        last_beat_offered,
  input  logic        pair_complete,
  input  logic [1:0]  tree_valid,
  output logic        last_beat_allowed_next,

  // Upward pass start
  output logic        up_start,
  output logic        up_pair_buffer,
  output logic        up_tile_buffer,
  output logic [2:0]  up_pair_index,
  output logic        up_first_pair,
  output logic        up_last_pair,

  // Activity
  input  logic        cost_receiving,
  input  logic        up_active,
  input  logic        down_active,
  input  logic        winner_active,
  input  logic        output_active,
  output logic        core_busy
);

  localparam logic [9:0] SLOT_IDLE = 10'd1023;
  localparam logic [2:0] LAST_PAIR = 3'(PAIRS - 1);

  // Phase and upward slot
  // The slot count is the number of cycles since the last start, and a pass occupies 512 of them.
  logic       phase;
  logic [9:0] slot_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      slot_count <= SLOT_IDLE;
    end else begin
      phase <= !phase;
      if (up_start) begin
        slot_count <= 10'd1;
      end else if (slot_count != SLOT_IDLE) begin
        slot_count <= slot_count + 10'd1;
      end
    end
  end

  // Pair count and toggles
  // The last beat's valid arrives late in the cycle, so it only enables updates prepared from registers.
  logic [2:0] fill_pair;
  logic       pair_toggle;
  logic       tile_toggle;
  logic       pending;
  logic       beat_would_start;
  logic       beat_would_wait;
  logic       start_pending;
  logic       start_now;
  logic [2:0] start_index;

  assign beat_would_start = last_beat_offered && (fill_pair != 3'd0 || tree_valid[tile_toggle]);
  assign beat_would_wait = last_beat_offered && fill_pair == 3'd0 && !tree_valid[tile_toggle];

  // A first pair waits only when its last beat was taken, so the slot is already free. It still has to start on the
  // same phase as any other start.
  assign start_pending = pending && tree_valid[tile_toggle] && phase;
  assign start_now = (pair_complete && beat_would_start) || start_pending;
  assign start_index = pending ? 3'd0 : fill_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pair <= '0;
      pair_toggle <= 1'b0;
      tile_toggle <= 1'b0;
      pending <= 1'b0;
      up_start <= 1'b0;
    end else begin
      if (pair_complete) begin
        fill_pair <= (fill_pair == LAST_PAIR) ? 3'd0 : fill_pair + 3'd1;
      end
      if (pair_complete && beat_would_wait) begin
        pending <= 1'b1;
      end else if (start_pending) begin
        pending <= 1'b0;
      end
      if (start_now) begin
        pair_toggle <= !pair_toggle;
        tile_toggle <= tile_toggle ^ (start_index == LAST_PAIR);
      end
      up_start <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      up_pair_buffer <= pair_toggle;
      up_tile_buffer <= tile_toggle;
      up_pair_index <= start_index;
      up_first_pair <= start_index == 3'd0;
      up_last_pair <= start_index == LAST_PAIR;
    end
  end

  // Last beat admission for the next cycle
  // That cycle must be in the accepting phase, and a start in the cycle after it must find the slot free.
  assign last_beat_allowed_next = !phase && !pending && !up_start && slot_count >= 10'd510;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= cost_receiving || fill_pair != 3'd0 || pending || up_start || up_active || down_active
                   || winner_active || output_active;
    end
  end

endmodule
