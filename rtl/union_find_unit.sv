// Union-find unit: runs Kruskal's algorithm over the edge queue and stops at the 255th accepted edge.
// Each node's 16-bit entry in the union-find memory holds its root label and the link to the next
// member of its set, in a circular list; a root's entry holds its set size less one in place of the
// label, and a root flag register marks the roots. A find is one read. A union swaps the two roots'
// links, which splices the lists, and relabels the smaller set by walking its list, one read a member.
module union_find_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  output logic        ready,
  output logic        busy,
  output logic        done,

  // Edge queue
  input  logic        edge_valid,
  input  logic [7:0]  edge_pixel,
  input  logic        edge_direction,
  output logic        edge_pop,

  // Tree edge flags
  output logic        flag_set,
  output logic [8:0]  flag_edge,

  // Union-find memory
  output logic        read_enable,
  output logic [5:0]  read_addr,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [5:0]  write_addr,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  typedef enum logic [1:0] {
    ModeIdle,
    ModeRun,
    ModeDrain,
    ModeInit
  } mode_t;

  // What the read data of this cycle holds
  typedef enum logic [2:0] {
    ReadNone,
    ReadWait,
    ReadFindA,
    ReadFindBoth,
    ReadFindB,
    ReadRootA,
    ReadRootB,
    ReadMember
  } read_t;

  typedef enum logic [1:0] {
    SourceOwn,
    SourceForward,
    SourceMemory
  } source_t;

  mode_t       mode;
  read_t       read_kind;
  logic [5:0]  init_word;
  logic [7:0]  accepted;
  logic [255:0] root_flags;

  // Current edge
  logic [7:0]  node_a;
  logic [7:0]  node_b;
  logic        edge_upper;
  logic        root_flag_a;
  logic        root_flag_b;

  // Roots of the current edge
  logic [7:0]  root_a;
  logic [7:0]  root_b;
  source_t     source_a;
  source_t     source_b;
  logic [15:0] own_a;
  logic [15:0] own_b;
  logic [15:0] entry_a;

  // Last union, forwarded until its writes have landed
  logic        last_valid;
  logic [7:0]  last_small;
  logic [7:0]  last_large;
  logic [7:0]  last_large_size;
  logic [7:0]  last_large_link;
  logic [7:0]  last_small_link;
  logic        clear_root;
  logic        small_pending;
  logic        large_pending;

  // Relabel walk
  logic [1:0]  member_slot;
  logic [7:0]  member_count;

  function automatic logic [15:0] slot(input logic [63:0] word, input logic [1:0] index);
    return word[16 * index +: 16];
  endfunction

  // Find
  // A node or label equal to the last smaller root is stale and stands for the last larger root,
  // and the larger root's own entry comes from the forwarding registers until it is written.
  function automatic logic [9:0] resolve(input logic [7:0] node, input logic root_flag,
                                         input logic [7:0] label, input logic forward_valid,
                                         input logic [7:0] stale_root, input logic [7:0] forward_root);
    logic [7:0] root;
    source_t source;
    if (forward_valid && node == stale_root) begin
      root = forward_root;
      source = SourceForward;
    end else if (root_flag) begin
      root = node;
      source = forward_valid && node == forward_root ? SourceForward : SourceOwn;
    end else begin
      root = forward_valid && label == stale_root ? forward_root : label;
      source = forward_valid && root == forward_root ? SourceForward : SourceMemory;
    end
    return {source, root};
  endfunction

  logic [15:0] slot_a;
  logic [15:0] slot_b;
  logic [9:0]  resolved_a;
  logic [9:0]  resolved_b;
  logic        accept;

  assign slot_a = slot(read_data, node_a[1:0]);
  assign slot_b = slot(read_data, node_b[1:0]);
  assign resolved_a = resolve(node_a, root_flag_a, slot_a[7:0], last_valid, last_small, last_large);
  assign resolved_b = resolve(node_b, root_flag_b, slot_b[7:0], last_valid, last_small, last_large);

  // Accept decision
  // The decision compares the roots as read, each against the other and against the last larger
  // root, beside the stale checks rather than behind them, since the read data drives the next
  // read address through it. Root A of a two-word find was resolved in the cycle before.
  logic [7:0] direct_a;
  logic [7:0] direct_b;
  logic       stale_a;
  logic       stale_b;
  logic       same_root;

  assign direct_a = read_kind != ReadFindBoth ? root_a : root_flag_a ? node_a : slot_a[7:0];
  assign direct_b = root_flag_b ? node_b : slot_b[7:0];
  assign stale_a = read_kind == ReadFindBoth && last_valid
                && (node_a == last_small || (!root_flag_a && slot_a[7:0] == last_small));
  assign stale_b = last_valid && (node_b == last_small || (!root_flag_b && slot_b[7:0] == last_small));

  always_comb begin
    case ({stale_a, stale_b})
      2'b00:   same_root = direct_a == direct_b;
      2'b01:   same_root = direct_a == last_large;
      2'b10:   same_root = direct_b == last_large;
      default: same_root = 1'b1;
    endcase
  end

  assign accept = (read_kind == ReadFindBoth || read_kind == ReadFindB) && !same_root;

  // Union
  logic [15:0] entry_b;
  logic        b_smaller;
  logic [7:0]  small_root;
  logic [7:0]  large_root;
  logic [7:0]  small_link;
  logic [7:0]  large_link;
  logic [7:0]  small_size;

  always_comb begin
    case (source_b)
      SourceOwn:     entry_b = own_b;
      SourceForward: entry_b = {last_large_link, last_large_size};
      default:       entry_b = slot(read_data, root_b[1:0]);
    endcase
  end

  assign b_smaller = entry_b[7:0] <= entry_a[7:0];
  assign small_root = b_smaller ? root_b : root_a;
  assign large_root = b_smaller ? root_a : root_b;
  assign small_link = b_smaller ? entry_b[15:8] : entry_a[15:8];
  assign large_link = b_smaller ? entry_a[15:8] : entry_b[15:8];
  assign small_size = b_smaller ? entry_b[7:0] : entry_a[7:0];

  // Next edge
  logic [7:0] queue_a;
  logic       queue_same_word;

  assign queue_a = edge_direction ? edge_pixel - 8'd16 : edge_pixel - 8'd1;
  assign queue_same_word = !edge_direction && edge_pixel[1:0] != 2'd0;

  // Read sequencing
  logic       last_edge;
  logic       next_edge;
  read_t      next_read;
  logic [5:0] next_addr;
  logic [7:0] member_link;

  assign last_edge = accepted == 8'd254;
  assign member_link = slot(read_data, member_slot)[15:8];

  always_comb begin
    next_edge = 1'b0;
    next_read = ReadNone;
    next_addr = queue_a[7:2];
    case (read_kind)
      ReadWait: begin
        next_edge = 1'b1;
      end
      ReadFindA: begin
        next_read = ReadFindB;
        next_addr = node_b[7:2];
      end
      ReadFindBoth: begin
        if (!accept) begin
          next_edge = 1'b1;
        end else if (!last_edge) begin
          next_read = ReadRootA;
          next_addr = slot_a[7:2];
        end
      end
      ReadFindB: begin
        if (!accept) begin
          next_edge = 1'b1;
        end else if (!last_edge) begin
          next_read = ReadRootA;
          next_addr = root_a[7:2];
        end
      end
      ReadRootA: begin
        next_read = ReadRootB;
        next_addr = root_b[7:2];
      end
      ReadRootB: begin
        if (small_size != 8'd0) begin
          next_read = ReadMember;
          next_addr = small_link[7:2];
        end else begin
          next_edge = 1'b1;
        end
      end
      ReadMember: begin
        if (member_count != 8'd1) begin
          next_read = ReadMember;
          next_addr = member_link[7:2];
        end else begin
          next_edge = 1'b1;
        end
      end
      default: begin
      end
    endcase
    if (next_edge) begin
      next_read = !edge_valid ? ReadWait
                : queue_same_word ? ReadFindBoth
                : ReadFindA;
    end
  end

  // The port reads in every cycle of a run, since a read that nothing uses does no harm and the
  // read data would otherwise decide its own enable.
  assign edge_pop = next_edge & edge_valid;
  assign read_enable = mode == ModeRun;
  assign read_addr = next_addr;

  assign flag_set = accept;
  assign flag_edge = {node_b, edge_upper};
  assign done = accept & last_edge;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= ModeInit;
      read_kind <= ReadNone;
      init_word <= 6'd0;
      last_valid <= 1'b0;
      clear_root <= 1'b0;
      small_pending <= 1'b0;
      large_pending <= 1'b0;
      accepted <= 8'd0;
    end else begin
      case (mode)
        ModeIdle: begin
          if (start) begin
            mode <= ModeRun;
            read_kind <= ReadWait;
          end
        end
        ModeRun: begin
          read_kind <= next_read;
          if (done) begin
            mode <= ModeDrain;
            read_kind <= ReadNone;
          end
        end
        ModeDrain: begin
          if (!small_pending && !large_pending && !clear_root) begin
            mode <= ModeInit;
            init_word <= 6'd0;
          end
        end
        default: begin
          init_word <= init_word + 6'd1;
          if (init_word == 6'd63) begin
            mode <= ModeIdle;
          end
        end
      endcase

      if (mode == ModeInit) begin
        last_valid <= 1'b0;
        accepted <= 8'd0;
      end else if (accept) begin
        accepted <= accepted + 8'd1;
      end

      if (read_kind == ReadRootB) begin
        last_valid <= 1'b1;
        small_pending <= 1'b1;
        large_pending <= 1'b1;
      end else if (read_kind != ReadMember) begin
        if (small_pending) begin
          small_pending <= 1'b0;
        end else begin
          large_pending <= 1'b0;
        end
      end
      clear_root <= read_kind == ReadRootB;
    end
  end

  // Edge and root registers
  always_ff @(posedge clk) begin
    if (edge_pop) begin
      node_b <= edge_pixel;
      node_a <= queue_a;
      edge_upper <= edge_direction;
      root_flag_a <= root_flags[queue_a];
      root_flag_b <= root_flags[edge_pixel];
    end

    case (read_kind)
      ReadFindA: begin
        root_a <= resolved_a[7:0];
        source_a <= source_t'(resolved_a[9:8]);
        own_a <= slot_a;
      end
      ReadFindBoth: begin
        root_a <= resolved_a[7:0];
        source_a <= source_t'(resolved_a[9:8]);
        own_a <= slot_a;
        root_b <= resolved_b[7:0];
        source_b <= source_t'(resolved_b[9:8]);
        own_b <= slot_b;
      end
      ReadFindB: begin
        root_b <= resolved_b[7:0];
        source_b <= source_t'(resolved_b[9:8]);
        own_b <= slot_b;
      end
      ReadRootA: begin
        case (source_a)
          SourceOwn:     entry_a <= own_a;
          SourceForward: entry_a <= {last_large_link, last_large_size};
          default:       entry_a <= slot(read_data, root_a[1:0]);
        endcase
      end
      ReadRootB: begin
        last_small <= small_root;
        last_large <= large_root;
        last_large_size <= entry_a[7:0] + entry_b[7:0] + 8'd1;
        last_large_link <= small_link;
        last_small_link <= large_link;
        member_slot <= small_link[1:0];
        member_count <= small_size;
      end
      ReadMember: begin
        member_slot <= member_link[1:0];
        member_count <= member_count - 8'd1;
      end
      default: begin
      end
    endcase
  end

  // Root flags
  always_ff @(posedge clk) begin
    if (mode == ModeInit) begin
      root_flags <= '1;
    end else if (clear_root) begin
      root_flags[last_small] <= 1'b0;
    end
  end

  // Writes
  // Member labels go out as the walk reads them, then the smaller root's entry, then the larger's.
  // The port registers take each write a cycle ahead, from this cycle's state and read data, so
  // the mask leaves flip-flops and no write is late: the larger root's entry must land before the
  // next union reads it, three cycles after its walk ends.
  logic        next_write_enable;
  logic [5:0]  next_write_addr;
  logic [7:0]  next_write_label;
  logic [7:0]  next_write_link;
  logic        next_write_init;
  logic [3:0]  next_label_mask;
  logic [3:0]  next_link_mask;
  logic        next_init;
  logic [5:0]  next_init_word;
  logic        write_init;
  logic [7:0]  write_label;
  logic [7:0]  write_link;
  logic [3:0]  label_mask;
  logic [3:0]  link_mask;

  function automatic logic [3:0] slot_select(input logic [1:0] index);
    return 4'b0001 << index;
  endfunction

  assign next_init = (mode == ModeDrain && !small_pending && !large_pending && !clear_root)
                   || (mode == ModeInit && init_word != 6'd63);
  assign next_init_word = mode == ModeInit ? init_word + 6'd1 : 6'd0;

  always_comb begin
    next_write_enable = 1'b0;
    next_write_addr = last_small[7:2];
    next_write_label = last_large;
    next_write_link = 8'd0;
    next_write_init = 1'b0;
    next_label_mask = 4'd0;
    next_link_mask = 4'd0;
    if (read_kind == ReadRootB) begin
      next_write_enable = 1'b1;
      next_write_label = large_root;
      if (small_size != 8'd0) begin
        next_write_addr = small_link[7:2];
        next_label_mask = slot_select(small_link[1:0]);
      end else begin
        next_write_addr = small_root[7:2];
        next_write_link = large_link;
        next_label_mask = slot_select(small_root[1:0]);
        next_link_mask = slot_select(small_root[1:0]);
      end
    end else if (read_kind == ReadMember) begin
      next_write_enable = 1'b1;
      if (member_count != 8'd1) begin
        next_write_addr = member_link[7:2];
        next_label_mask = slot_select(member_link[1:0]);
      end else begin
        next_write_link = last_small_link;
        next_label_mask = slot_select(last_small[1:0]);
        next_link_mask = slot_select(last_small[1:0]);
      end
    end else if (small_pending && large_pending) begin
      next_write_enable = 1'b1;
      next_write_addr = last_large[7:2];
      next_write_label = last_large_size;
      next_write_link = last_large_link;
      next_label_mask = slot_select(last_large[1:0]);
      next_link_mask = slot_select(last_large[1:0]);
    end else if (next_init) begin
      next_write_enable = 1'b1;
      next_write_addr = next_init_word;
      next_write_label = 8'd0;
      next_write_link = {next_init_word, 2'd0};
      next_write_init = 1'b1;
      next_label_mask = 4'b1111;
      next_link_mask = 4'b1111;
    end
  end

  // After a reset the memory is re-initialized from word 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b1;
      write_addr <= 6'd0;
      write_label <= 8'd0;
      write_link <= 8'd0;
      write_init <= 1'b1;
      label_mask <= 4'b1111;
      link_mask <= 4'b1111;
    end else begin
      write_enable <= next_write_enable;
      write_addr <= next_write_addr;
      write_label <= next_write_label;
      write_link <= next_write_link;
      write_init <= next_write_init;
      label_mask <= next_label_mask;
      link_mask <= next_link_mask;
    end
  end

  // An initial word links each node to itself.
  for (genvar index = 0; index < 4; index++) begin : g_slot
    assign write_data[16 * index +: 16] = {write_link[7:2], write_init ? 2'(index) : write_link[1:0],
                                           write_label};
    assign write_mask[16 * index +: 8] = {8{label_mask[index]}};
    assign write_mask[16 * index + 8 +: 8] = {8{link_mask[index]}};
  end

  assign ready = mode == ModeIdle;
  assign busy = mode != ModeIdle || small_pending || large_pending;

endmodule
