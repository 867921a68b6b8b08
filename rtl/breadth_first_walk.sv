// Breadth-first walk: writes a tile's tree into a tree order buffer from pixel 0, using the buffer
// itself as the queue. An emitter appends one child a cycle of the node that it is expanding; the
// child's own children are looked up in the tree edge flags as it is appended, so its entry is
// written once, complete, and its weight is read from the tile's edge list. A fetch stage takes the
// queue in order, one position a cycle: the two most recent positions come from registers, older
// ones are read back from the buffer, and a four-entry reorder queue hands the expanded nodes to the
// emitter. Queue reads take the port before writes. Every cycle of the walk then appends a child or
// fetches a position, and the walk is held to its worst case so that it always takes the same time.
module breadth_first_walk #(
  parameter int WalkCycles = 512
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic [255:0]      left_flags,
  input  logic [255:0]      up_flags,
  output logic              busy,
  output logic              finished,

  // Edge list reads for the weights
  output logic              weight_read_enable,
  output logic [7:0]        weight_read_addr,
  input  logic [31:0]       weight_read_data,

  // Tree order buffer
  output logic              order_ce,
  output logic              order_we,
  output logic [7:0]        order_addr,
  output logic [31:0]       order_wdata,
  input  logic [31:0]       order_rdata
);

  localparam int QueueDepth = 4;

  // Neighbours joined by a tree edge, bit 0 up, 1 left, 2 right, 3 down
  logic [3:0] neighbours [256];

  always_comb begin
    for (int node = 0; node < 256; node++) begin
      neighbours[node][0] = up_flags[node];
      neighbours[node][1] = left_flags[node];
      neighbours[node][2] = node % 16 != 15 ? left_flags[(node + 1) % 256] : 1'b0;
      neighbours[node][3] = node < 240 ? up_flags[(node + 16) % 256] : 1'b0;
    end
  end

  function automatic logic [7:0] neighbour(input logic [7:0] node, input logic [1:0] direction);
    case (direction)
      2'd0:    return node - 8'd16;
      2'd1:    return node - 8'd1;
      2'd2:    return node + 8'd1;
      default: return node + 8'd16;
    endcase
  endfunction

  function automatic logic [3:0] direction_bit(input logic [1:0] direction);
    return 4'b0001 << direction;
  endfunction

  logic       active;
  logic [8:0] tail;
  logic [8:0] fetch_position;
  logic [9:0] cycle_count;

  // Expansion job
  logic       job_valid;
  logic [7:0] job_node;
  logic [3:0] job_mask;
  logic       job_first;

  // Append pipeline
  logic       first_valid;
  logic [7:0] first_node;
  logic [7:0] first_parent;
  logic [1:0] first_direction;
  logic       first_first;
  logic       first_last;
  logic [7:0] first_position;
  logic       second_valid;
  logic [7:0] second_position;
  logic [31:0] second_entry;

  // Two most recent positions
  logic [7:0] recent_node [2];
  logic [3:0] recent_mask [2];
  logic       recent_known [2];

  // Reorder queue of expanded nodes
  logic [7:0] queue_node [QueueDepth];
  logic [3:0] queue_mask [QueueDepth];
  logic       queue_ready [QueueDepth];
  logic [1:0] queue_head;
  logic [2:0] queue_count;

  // Queue read pipeline
  logic       fetched_valid;
  logic [1:0] fetched_slot;
  logic       resolved_valid;
  logic [1:0] resolved_slot;
  logic [7:0] resolved_node;
  logic [3:0] resolved_parent;
  logic       resolved_has_children;

  // Child lookup in the first append stage
  logic [3:0] child_mask;

  assign child_mask = neighbours[first_node] & ~direction_bit(2'd3 - first_direction);

  // Emitter source
  logic       job_active;
  logic [2:0] leading_leaves;
  logic       candidate_found;
  logic [1:0] candidate_slot;
  logic       use_queue;

  assign job_active = job_valid & job_mask != 4'd0;

  always_comb begin
    leading_leaves = 3'd0;
    candidate_found = 1'b0;
    candidate_slot = queue_head;
    for (int index = QueueDepth - 1; index >= 0; index--) begin
      logic [1:0] slot;
      slot = queue_head + 2'(index);
      if (3'(index) < queue_count && !(queue_ready[slot] && queue_mask[slot] == 4'd0)) begin
        candidate_found = 1'b1;
        candidate_slot = slot;
        leading_leaves = 3'(index);
      end
    end
    if (!candidate_found) begin
      leading_leaves = queue_count;
    end
  end

  assign use_queue = !job_active & candidate_found & queue_ready[candidate_slot];

  logic [7:0] source_node;
  logic [3:0] source_mask;
  logic       source_first;
  logic [1:0] emit_direction;
  logic [7:0] emit_child;
  logic [3:0] remaining_mask;

  assign source_node = job_active ? job_node : queue_node[candidate_slot];
  assign source_mask = job_active ? job_mask : queue_mask[candidate_slot];
  assign source_first = job_active ? job_first : 1'b1;

  always_comb begin
    emit_direction = 2'd3;
    for (int direction = 3; direction >= 0; direction--) begin
      if (source_mask[direction]) begin
        emit_direction = 2'(direction);
      end
    end
  end

  assign emit_child = neighbour(source_node, emit_direction);
  assign remaining_mask = source_mask & ~direction_bit(emit_direction);

  // Port arbitration: a queue read stalls the append pipeline for the cycle.
  logic fetch;
  logic fetch_read;
  logic second_write;
  logic first_advance;
  logic first_free;
  logic emit;

  assign second_write = second_valid & !fetch_read;
  assign first_advance = first_valid & (!second_valid | second_write);
  assign first_free = !first_valid | first_advance;
  assign emit = active & (job_active | use_queue) & first_free & tail != 9'd256;

  // Fetch
  logic [2:0] popped;
  logic       from_recent;
  logic       recent_index;
  logic [7:0] bypass_node;
  logic [3:0] bypass_mask;

  assign popped = leading_leaves + ((use_queue & emit) ? 3'd1 : 3'd0);
  assign fetch = active & fetch_position < tail & tail != 9'd256 & queue_count - leading_leaves < 3'(QueueDepth);
  assign from_recent = fetch_position + 9'd2 >= tail;
  assign recent_index = fetch_position + 9'd1 != tail;
  assign fetch_read = fetch & !from_recent;
  assign bypass_node = recent_node[recent_index];
  assign bypass_mask = recent_known[recent_index] ? recent_mask[recent_index] : child_mask;

  // Weight read, repeated while the first append stage waits
  function automatic logic [7:0] weight_word(input logic [7:0] parent, input logic [7:0] child,
                                             input logic [1:0] direction);
    return direction < 2'd2 ? parent : child;
  endfunction

  assign weight_read_enable = emit | (first_valid & !first_advance);
  assign weight_read_addr = emit ? weight_word(source_node, emit_child, emit_direction)
                          : weight_word(first_parent, first_node, first_direction);

  logic [4:0] weight;

  assign weight = first_direction == 2'd0 || first_direction == 2'd3 ? weight_read_data[27:23]
                : weight_read_data[22:18];

  // Tree order port
  assign order_ce = fetch_read | second_write;
  assign order_we = !fetch_read;
  assign order_addr = fetch_read ? fetch_position[7:0] : second_position;
  assign order_wdata = second_entry;

  // Finish
  logic written;

  assign written = tail == 9'd256 & !first_valid & !second_valid;
  assign finished = active & written & cycle_count >= 10'(WalkCycles);
  assign busy = active;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      job_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      queue_count <= 3'd0;
      fetched_valid <= 1'b0;
      resolved_valid <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      job_valid <= 1'b1;
      first_valid <= 1'b0;
      second_valid <= 1'b1;
      queue_count <= 3'd0;
      fetched_valid <= 1'b0;
      resolved_valid <= 1'b0;
    end else begin
      if (finished) begin
        active <= 1'b0;
      end
      if (emit) begin
        job_valid <= 1'b1;
      end
      if (emit) begin
        first_valid <= 1'b1;
      end else if (first_advance) begin
        first_valid <= 1'b0;
      end
      if (first_advance) begin
        second_valid <= 1'b1;
      end else if (second_write) begin
        second_valid <= 1'b0;
      end
      queue_count <= queue_count - popped + (fetch ? 3'd1 : 3'd0);
      fetched_valid <= fetch_read;
      resolved_valid <= fetched_valid;
    end
  end

  // Positions and the cycle count
  always_ff @(posedge clk) begin
    if (start) begin
      tail <= 9'd1;
      fetch_position <= 9'd1;
      cycle_count <= 10'd1;
      queue_head <= 2'd0;
    end else begin
      if (emit) begin
        tail <= tail + 9'd1;
      end
      if (fetch) begin
        fetch_position <= fetch_position + 9'd1;
      end
      if (cycle_count != 10'h3ff) begin
        cycle_count <= cycle_count + 10'd1;
      end
      queue_head <= queue_head + popped[1:0];
    end
  end

  // Job and append stages
  always_ff @(posedge clk) begin
    if (start) begin
      job_node <= 8'd0;
      job_mask <= neighbours[0];
      job_first <= 1'b1;
      second_position <= 8'd0;
      second_entry <= {4'd0, 1'b1, neighbours[0] != 4'd0, 2'b11, 24'd0};
    end else begin
      if (emit) begin
        job_node <= source_node;
        job_mask <= remaining_mask;
        job_first <= 1'b0;
        first_node <= emit_child;
        first_parent <= source_node;
        first_direction <= emit_direction;
        first_first <= source_first;
        first_last <= remaining_mask == 4'd0;
        first_position <= tail[7:0];
      end
      if (first_advance) begin
        second_position <= first_position;
        second_entry <= {4'd0, 1'b0, child_mask != 4'd0, first_last, first_first, 3'd0, weight,
                         first_parent, first_node};
      end
    end
  end

  // Recent positions
  always_ff @(posedge clk) begin
    if (start) begin
      recent_known[0] <= 1'b1;
      recent_known[1] <= 1'b1;
      recent_mask[0] <= 4'd0;
      recent_mask[1] <= 4'd0;
    end else if (emit) begin
      recent_node[0] <= emit_child;
      recent_known[0] <= 1'b0;
      recent_node[1] <= recent_node[0];
      recent_known[1] <= 1'b1;
      recent_mask[1] <= recent_known[0] ? recent_mask[0] : child_mask;
    end else if (!recent_known[0]) begin
      recent_known[0] <= 1'b1;
      recent_mask[0] <= child_mask;
    end
  end

  // Reorder queue
  logic [1:0] push_slot;

  assign push_slot = queue_head + queue_count[1:0];

  always_ff @(posedge clk) begin
    if (fetch) begin
      queue_node[push_slot] <= bypass_node;
      queue_mask[push_slot] <= bypass_mask;
      queue_ready[push_slot] <= from_recent;
    end
    if (resolved_valid) begin
      queue_node[resolved_slot] <= resolved_node;
      queue_mask[resolved_slot] <= resolved_has_children
                                   ? neighbours[resolved_node] & ~resolved_parent : 4'd0;
      queue_ready[resolved_slot] <= 1'b1;
    end
  end

  // Queue reads
  // The parent's direction comes from the entry, so the read node's own children are the rest.
  logic [7:0] read_node;
  logic [7:0] read_parent;

  assign read_node = order_rdata[7:0];
  assign read_parent = order_rdata[15:8];

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      fetched_slot <= push_slot;
    end
    if (fetched_valid) begin
      resolved_slot <= fetched_slot;
      resolved_node <= read_node;
      resolved_has_children <= order_rdata[26];
      resolved_parent[0] <= read_parent == read_node - 8'd16;
      resolved_parent[1] <= read_parent == read_node - 8'd1;
      resolved_parent[2] <= read_parent == read_node + 8'd1;
      resolved_parent[3] <= read_parent == read_node + 8'd16;
    end
  end

endmodule
