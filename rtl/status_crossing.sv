// Status crossing from clk to pclk: the core's busy level through a synchronizer, and the tree statistics as a
// held word with a four-phase request and acknowledge. The core raises the request when a tree finishes and drops
// it when the acknowledge returns, and the pclk side captures the word on a rise of the synchronized request only.
// A core reset leaves the request alone, so a finished tree still shows and the reset never reads as one, and an
// APB reset, synchronized into clk, drops it.
module status_crossing (
  // Core side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_reset_async,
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
  logic        tree_request;
  logic        tree_request_sync;
  logic        tree_acknowledge;
  logic        tree_acknowledge_sync;
  logic        apb_reset_clk;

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
    end else if (tree_done) begin
      tree_count <= tree_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset && tree_done) begin
      tree_status <= {tree_count_next, tree_cycles};
    end
  end

  // Request
  sync_bit u_apb_reset_clk_sync (
    .clk      (clk),
    .data_in  (apb_reset_async),
    .data_out (apb_reset_clk)
  );

  // After a power-up the request may hold a finish that the builder showed before its reset. The APB reset clears
  // it, and since each reset falls before the other rises, that clear comes after the core reset has taken effect.
  always_ff @(posedge clk) begin
    if (apb_reset_clk) begin
      tree_request <= 1'b0;
    end else if (tree_done && !core_reset) begin
      tree_request <= 1'b1;
    end else if (tree_acknowledge_sync) begin
      tree_request <= 1'b0;
    end
  end

  sync_bit u_tree_acknowledge_sync (
    .clk      (clk),
    .data_in  (tree_acknowledge),
    .data_out (tree_acknowledge_sync)
  );

  // Capture in the pclk domain
  // The acknowledge follows the synchronized request in reset too, so a request that rose before the APB side
  // left reset is never captured.
  sync_bit u_tree_request_sync (
    .clk      (pclk),
    .data_in  (tree_request),
    .data_out (tree_request_sync)
  );

  always_ff @(posedge pclk) begin
    tree_acknowledge <= tree_request_sync;
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      tree_cycles_register <= 32'd0;
    end else if (tree_request_sync && !tree_acknowledge) begin
      tree_cycles_register <= {tree_status[27:12], 4'd0, tree_status[11:0]};
    end
  end

endmodule
