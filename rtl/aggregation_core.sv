// Aggregation core: cost input, both passes, winner selection and output, with the sequencer that starts them.
// It drives the ports of the raw cost, upward result, upward accumulator, downward cost and winner memories,
// and reads the two tree order buffers that the tree builder fills. The top instances the memory wrappers.
module aggregation_core #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_active_async,
  input  logic                 test_enable,

  // Cost stream
  input  logic                 cost_valid,
  output logic                 cost_ready,
  input  logic [63:0]          cost_data,

  // Disparity stream
  output logic                 disp_valid,
  output logic [15:0]          disp_data,

  // Tree builder
  input  logic [1:0]           tree_valid,
  output logic [1:0]           tree_release,
  output logic [1:0]           core_order_ce,
  output logic [1:0][7:0]      core_order_addr,
  input  logic [1:0][31:0]     order_rdata,

  // Table and status
  input  logic [255:0]         pending_table,
  output logic                 core_busy,

  // Raw cost buffers
  output logic [1:0]           raw_cost_ce,
  output logic [1:0]           raw_cost_we,
  output logic [1:0][7:0]      raw_cost_addr,
  output logic [1:0][127:0]    raw_cost_wdata,
  input  logic [1:0][127:0]    raw_cost_rdata,

  // Upward result buffers
  output logic [1:0]           upward_result_ce,
  output logic [1:0]           upward_result_we,
  output logic [1:0][7:0]      upward_result_addr,
  output logic [1:0][255:0]    upward_result_wdata,
  input  logic [1:0][255:0]    upward_result_rdata,

  // Upward accumulator
  output logic                 upward_accum_ce,
  output logic                 upward_accum_we,
  output logic [7:0]           upward_accum_addr,
  output logic [255:0]         upward_accum_wdata,
  input  logic [255:0]         upward_accum_rdata,

  // Downward cost memory
  output logic                 downward_cost_ce,
  output logic                 downward_cost_we,
  output logic [7:0]           downward_cost_addr,
  output logic [255:0]         downward_cost_wdata,
  input  logic [255:0]         downward_cost_rdata,

  // Winner buffers
  output logic [1:0]           winner_ce,
  output logic [1:0]           winner_we,
  output logic [1:0][7:0]      winner_addr,
  output logic [1:0][63:0]     winner_wdata,
  input  logic [1:0][63:0]     winner_rdata
);

endmodule
