// Status crossing from clk to pclk: the core's busy level through a synchronizer, and the tree
// statistics as a held word that the pclk side captures when the synchronized flag changes.
// Neither the held word nor its flag's edge detector is reset, so a core reset alone can only
// recapture the unchanged word and TREE_CYCLES keeps its value.
module status_crossing (
  // Core side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_busy,
  input  logic        tree_done,
  input  logic [11:0] tree_cycles,

  // APB side
  input  logic        pclk,
  input  logic        apb_reset,
  output logic        core_busy_sync,
  output logic [31:0] tree_cycles_register
);

  logic [15:0] tree_count;
  logic [15:0] tree_count_next;
  logic [27:0] tree_status;
  logic        tree_flag;
  logic        tree_flag_sync;
  logic        tree_flag_seen;

  // Core busy
  sync_bit u_core_busy_sync (
    .clk      (pclk),
    .data_in  (core_busy),
    .data_out (core_busy_sync)
  );

  // Tree statistics
  assign tree_count_next = tree_count + 16'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tree_count <= 16'd0;
      tree_flag <= 1'b0;
    end else if (tree_done) begin
      tree_count <= tree_count_next;
      tree_flag <= !tree_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset && tree_done) begin
      tree_status <= {tree_count_next, tree_cycles};
    end
  end

  // Capture in the pclk domain
  sync_bit u_tree_flag_sync (
    .clk      (pclk),
    .data_in  (tree_flag),
    .data_out (tree_flag_sync)
  );

  always_ff @(posedge pclk) begin
    tree_flag_seen <= tree_flag_sync;
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      tree_cycles_register <= 32'd0;
    end else if (tree_flag_sync != tree_flag_seen) begin
      tree_cycles_register <= {tree_status[27:12], 4'd0, tree_status[11:0]};
    end
  end

endmodule
