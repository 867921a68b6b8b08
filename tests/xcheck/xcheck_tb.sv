// Check that no control output is unknown or active without cause after a reset
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 1000;
  localparam int APB_CHECK_CYCLES = 100;
  localparam int READY_CYCLES = 8;
  localparam int APB_TIMEOUT_CYCLES = 32;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        cost_valid;
  logic        cost_ready;
  logic [63:0] cost_data;
  logic        luma_valid;
  logic        luma_ready;
  logic [31:0] luma_data;
  logic        disp_valid;
  logic [15:0] disp_data;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  tree_aggregator dut (.*);

  // Clocks
  always #0.561 clk = !clk;
  always #5.0 pclk = !pclk;

  // Test inputs stay off, scan data is unknown
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
  end

  // Checks
  // Ready outputs must be 0 while their reset pin is low, and every
  // control output must be 0 or 1 once its domain has left reset. No
  // burst can start before a whole tile of costs has arrived, which takes
  // longer than this test, so disp_valid must stay 0. Both ready outputs
  // must rise within the stated number of cycles after a core reset.
  int  errors = 0;
  int  core_samples = 0;
  int  apb_samples = 0;
  bit  core_checking = 1'b0;
  bit  apb_checking = 1'b0;
  int  cycles_after_reset = 0;
  bit  cost_ready_seen = 1'b0;
  bit  luma_ready_seen = 1'b0;

  task automatic report(string message);
    errors++;
    if (errors <= 20) begin
      $display("%t xcheck: %s", $realtime, message);
    end
  endtask

  // Each check waits 10 ps after the falling edge, because the reset
  // tasks move the pins on that edge and the ready outputs follow them
  // through the synchronizers' asynchronous clear a few steps later.
  always @(negedge clk) begin
    #0.01;
    if (rst_n === 1'b0) begin
      if (cost_ready !== 1'b0) report($sformatf("cost_ready is %b during the core reset", cost_ready));
      if (luma_ready !== 1'b0) report($sformatf("luma_ready is %b during the core reset", luma_ready));
    end
    if (core_checking) begin
      core_samples++;
      cycles_after_reset++;
      if ($isunknown(cost_ready)) report("cost_ready is unknown");
      if ($isunknown(luma_ready)) report("luma_ready is unknown");
      if ($isunknown(disp_valid)) report("disp_valid is unknown");
      if (disp_valid === 1'b1) report("disp_valid is 1 before any tile can be complete");
      if (cycles_after_reset <= READY_CYCLES) begin
        cost_ready_seen |= cost_ready === 1'b1;
        luma_ready_seen |= luma_ready === 1'b1;
      end
      if (cycles_after_reset == READY_CYCLES) begin
        if (!cost_ready_seen) report($sformatf("cost_ready has not risen %0d cycles after the core reset", READY_CYCLES));
        if (!luma_ready_seen) report($sformatf("luma_ready has not risen %0d cycles after the core reset", READY_CYCLES));
      end
    end
  end

  always @(negedge pclk) begin
    #0.01;
    if (presetn === 1'b0 && apb_pready !== 1'b0) report($sformatf("apb_pready is %b during the APB reset", apb_pready));
    if (apb_checking) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report("apb_pready is unknown");
      if ($isunknown(apb_pslverr)) report("apb_pslverr is unknown");
      if (!(apb_psel === 1'b1 && apb_penable === 1'b1) && apb_pslverr !== 1'b0) report("apb_pslverr is 1 outside an access phase");
    end
  end

  // Stream sources
  // Beats are random and held until accepted. During a core reset every
  // stream input is unknown, and the streams stay idle while the ready
  // outputs are due to rise.
  bit streams_on = 1'b0;

  always @(posedge clk) begin
    if (!streams_on) begin
      cost_valid <= 'x;
      cost_data <= 'x;
      luma_valid <= 'x;
      luma_data <= 'x;
    end else if (cycles_after_reset < READY_CYCLES) begin
      cost_valid <= 1'b0;
      luma_valid <= 1'b0;
    end else begin
      if (!(cost_valid === 1'b1 && cost_ready !== 1'b1)) begin
        cost_valid <= 1'($urandom_range(0, 3) != 0);
        cost_data <= {$urandom, $urandom};
      end
      if (!(luma_valid === 1'b1 && luma_ready !== 1'b1)) begin
        luma_valid <= 1'($urandom_range(0, 3) == 0);
        luma_data <= $urandom;
      end
    end
  end

  // APB master
  // Random reads and writes over the map and outside it, commits included.
  // During an APB reset every APB input is unknown.
  bit apb_on = 1'b0;

  function automatic logic [11:0] random_address();
    case ($urandom_range(0, 5))
      0: return 12'h000;
      1: return 12'h004;
      2: return 12'h008;
      3: return 12'h00C;
      4: return 12'h100 + 12'(4 * $urandom_range(0, 7));
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic apb_idle_unknown();
    apb_psel <= 'x;
    apb_penable <= 'x;
    apb_pwrite <= 'x;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  task automatic apb_transfer();
    int waits = 0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom_range(0, 1));
    apb_paddr <= random_address();
    apb_pwdata <= $urandom;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && apb_on && waits < APB_TIMEOUT_CYCLES);
    if (apb_on && apb_pready !== 1'b1) begin
      report($sformatf("APB access to %h has not completed after %0d cycles", apb_paddr, APB_TIMEOUT_CYCLES));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    apb_idle_unknown();
    forever begin
      @(posedge pclk);
      if (!apb_on) begin
        apb_idle_unknown();
      end else if ($urandom_range(0, 2) == 0) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end else begin
        apb_transfer();
      end
    end
  end

  // Reset sequences
  task automatic core_reset();
    @(negedge clk);
    core_checking = 1'b0;
    streams_on = 1'b0;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cycles_after_reset = 0;
    cost_ready_seen = 1'b0;
    luma_ready_seen = 1'b0;
    streams_on = 1'b1;
    core_checking = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    apb_checking = 1'b0;
    apb_on = 1'b0;
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    apb_on = 1'b1;
    apb_checking = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    rst_n = 1'b0;
    presetn = 1'b0;

    // Both resets together, from an unknown start
    fork
      core_reset();
      apb_reset();
    join
    repeat (CORE_CHECK_CYCLES) @(negedge clk);

    // Core reset alone, in traffic
    core_reset();
    repeat (CORE_CHECK_CYCLES) @(negedge clk);

    // APB reset alone, in traffic
    apb_reset();
    repeat (APB_CHECK_CYCLES) @(negedge pclk);

    if (errors == 0) begin
      $display("XCHECK PASS: %0d core and %0d APB samples", core_samples, apb_samples);
    end else begin
      $error("XCHECK FAIL: %0d faults of control outputs", errors);
    end
    $finish;
  end

endmodule
