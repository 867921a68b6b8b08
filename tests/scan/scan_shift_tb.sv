// Scan shift through every chain of a placed or routed netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 8192;
  localparam int EXTRA_SHIFTS = 100;
  localparam int FLOP_CHECK_CYCLES = 32;
  localparam int MIN_MATCH_BITS = 64;
  localparam real HALF_PERIOD = 5.0;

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

  // Chain table and flop checks from the stitcher's record
  int chain_length [CHAINS];
  bit chain_on_pclk [CHAINS];
  int flop_checks [CHAINS];
  int flop_errors [CHAINS];

  `include "scan_chains.svh"

  // Clocks
  // Both shift at 100 MHz. pclk runs a quarter period behind clk, so the flop checks on the falling
  // edge of clk never meet an edge of pclk. pclk also stops low for a few cycles halfway, so that a
  // chain on the other clock than its record says loses or gains shifts and fails.
  localparam int PCLK_PAUSE_CYCLES = 7;
  bit pclk_paused = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  initial begin
    #(HALF_PERIOD / 2);
    forever begin
      #(HALF_PERIOD);
      if (pclk || !pclk_paused) begin
        pclk = !pclk;
      end
    end
  end

  // Shift mode
  // The synchronized resets follow their pins and every clock gate is open through its test pin.
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    cost_valid = 1'b0;
    cost_data = '0;
    luma_valid = 1'b0;
    luma_data = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_in = '0;
  end

  // Pattern
  int unsigned seed = 1;
  bit [31:0] pattern_state [CHAINS];

  function automatic bit next_bit(int chain);
    bit [31:0] state = pattern_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern_state[chain] = state;
    return state[0];
  endfunction

  // Shift and capture
  // sent holds the bit that each rising edge took into the first flop, seen the scan output after
  // each number of shifts. With n flops the output after s shifts is the bit of shift s - n.
  bit        shifting = 1'b0;
  bit        sent [CHAINS][MAX_SHIFTS];
  logic      seen [CHAINS][MAX_SHIFTS];
  int        shifts [CHAINS];
  bit        started [CHAINS];
  wire [CHAINS-1:0] shift_clock;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    assign shift_clock[chain] = chain_on_pclk[chain] ? pclk : clk;

    always @(posedge shift_clock[chain]) begin
      if (shifting && started[chain] && shifts[chain] < MAX_SHIFTS) begin
        sent[chain][shifts[chain]] = scan_in[chain];
        shifts[chain]++;
      end
    end

    always @(negedge shift_clock[chain]) begin
      if (shifting && shifts[chain] < MAX_SHIFTS) begin
        started[chain] = 1'b1;
        seen[chain][shifts[chain]] = scan_out[chain];
        scan_in[chain] = next_bit(chain);
      end
    end
  end

  // Flop check
  // A flop at position p holds the bit of shift s - 1 - p, inverted where the record says so, and
  // shows it inverted at QN.
  function automatic void check_flop(int chain, int position, bit inverted, logic value);
    logic expected;
    flop_checks[chain]++;
    if (position >= shifts[chain]) begin
      flop_errors[chain]++;
      return;
    end
    expected = !(sent[chain][shifts[chain] - 1 - position] ^ inverted);
    if (value !== expected) begin
      flop_errors[chain]++;
      if (flop_errors[chain] <= 5) begin
        $display("scan: chain %0d position %0d holds %b at QN after %0d shifts, expected %b",
                 chain, position, value, shifts[chain], expected);
      end
    end
  endfunction

  // Output check
  // The stitcher ends each chain on a buffer or an inverter that undoes the flops' inversions, so
  // every scan output repeats its input. The length is measured as the smallest delay at which the
  // whole recorded output matches the input, in either polarity.
  function automatic bit output_matches(int chain, int delay, bit inverted);
    for (int shift = delay; shift < shifts[chain]; shift++) begin
      if (seen[chain][shift] !== (sent[chain][shift - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int measured_length [CHAINS];
  bit measured_inverted [CHAINS];

  function automatic void measure_chain(int chain);
    measured_length[chain] = -1;
    for (int delay = 1; delay <= shifts[chain] - MIN_MATCH_BITS; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (measured_length[chain] < 0 && output_matches(chain, delay, inverted[0])) begin
          measured_length[chain] = delay;
          measured_inverted[chain] = inverted[0];
        end
      end
    end
  endfunction

  // Run
  int longest = 0;
  int failures = 0;
  int chains_checked = 0;
  int total_flops = 0;
  bit chain_passed;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    load_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_state[chain] = 32'h9e37_79b9 * (seed + 1) + 32'h1234_5677 * (chain + 1);
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (longest + PCLK_PAUSE_CYCLES + EXTRA_SHIFTS + FLOP_CHECK_CYCLES >= MAX_SHIFTS) begin
      $fatal(1, "scan: a chain of %0d flops is longer than this bench can shift", longest);
    end

    @(posedge clk);
    shifting = 1'b1;
    repeat (longest / 2) @(negedge clk);
    pclk_paused = 1'b1;
    repeat (PCLK_PAUSE_CYCLES) @(negedge clk);
    pclk_paused = 1'b0;
    repeat (longest - longest / 2 + EXTRA_SHIFTS) @(negedge clk);
    repeat (FLOP_CHECK_CYCLES) begin
      @(negedge clk);
      #1;
      check_flops();
    end
    shifting = 1'b0;
    @(negedge pclk);
    @(negedge clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      measure_chain(chain);
      chain_passed = chain_length[chain] > 0
          && measured_length[chain] == chain_length[chain]
          && !measured_inverted[chain]
          && shifts[chain] - chain_length[chain] >= EXTRA_SHIFTS
          && flop_checks[chain] == chain_length[chain] * FLOP_CHECK_CYCLES
          && flop_errors[chain] == 0;
      if (chain_length[chain] == 0) begin
        $display("scan: chain %0d FAIL, not in the record", chain);
      end else if (measured_length[chain] < 0) begin
        $display("scan: chain %0d FAIL, %0d flops on %s, no delay up to %0d shifts gives the input back, %0d of %0d flop checks failed",
                 chain, chain_length[chain], chain_on_pclk[chain] ? "pclk" : "clk",
                 shifts[chain] - MIN_MATCH_BITS, flop_errors[chain], flop_checks[chain]);
      end else begin
        $display("scan: chain %0d %s, %0d flops on %s, scan_out repeats scan_in %0s after %0d shifts (%0d bits compared), %0d of %0d flop checks failed",
                 chain, chain_passed ? "PASS" : "FAIL", chain_length[chain],
                 chain_on_pclk[chain] ? "pclk" : "clk", measured_inverted[chain] ? "inverted" : "unchanged",
                 measured_length[chain], shifts[chain] - measured_length[chain],
                 flop_errors[chain], flop_checks[chain]);
      end
      if (chain_passed) begin
        chains_checked++;
        total_flops += chain_length[chain];
      end else begin
        failures++;
      end
    end

    if (failures == 0 && chains_checked == CHAINS) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", chains_checked, total_flops);
      $finish;
    end
    $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains failed", failures, CHAINS);
  end
endmodule
