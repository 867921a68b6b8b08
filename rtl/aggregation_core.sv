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

  localparam int SLICES = (96 + LANES - 1) / LANES;
  localparam int PAIRS = (SLICES + 1) / 2;

  // Sequencer
  logic       last_beat_offered;
  logic       pair_complete;
  logic       last_beat_allowed_next;
  logic       cost_receiving;
  logic       up_start;
  logic       up_pair_buffer;
  logic       up_tile_buffer;
  logic [2:0] up_pair_index;
  logic       up_first_pair;
  logic       up_last_pair;
  logic       up_active;
  logic       down_active;
  logic       winner_active;
  logic       output_active;

  sequencer #(.PAIRS(PAIRS)) u_sequencer (
    .clk                    (clk),
    .reset                  (reset),
    .last_beat_offered      (last_beat_offered),
    .pair_complete          (pair_complete),
    .tree_valid             (tree_valid),
    .last_beat_allowed_next (last_beat_allowed_next),
    .up_start               (up_start),
    .up_pair_buffer         (up_pair_buffer),
    .up_tile_buffer         (up_tile_buffer),
    .up_pair_index          (up_pair_index),
    .up_first_pair          (up_first_pair),
    .up_last_pair           (up_last_pair),
    .cost_receiving         (cost_receiving),
    .up_active              (up_active),
    .down_active            (down_active),
    .winner_active          (winner_active),
    .output_active          (output_active),
    .core_busy              (core_busy)
  );

  // Cost input
  logic [1:0]   input_raw_we;
  logic [7:0]   input_raw_addr;
  logic [127:0] input_raw_wdata;

  cost_input u_cost_input (
    .clk                    (clk),
    .reset                  (reset),
    .reset_active_async     (reset_active_async),
    .cost_valid             (cost_valid),
    .cost_ready             (cost_ready),
    .cost_data              (cost_data),
    .last_beat_allowed_next (last_beat_allowed_next),
    .last_beat_offered      (last_beat_offered),
    .pair_complete          (pair_complete),
    .receiving              (cost_receiving),
    .raw_we                 (input_raw_we),
    .raw_addr               (input_raw_addr),
    .raw_wdata              (input_raw_wdata)
  );

  // Upward pass
  logic [1:0]   up_order_ce;
  logic [7:0]   up_order_addr;
  logic [1:0]   up_raw_ce;
  logic [7:0]   up_raw_addr;
  logic [1:0]   up_result_ce;
  logic [7:0]   up_result_addr;
  logic [255:0] up_result_wdata;
  logic         down_start;
  logic         down_pair_buffer;
  logic         down_tile_buffer;
  logic [2:0]   down_pair_index;
  logic         down_first_pair;
  logic         down_last_pair;
  logic [255:0] upward_table;

  upward_pass #(.LANES(LANES)) u_upward_pass (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .start             (up_start),
    .start_pair_buffer (up_pair_buffer),
    .start_tile_buffer (up_tile_buffer),
    .start_pair_index  (up_pair_index),
    .start_first_pair  (up_first_pair),
    .start_last_pair   (up_last_pair),
    .pending_table     (pending_table),
    .order_ce          (up_order_ce),
    .order_addr        (up_order_addr),
    .order_rdata       (order_rdata),
    .raw_ce            (up_raw_ce),
    .raw_addr          (up_raw_addr),
    .raw_rdata         (raw_cost_rdata),
    .accum_ce          (upward_accum_ce),
    .accum_we          (upward_accum_we),
    .accum_addr        (upward_accum_addr),
    .accum_wdata       (upward_accum_wdata),
    .accum_rdata       (upward_accum_rdata),
    .result_ce         (up_result_ce),
    .result_addr       (up_result_addr),
    .result_wdata      (up_result_wdata),
    .down_start        (down_start),
    .down_pair_buffer  (down_pair_buffer),
    .down_tile_buffer  (down_tile_buffer),
    .down_pair_index   (down_pair_index),
    .down_first_pair   (down_first_pair),
    .down_last_pair    (down_last_pair),
    .table_copy        (upward_table),
    .active            (up_active)
  );

  // Downward pass
  logic [1:0]             down_order_ce;
  logic [7:0]             down_order_addr;
  logic [1:0]             down_result_ce;
  logic [7:0]             down_result_addr;
  logic                   values_valid;
  logic [LANES-1:0][15:0] values;
  logic                   node_valid;
  logic [7:0]             node;
  logic                   node_tile_buffer;
  logic [2:0]             node_pair_index;
  logic                   node_first_pair;
  logic                   node_last;

  downward_pass #(.LANES(LANES)) u_downward_pass (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .start             (down_start),
    .start_pair_buffer (down_pair_buffer),
    .start_tile_buffer (down_tile_buffer),
    .start_pair_index  (down_pair_index),
    .start_first_pair  (down_first_pair),
    .start_last_pair   (down_last_pair),
    .upward_table      (upward_table),
    .order_ce          (down_order_ce),
    .order_addr        (down_order_addr),
    .order_rdata       (order_rdata),
    .tree_release      (tree_release),
    .result_ce         (down_result_ce),
    .result_addr       (down_result_addr),
    .result_rdata      (upward_result_rdata),
    .cost_ce           (downward_cost_ce),
    .cost_we           (downward_cost_we),
    .cost_addr         (downward_cost_addr),
    .cost_wdata        (downward_cost_wdata),
    .cost_rdata        (downward_cost_rdata),
    .values_valid      (values_valid),
    .values            (values),
    .node_valid        (node_valid),
    .node              (node),
    .node_tile_buffer  (node_tile_buffer),
    .node_pair_index   (node_pair_index),
    .node_first_pair   (node_first_pair),
    .node_last         (node_last),
    .active            (down_active)
  );

  // Winner selection
  logic [1:0]  select_winner_ce;
  logic [1:0]  select_winner_we;
  logic [7:0]  select_winner_addr;
  logic [63:0] select_winner_wdata;
  logic        burst_start;
  logic        burst_tile_buffer;

  winner_select #(.LANES(LANES)) u_winner_select (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .values_valid      (values_valid),
    .values            (values),
    .node_valid        (node_valid),
    .node              (node),
    .node_tile_buffer  (node_tile_buffer),
    .node_pair_index   (node_pair_index),
    .node_first_pair   (node_first_pair),
    .node_last         (node_last),
    .winner_ce         (select_winner_ce),
    .winner_we         (select_winner_we),
    .winner_addr       (select_winner_addr),
    .winner_wdata      (select_winner_wdata),
    .winner_rdata      (winner_rdata),
    .burst_start       (burst_start),
    .burst_tile_buffer (burst_tile_buffer),
    .active            (winner_active)
  );

  // Output
  logic [1:0] output_winner_ce;
  logic [7:0] output_winner_addr;

  disparity_output u_disparity_output (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .burst_start       (burst_start),
    .burst_tile_buffer (burst_tile_buffer),
    .winner_ce         (output_winner_ce),
    .winner_addr       (output_winner_addr),
    .winner_rdata      (winner_rdata),
    .disp_valid        (disp_valid),
    .disp_data         (disp_data),
    .active            (output_active)
  );

  // Memory ports
  // The schedule never gives two units the same memory in one cycle, so each port takes the address of the unit
  // that enables it.
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign raw_cost_ce[b] = input_raw_we[b] || up_raw_ce[b];
    assign raw_cost_we[b] = input_raw_we[b];
    assign raw_cost_addr[b] = input_raw_we[b] ? input_raw_addr : up_raw_addr;
    assign raw_cost_wdata[b] = input_raw_wdata;

    assign upward_result_ce[b] = up_result_ce[b] || down_result_ce[b];
    assign upward_result_we[b] = up_result_ce[b];
    assign upward_result_addr[b] = up_result_ce[b] ? up_result_addr : down_result_addr;
    assign upward_result_wdata[b] = up_result_wdata;

    assign winner_ce[b] = select_winner_ce[b] || output_winner_ce[b];
    assign winner_we[b] = select_winner_we[b];
    assign winner_addr[b] = select_winner_ce[b] ? select_winner_addr : output_winner_addr;
    assign winner_wdata[b] = select_winner_wdata;

    assign core_order_ce[b] = up_order_ce[b] || down_order_ce[b];
    assign core_order_addr[b] = up_order_ce[b] ? up_order_addr : down_order_addr;
  end

endmodule
