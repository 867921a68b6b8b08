// Similarity table crossing from pclk to clk by a four-phase request and acknowledge handshake.
// The held copy stays still while the request is high, and the clk side loads it into the pending
// table on the first cycle that it sees the synchronized request without its own acknowledge.
// The commit stays busy until the acknowledge has returned low in the pclk domain. Each side's signal is
// held at 0 from the moment its own reset pin falls, so that the other side never acts on what a side held
// before its reset took effect.
module table_crossing (
  // APB side
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         apb_reset_async,
  input  logic         commit_start,
  output logic         commit_busy,
  input  logic [255:0] held_table,

  // Core side
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_reset_async,
  output logic [255:0] pending_table
);

  logic request;
  logic request_sent;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sent;
  logic acknowledge_sync;

  // Request
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else if (commit_start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  assign request_sent = request & !apb_reset_async;

  sync_bit u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge_sent),
    .data_out (acknowledge_sync)
  );

  assign commit_busy = request | acknowledge_sync;

  // Acknowledge and copy
  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request_sent),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign acknowledge_sent = acknowledge & !core_reset_async;

  // Pending table, entry w resets to 255 - 8w
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int entry = 0; entry < 32; entry++) begin
        pending_table[8*entry +: 8] <= 8'(255 - 8 * entry);
      end
    end else if (request_sync & !acknowledge) begin
      pending_table <= held_table;
    end
  end

endmodule
