// Bucket reader: walks the edge lists of one tile in ascending weight and queues the edges for
// Kruskal's algorithm, one edge a cycle. Each read of an edge list word returns the link to the next
// edge of the same bucket, so the read data drives the next read address directly. When a list ends,
// the head of the next non-empty bucket takes its place in the same cycle.
module bucket_reader (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic              stop,
  input  logic [31:0][8:0]  bucket_heads,

  // Edge list reads
  output logic              read_enable,
  output logic [7:0]        read_addr,
  input  logic [31:0]       read_data,

  // Edge queue
  output logic              edge_valid,
  output logic [7:0]        edge_pixel,
  output logic              edge_direction,
  input  logic              edge_pop
);

  localparam int Depth = 4;

  logic        active;
  logic [31:0] pending_buckets;
  logic        link_valid;
  logic        link_direction;
  logic        held_valid;
  logic [8:0]  held_edge;

  // Next bucket
  logic [4:0]  next_bucket;
  logic        next_bucket_valid;

  always_comb begin
    next_bucket = 5'd0;
    next_bucket_valid = 1'b0;
    for (int bucket = 31; bucket >= 0; bucket--) begin
      if (pending_buckets[bucket]) begin
        next_bucket = 5'(bucket);
        next_bucket_valid = 1'b1;
      end
    end
  end

  // Next edge
  logic [8:0] link;
  logic [8:0] candidate;
  logic       candidate_valid;
  logic       take_bucket;

  assign link = link_direction ? read_data[17:9] : read_data[8:0];

  always_comb begin
    take_bucket = 1'b0;
    candidate = held_edge;
    candidate_valid = held_valid;
    if (!held_valid) begin
      if (link_valid && link != 9'd0) begin
        candidate = link;
        candidate_valid = 1'b1;
      end else begin
        candidate = bucket_heads[next_bucket];
        candidate_valid = active & next_bucket_valid;
        take_bucket = candidate_valid;
      end
    end
  end

  // Queue
  // The pop comes late in the cycle, from the union-find's decision, so the queue's next state is
  // formed both with and without it and the pop selects between the two last.
  logic [Depth-1:0][8:0] queue;
  logic [$clog2(Depth+1)-1:0] count;
  logic push;
  logic pop;
  logic push_with_pop;
  logic push_without_pop;

  assign pop = edge_pop & edge_valid;
  assign push_with_pop = candidate_valid & !stop;
  assign push_without_pop = candidate_valid & count < 3'(Depth) & !stop;
  assign push = pop ? push_with_pop : push_without_pop;
  assign edge_valid = count != 0;
  assign edge_pixel = queue[0][8:1];
  assign edge_direction = queue[0][0];

  assign read_enable = push;
  assign read_addr = candidate[8:1];

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      active <= 1'b0;
      link_valid <= 1'b0;
      held_valid <= 1'b0;
      count <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        for (int bucket = 0; bucket < 32; bucket++) begin
          pending_buckets[bucket] <= bucket_heads[bucket] != 9'd0;
        end
      end else if (take_bucket) begin
        pending_buckets[next_bucket] <= 1'b0;
      end
      link_valid <= push;
      link_direction <= candidate[0];
      held_valid <= candidate_valid & !push;
      held_edge <= candidate;
      if (pop) begin
        count <= push_with_pop ? count : count - 3'd1;
      end else begin
        count <= push_without_pop ? count + 3'd1 : count;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < Depth; slot++) begin
      if (pop) begin
        if (push_with_pop && 3'(slot + 1) == count) begin
          queue[slot] <= candidate;
        end else if (slot < Depth - 1) begin
          queue[slot] <= queue[slot + 1];
        end
      end else if (push_without_pop && 3'(slot) == count) begin
        queue[slot] <= candidate;
      end
    end
  end

endmodule
