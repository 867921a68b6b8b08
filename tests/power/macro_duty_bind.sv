// Access monitors on the macros of the ungated RTL, whose clock pins see every clk edge

bind tree_aggregator macro_access_monitor #(.NAME("u_edge_list_0"), .ENABLE("ce_in"))
  u_duty_edge_list_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_edge_list_0.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_edge_list_1"), .ENABLE("ce_in"))
  u_duty_edge_list_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_edge_list_1.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_union_find"), .ENABLE("ren_in"))
  u_duty_union_find_read (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_union_find.u_macro.ren_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_union_find"), .ENABLE("wen_in"))
  u_duty_union_find_write (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_union_find.u_macro.wen_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_raw_cost_0"), .ENABLE("ce_in"))
  u_duty_raw_cost_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_raw_cost_0.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_raw_cost_1"), .ENABLE("ce_in"))
  u_duty_raw_cost_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_raw_cost_1.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_tree_order_0"), .ENABLE("ce_in"))
  u_duty_tree_order_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_tree_order_0.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_tree_order_1"), .ENABLE("ce_in"))
  u_duty_tree_order_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_tree_order_1.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_upward_accum"), .ENABLE("ce_in"))
  u_duty_upward_accum (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_upward_accum.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_upward_result_0"), .ENABLE("ce_in"))
  u_duty_upward_result_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_upward_result_0.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_upward_result_1"), .ENABLE("ce_in"))
  u_duty_upward_result_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_upward_result_1.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_downward_cost"), .ENABLE("ce_in"))
  u_duty_downward_cost (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_downward_cost.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_winner_0"), .ENABLE("ce_in"))
  u_duty_winner_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_winner_0.u_macro.ce_in),
    .gate_enable (1'b1)
  );

bind tree_aggregator macro_access_monitor #(.NAME("u_winner_1"), .ENABLE("ce_in"))
  u_duty_winner_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .enable      (u_winner_1.u_macro.ce_in),
    .gate_enable (1'b1)
  );
