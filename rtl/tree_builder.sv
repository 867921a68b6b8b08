// Tree builder: takes a tile's luma, builds its minimum spanning tree with Kruskal's algorithm over
// bucketed edge weights and union-find, and writes the tree in breadth-first order into a tree
// order buffer for the aggregation core.
module tree_builder (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_active_async,
  input  logic             test_enable,

  // Luma stream
  input  logic             luma_valid,
  output logic             luma_ready,
  input  logic [31:0]      luma_data,

  // Edge list buffers
  output logic [1:0]       edge_list_ce,
  output logic [1:0]       edge_list_we,
  output logic [1:0][7:0]  edge_list_addr,
  output logic [1:0][31:0] edge_list_wdata,
  input  logic [1:0][31:0] edge_list_rdata,

  // Union-find memory
  output logic             union_find_read_enable,
  output logic [5:0]       union_find_read_addr,
  input  logic [63:0]      union_find_read_data,
  output logic             union_find_write_enable,
  output logic [5:0]       union_find_write_addr,
  output logic [63:0]      union_find_write_data,
  output logic [63:0]      union_find_write_mask,

  // Tree order buffers
  output logic [1:0]       order_ce,
  output logic [1:0]       order_we,
  output logic [1:0][7:0]  order_addr,
  output logic [1:0][31:0] order_wdata,
  input  logic [1:0][31:0] order_rdata,

  // Core interface
  output logic [1:0]       tree_valid,
  input  logic [1:0]       tree_release,
  output logic             tree_done,
  output logic [11:0]      tree_cycles
);

  assign luma_ready = 1'b0;
  assign edge_list_ce = '0;
  assign edge_list_we = '0;
  assign edge_list_addr = '0;
  assign edge_list_wdata = '0;
  assign union_find_read_enable = 1'b0;
  assign union_find_read_addr = '0;
  assign union_find_write_enable = 1'b0;
  assign union_find_write_addr = '0;
  assign union_find_write_data = '0;
  assign union_find_write_mask = '0;
  assign order_ce = '0;
  assign order_we = '0;
  assign order_addr = '0;
  assign order_wdata = '0;
  assign tree_valid = '0;
  assign tree_done = 1'b0;
  assign tree_cycles = '0;

endmodule
