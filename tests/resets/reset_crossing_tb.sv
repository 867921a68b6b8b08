`timescale 1ns/1ps

// Reset crossing testbench of the tree aggregator, each trial from a random start state
module reset_crossing_tb;

  // Clocks and resets, in ps
  localparam longint CLK_PERIOD_NOMINAL = 1122;
  localparam longint PCLK_PERIOD_NOMINAL = 10000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;

  // The core reset falls and rises this long before a clk edge, so the core sees exactly 16 edges in reset
  localparam longint EDGE_LEAD_MIN = 20;
  localparam longint EDGE_LEAD_MAX = 200;

  // The start state is drawn just before the first reset falls, and no clock edge may come this close to it
  localparam longint DRAW_GUARD = 20;
  localparam longint DRAW_LEAD = 2;

  // Inputs change this long after their clock edge
  localparam longint DRIVE_DELAY = 100;

  // Stream sizes
  localparam int TILE_PIXELS = 256;
  localparam int TILE_BEATS = 3072;
  localparam int LUMA_BEATS = 64;
  localparam int WEIGHTS = 32;
  localparam int TABLE_REGISTERS = 8;
  localparam int CASE_TILES = 2;

  // Design figures
  localparam int LATENCY = 1047;
  localparam int TREE_UPDATE_PCLK = 4;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int READY_WAIT_LIMIT = 4096;
  localparam int LUMA_LAST_EDGE = 253;
  localparam int TREE_OFFSET_LOW = -14;
  localparam int TREE_OFFSET_HIGH = 6;
  localparam int SWITCH_TILES = 6;

  // Registers
  localparam logic [31:0] ID_VALUE = 32'h5441_0100;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_TREE = 12'h00C;
  localparam logic [11:0] ADDRESS_TABLE = 12'h100;

`ifdef ROUNDING_PATH
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0002;
`else
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0000;
`endif

  // Every commit of the later cases truncates in ECO C, so that a tile shows which commit its rounding came from
  localparam logic [31:0] COMMIT_WRITE = 32'h0000_0001;
  localparam logic [31:0] COMMIT_CONTROL = 32'h0000_0000;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        cost_valid;
  logic        cost_ready;
  logic [63:0] cost_data;
  logic        luma_valid;
  logic        luma_ready;
  logic [31:0] luma_data;
  logic        disp_valid;
  logic [15:0] disp_data;
  logic        pclk;
  logic        presetn;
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

  tree_aggregator dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cost_valid  (cost_valid),
    .cost_ready  (cost_ready),
    .cost_data   (cost_data),
    .luma_valid  (luma_valid),
    .luma_ready  (luma_ready),
    .luma_data   (luma_data),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Time in ps, rounded by the cast
  function automatic longint now();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until(input longint at);
    if (at > now())
      #(real'(at - now()) / 1000.0);
  endtask

  // Clock periods, nominal unless a run gives +clk_period_ps or +pclk_period_ps
  function automatic longint period_plusarg(input string name, input longint nominal);
    longint value;
    if ($value$plusargs({name, "=%d"}, value) && value > 0)
      return value;
    return nominal;
  endfunction

  // presetn's minimum length in pclk cycles: four, and at least three clk cycles where clk is that slow.
  // +apb_reset_cycles sets a length outside that rule.
  function automatic int apb_reset_plusarg();
    int value;
    longint clk_span;
    longint pclk_span;
    if ($value$plusargs("apb_reset_cycles=%d", value) && value > 0)
      return value;
    clk_span = 3 * period_plusarg("clk_period_ps", CLK_PERIOD_NOMINAL);
    pclk_span = period_plusarg("pclk_period_ps", PCLK_PERIOD_NOMINAL);
    value = int'((clk_span + pclk_span - 1) / pclk_span);
    return value > APB_RESET_CYCLES ? value : APB_RESET_CYCLES;
  endfunction

  longint clk_period = period_plusarg("clk_period_ps", CLK_PERIOD_NOMINAL);
  longint pclk_period = period_plusarg("pclk_period_ps", PCLK_PERIOD_NOMINAL);
  longint clk_first_rise = period_plusarg("clk_period_ps", CLK_PERIOD_NOMINAL) / 2;
  longint core_reset_length = CORE_RESET_CYCLES * period_plusarg("clk_period_ps", CLK_PERIOD_NOMINAL);
  int apb_reset_cycles = apb_reset_plusarg();
  longint apb_reset_length = apb_reset_plusarg() * period_plusarg("pclk_period_ps", PCLK_PERIOD_NOMINAL);

  function automatic longint clk_rise_after(input longint at);
    longint count;
    if (at < clk_first_rise)
      return clk_first_rise;
    count = (at - clk_first_rise) / clk_period + 1;
    return clk_first_rise + count * clk_period;
  endfunction

  function automatic longint clk_distance(input longint at);
    longint offset;
    offset = (at - clk_first_rise) % clk_period;
    if (offset < 0)
      offset += clk_period;
    return offset < clk_period - offset ? offset : clk_period - offset;
  endfunction

  // Clocks
  // Both run from their first rise until moved. pclk is moved to a new phase before each trial, while the state
  // that it clocks is about to be drawn again anyway, and either clock is stopped by moving its next rise far
  // ahead while it is low.
  longint pclk_first_rise;
  event clk_rephase;
  event pclk_rephase;

  initial begin
    clk = 1'b0;
    forever begin
      fork
        begin
          wait_until(clk_first_rise);
          forever begin
            clk = 1'b1;
            #(real'(clk_period / 2) / 1000.0);
            clk = 1'b0;
            #(real'(clk_period - clk_period / 2) / 1000.0);
          end
        end
        @(clk_rephase);
      join_any
      disable fork;
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    pclk_first_rise = PCLK_PERIOD_NOMINAL / 2;
    forever begin
      fork
        begin
          wait_until(pclk_first_rise);
          forever begin
            pclk = 1'b1;
            #(real'(pclk_period / 2) / 1000.0);
            pclk = 1'b0;
            #(real'(pclk_period - pclk_period / 2) / 1000.0);
          end
        end
        @(pclk_rephase);
      join_any
      disable fork;
      pclk = 1'b0;
    end
  end

  task automatic stop_clk();
    clk_first_rise = now() + 1000000000;
    ->clk_rephase;
    #0;
  endtask

  task automatic restart_clk(input longint at);
    clk_first_rise = at;
    ->clk_rephase;
    #0;
  endtask

  task automatic set_pclk_rise(input longint at);
    pclk_first_rise = at;
    ->pclk_rephase;
    #0;
  endtask

  function automatic longint pclk_distance(input longint at);
    longint offset;
    offset = (at - pclk_first_rise) % pclk_period;
    if (offset < 0)
      offset += pclk_period;
    return offset < pclk_period - offset ? offset : pclk_period - offset;
  endfunction

  function automatic longint pclk_rise_after(input longint at);
    longint count;
    if (at < pclk_first_rise)
      return pclk_first_rise;
    count = (at - pclk_first_rise) / pclk_period + 1;
    return pclk_first_rise + count * pclk_period;
  endfunction

  int cycle;
  always @(posedge clk) cycle <= cycle + 1;

  // Random numbers
  // The bench's own generator, so that a trial's phases follow from the seed alone
  logic [63:0] random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic longint random_range(input longint low, input longint high);
    return low + longint'(random_word() % (high - low + 1));
  endfunction

  // Trial record
  string case_name;
  int trial;
  int trial_seed;
  string trial_setting;
  string differences [$];
  int trials_failed;
  int random_starts;
  int tiles_checked;
  int misplaced_trees;

  function automatic void differ(input string message);
    differences.push_back(message);
  endfunction

  function automatic string ns(input longint picoseconds);
    longint size;
    size = picoseconds < 0 ? -picoseconds : picoseconds;
    return $sformatf("%s%0d.%03d ns", picoseconds < 0 ? "-" : "", size / 1000, size % 1000);
  endfunction

  function automatic void close_trial();
    if (differences.size() == 0)
      return;
    trials_failed++;
    $display("FAIL %s trial %0d (start state %0d, %s): %0d differences", case_name, trial, trial_seed,
             trial_setting, differences.size());
    foreach (differences[i])
      if (i < 12)
        $display("     %s", differences[i]);
  endfunction

  // Start state
  // Every flop and memory of the block is drawn again from the trial's seed, with both reset pins high and
  // no clock edge near, and the reset pins fall after that.
  logic [255:0] reset_table;

  initial begin
    for (int weight = 0; weight < WEIGHTS; weight++)
      reset_table[8*weight +: 8] = 8'(255 - 8 * weight);
  end

  task automatic draw_start_state(input longint first_fall);
    wait_until(first_fall - DRAW_LEAD);
    if (clk_distance(now()) < DRAW_GUARD || pclk_distance(now()) < DRAW_GUARD)
      $fatal(1, "start state of trial %0d drawn next to a clock edge (%0d ps from clk, %0d ps from pclk)", trial,
             clk_distance(now()), pclk_distance(now()));
    `RANDOM_START(trial_seed)
    #0.001;
    if (dut.u_table_crossing.pending_table !== reset_table)
      random_starts++;
  endtask

  // Internal tables after both resets
  task automatic check_core_tables(input string when);
    int wrong;
    int first;
    wrong = 0;
    first = -1;
    for (int weight = 0; weight < WEIGHTS; weight++) begin
      if (dut.u_table_crossing.pending_table[8*weight +: 8] !== 8'(255 - 8 * weight)) begin
        wrong++;
        if (first < 0)
          first = weight;
      end
    end
    if (wrong > 0)
      differ($sformatf("%s: pending table entry %0d is %h, expected %h (%0d of 32 entries differ)", when, first,
                       dut.u_table_crossing.pending_table[8*first +: 8], 8'(255 - 8 * first), wrong));
`ifdef ROUNDING_PATH
    if (`ROUNDING_PATH !== 1'b1)
      differ($sformatf("%s: pending rounding is %b, expected 1", when, `ROUNDING_PATH));
`endif
  endtask

  // APB master
  // apb_completed_at holds the pclk edge at which the last access completed.
  longint apb_completed_at;
  int apb_wait_limit = APB_WAIT_LIMIT;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] data, output bit done);
    int waits;
    @(posedge pclk);
    #(real'(DRIVE_DELAY) / 1000.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #(real'(DRIVE_DELAY) / 1000.0);
    apb_penable = 1'b1;
    waits = 0;
    done = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > apb_wait_limit) begin
        done = 1'b0;
        break;
      end
    end
    apb_completed_at = now();
    data = apb_prdata;
    if (!done)
      differ($sformatf("%s of %h never completes", write ? "write" : "read", address));
    else if (apb_pslverr !== 1'b0)
      differ($sformatf("%s of %h: pslverr is %b", write ? "write" : "read", address, apb_pslverr));
    #(real'(DRIVE_DELAY) / 1000.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    apb_access(1'b0, address, 32'h0, data, done);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit done;
    apb_access(1'b1, address, value, data, done);
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit done;
    apb_read(address, data, done);
    if (done && data !== expected)
      differ($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic check_reset_registers();
    expect_register("STATUS", ADDRESS_STATUS, 32'h0);
    expect_register("TREE_CYCLES", ADDRESS_TREE, 32'h0);
    expect_register("ID", ADDRESS_ID, ID_VALUE);
    expect_register("CONTROL", ADDRESS_CONTROL, CONTROL_RESET);
    for (int index = 0; index < TABLE_REGISTERS; index++)
      expect_register($sformatf("SIM_TABLE_%0d", index), ADDRESS_TABLE + 12'(4 * index), reset_table[32*index +: 32]);
  endtask

  // Case data
  string case_folder;
  int builder_cycles [CASE_TILES];
  logic [63:0] cost_memory [CASE_TILES * TILE_BEATS];
  logic [31:0] luma_memory [CASE_TILES * LUMA_BEATS];
  logic [15:0] disp_memory [CASE_TILES * TILE_PIXELS];

  // The table_switch case: its tiles under the reset table and under the alternate table
  logic [63:0] switch_cost [SWITCH_TILES * TILE_BEATS];
  logic [31:0] switch_luma [SWITCH_TILES * LUMA_BEATS];
  logic [15:0] switch_disp_reset [SWITCH_TILES * TILE_PIXELS];
  logic [15:0] switch_disp_committed [SWITCH_TILES * TILE_PIXELS];
  logic [15:0] switch_disp_alternate_rounded [SWITCH_TILES * TILE_PIXELS];
  logic [15:0] switch_disp_reset_truncated [SWITCH_TILES * TILE_PIXELS];
  logic [7:0] alternate_entries [32];
  logic [255:0] alternate_table;
  int switch_builder [SWITCH_TILES];
  int switch_tiles [$];

  task automatic load_case();
    int handle;
    string line;
    int tiles;
    int first;
    int second;
    handle = $fopen({case_folder, "/case.txt"}, "r");
    if (handle == 0)
      $fatal(1, "case %s/case.txt is missing", case_folder);
    tiles = 0;
    builder_cycles[0] = 0;
    builder_cycles[1] = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "tiles %d", first) == 1)
        tiles = first;
      if ($sscanf(line, "builder_cycles %d %d", first, second) == 2) begin
        builder_cycles[0] = first;
        builder_cycles[1] = second;
      end
    end
    $fclose(handle);
    if (tiles < CASE_TILES || builder_cycles[0] == 0 || builder_cycles[1] == 0)
      $fatal(1, "case %s has %0d tiles and tree times %0d and %0d, the bench needs two", case_folder, tiles,
             builder_cycles[0], builder_cycles[1]);
    foreach (disp_memory[i])
      disp_memory[i] = 'x;
    $readmemh({case_folder, "/cost.hex"}, cost_memory, 0, CASE_TILES * TILE_BEATS - 1);
    $readmemh({case_folder, "/luma.hex"}, luma_memory, 0, CASE_TILES * LUMA_BEATS - 1);
    $readmemh({case_folder, "/disp.hex"}, disp_memory, 0, CASE_TILES * TILE_PIXELS - 1);
    if ($isunknown(disp_memory[CASE_TILES * TILE_PIXELS - 1]) || $isunknown(luma_memory[CASE_TILES * LUMA_BEATS - 1])
        || $isunknown(cost_memory[CASE_TILES * TILE_BEATS - 1]))
      $fatal(1, "case %s lacks some of its cost, luma or disparity words", case_folder);
  endtask

  // Tiles whose bursts differ under every pair of outcome sets
  task automatic load_switch_case(input string folder);
    int handle;
    string line;
    int values [SWITCH_TILES];
    bit distinct;
    handle = $fopen({folder, "/case.txt"}, "r");
    if (handle == 0)
      $fatal(1, "case %s/case.txt is missing", folder);
    foreach (switch_builder[tile])
      switch_builder[tile] = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "builder_cycles %d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4],
                  values[5]) == 6)
        foreach (values[tile])
          switch_builder[tile] = values[tile];
    end
    $fclose(handle);
    if (switch_builder[SWITCH_TILES - 1] == 0)
      $fatal(1, "case %s gives no tree time for each of its %0d tiles", folder, SWITCH_TILES);
    foreach (switch_disp_alternate_rounded[i]) begin
      switch_disp_alternate_rounded[i] = 'x;
      switch_disp_reset_truncated[i] = 'x;
    end
    $readmemh({folder, "/cost.hex"}, switch_cost, 0, SWITCH_TILES * TILE_BEATS - 1);
    $readmemh({folder, "/luma.hex"}, switch_luma, 0, SWITCH_TILES * LUMA_BEATS - 1);
    $readmemh({folder, "/disp.hex"}, switch_disp_reset, 0, SWITCH_TILES * TILE_PIXELS - 1);
    $readmemh({folder, "/table_alt.hex"}, alternate_entries, 0, 31);
`ifdef ROUNDING_PATH
    $readmemh({folder, "/disp_alt_truncated.hex"}, switch_disp_committed, 0, SWITCH_TILES * TILE_PIXELS - 1);
    $readmemh({folder, "/disp_alt.hex"}, switch_disp_alternate_rounded, 0, SWITCH_TILES * TILE_PIXELS - 1);
    $readmemh({folder, "/disp_truncated.hex"}, switch_disp_reset_truncated, 0, SWITCH_TILES * TILE_PIXELS - 1);
`else
    $readmemh({folder, "/disp_alt.hex"}, switch_disp_committed, 0, SWITCH_TILES * TILE_PIXELS - 1);
`endif
    for (int weight = 0; weight < WEIGHTS; weight++)
      alternate_table[8*weight +: 8] = alternate_entries[weight];
    if ($isunknown(alternate_table) || $isunknown(switch_cost[SWITCH_TILES * TILE_BEATS - 1])
        || $isunknown(switch_luma[SWITCH_TILES * LUMA_BEATS - 1])
        || $isunknown(switch_disp_reset[SWITCH_TILES * TILE_PIXELS - 1])
        || $isunknown(switch_disp_committed[SWITCH_TILES * TILE_PIXELS - 1])
        || (OUTCOME_SETS > 2 && $isunknown(switch_disp_reset_truncated[SWITCH_TILES * TILE_PIXELS - 1])))
      $fatal(1, "case %s lacks some of its words", folder);
    for (int tile = 0; tile < SWITCH_TILES; tile++) begin
      distinct = 1'b1;
      for (int first = 0; first < OUTCOME_SETS; first++)
        for (int second = first + 1; second < OUTCOME_SETS; second++) begin
          bit same;
          same = 1'b1;
          for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
            if (switch_word(first, tile * TILE_PIXELS + pixel) !== switch_word(second, tile * TILE_PIXELS + pixel))
              same = 1'b0;
          if (same)
            distinct = 1'b0;
        end
      if (distinct)
        switch_tiles.push_back(tile);
    end
    if (switch_tiles.size() < 2)
      $fatal(1, "case %s has only %0d tiles that tell its tables apart", folder, switch_tiles.size());
  endtask

  function automatic int switch_tile(input int number);
    return switch_tiles[number % switch_tiles.size()];
  endfunction

  // Streams
  // Source 0 is the short case and source 1 the table_switch case. luma_last_time holds the edge that took
  // the last beat.
  longint luma_last_time;

  task automatic send_luma(input int tile, output int last_cycle, input int source = 0);
    int waits;
    @(posedge clk);
    #(real'(DRIVE_DELAY) / 1000.0);
    for (int beat = 0; beat < LUMA_BEATS; beat++) begin
      luma_valid = 1'b1;
      luma_data = source == 0 ? luma_memory[tile * LUMA_BEATS + beat] : switch_luma[tile * LUMA_BEATS + beat];
      waits = 0;
      forever begin
        @(posedge clk);
        if (luma_ready === 1'b1)
          break;
        waits++;
        if (waits > READY_WAIT_LIMIT) begin
          differ($sformatf("luma beat %0d of tile %0d is never taken", beat, tile));
          luma_valid = 1'b0;
          last_cycle = cycle;
          return;
        end
      end
      last_cycle = cycle;
      luma_last_time = now();
      #(real'(DRIVE_DELAY) / 1000.0);
    end
    luma_valid = 1'b0;
  endtask

  task automatic send_costs(input int tile, output int last_cycle, input int source = 0);
    int waits;
    @(posedge clk);
    #(real'(DRIVE_DELAY) / 1000.0);
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      cost_valid = 1'b1;
      cost_data = source == 0 ? cost_memory[tile * TILE_BEATS + beat] : switch_cost[tile * TILE_BEATS + beat];
      waits = 0;
      forever begin
        @(posedge clk);
        if (cost_ready === 1'b1)
          break;
        waits++;
        if (waits > READY_WAIT_LIMIT) begin
          differ($sformatf("cost beat %0d of tile %0d is never taken", beat, tile));
          cost_valid = 1'b0;
          last_cycle = cycle;
          return;
        end
      end
      last_cycle = cycle;
      #(real'(DRIVE_DELAY) / 1000.0);
    end
    cost_valid = 1'b0;
  endtask

  logic [15:0] burst [$];
  longint disp_times [$];

  always @(posedge clk)
    if (disp_valid === 1'b1) begin
      burst.push_back(disp_data);
      disp_times.push_back(now());
    end

  // A table_switch tile whose sources stop when rst_n falls, as sources reset with the core would
  task automatic send_tile_abortable(input int tile, output int luma_last, output int cost_last, output bit complete);
    complete = 1'b0;
    luma_last = 0;
    cost_last = 0;
    fork
      begin
        fork
          begin
            fork
              send_luma(tile, luma_last, 1);
              send_costs(tile, cost_last, 1);
            join
            complete = 1'b1;
          end
          @(negedge rst_n);
        join_any
        disable fork;
      end
    join
    luma_valid = 1'b0;
    cost_valid = 1'b0;
  endtask

  // One tile through the ports, compared with the case's words
  task automatic check_tile(input int tile);
    int luma_last;
    int cost_last;
    int wrong;
    int first;
    burst.delete();
    fork
      send_luma(tile, luma_last);
      send_costs(tile, cost_last);
    join
    while (cycle < cost_last + LATENCY + TILE_PIXELS + 8)
      @(posedge clk);
    tiles_checked++;
    if (burst.size() != TILE_PIXELS) begin
      differ($sformatf("tile %0d: %0d disparity words, expected %0d", tile, burst.size(), TILE_PIXELS));
      return;
    end
    wrong = 0;
    first = -1;
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
      if (burst[pixel] !== disp_memory[tile * TILE_PIXELS + pixel]) begin
        wrong++;
        if (first < 0)
          first = pixel;
      end
    end
    if (wrong > 0)
      differ($sformatf("tile %0d: pixel %0d reads %h, expected %h (%0d of 256 words differ)", tile, first,
                       burst[first], disp_memory[tile * TILE_PIXELS + first], wrong));
  endtask

  // Reset pins
  // Each reset is held for exactly its minimum length, which the edge counts confirm.
  int core_reset_edges;
  int apb_reset_edges;

  always @(posedge clk)
    if (rst_n === 1'b0)
      core_reset_edges++;

  always @(posedge pclk)
    if (presetn === 1'b0)
      apb_reset_edges++;

  task automatic core_reset_at(input longint fall, input int cycles = CORE_RESET_CYCLES);
    fork
      begin
        wait_until(fall);
        rst_n = 1'b0;
        core_reset_edges = 0;
        wait_until(fall + cycles * clk_period);
        rst_n = 1'b1;
        if (core_reset_edges != cycles)
          $fatal(1, "rst_n was low for %0d clk edges in trial %0d, planned %0d", core_reset_edges, trial, cycles);
      end
    join_none
  endtask

  // The register model of case traffic returns to the reset values with the pin, because every access that
  // completes later completes after the reset.
  task automatic apb_reset_at(input longint fall, input int cycles = 0);
    if (cycles == 0)
      cycles = apb_reset_cycles;
    fork
      begin
        wait_until(fall);
        presetn = 1'b0;
        apb_reset_edges = 0;
        model_reset();
        wait_until(fall + cycles * pclk_period);
        presetn = 1'b1;
        if (apb_reset_edges != cycles)
          $fatal(1, "presetn was low for %0d pclk edges in trial %0d, planned %0d", apb_reset_edges, trial, cycles);
      end
    join_none
  endtask

  // A core reset fall that comes a little before a clk edge, the first edge at or after earliest
  function automatic longint core_fall_near(input longint earliest);
    return clk_rise_after(earliest + EDGE_LEAD_MAX) - random_range(EDGE_LEAD_MIN, EDGE_LEAD_MAX);
  endfunction

  // Phase of the first pclk edge after a reset falls, swept over the whole period in even trials and over
  // its last 1.1 ns in odd ones, where a core that leaves reset meets an APB side still in reset
  function automatic longint pclk_phase(input int number, input int count);
    longint low;
    longint high;
    int slots;
    if (number % 2 == 0) begin
      low = DRAW_GUARD;
      high = pclk_period - DRAW_GUARD;
    end else begin
      low = pclk_period - 1100;
      high = pclk_period - DRAW_GUARD;
    end
    slots = count / 2 > 0 ? count / 2 : 1;
    return low + (high - low) * longint'(number / 2 % slots) / slots + random_range(0, (high - low) / slots);
  endfunction

  // Moves pclk so that its first edge after the reset at fall comes phase later, and nudges it clear of the
  // moment at which the start state is drawn
  task automatic place_pclk(input longint fall, inout longint phase, input longint draw);
    forever begin
      pclk_first_rise = fall + phase;
      while (pclk_first_rise - pclk_period > now() + 1000)
        pclk_first_rise -= pclk_period;
      if (pclk_distance(draw) >= DRAW_GUARD && pclk_distance(fall) >= DRAW_GUARD)
        break;
      phase += 3 * DRAW_GUARD;
      if (phase > pclk_period - DRAW_GUARD)
        phase = DRAW_GUARD;
    end
    set_pclk_rise(pclk_first_rise);
  endtask

  // Waits until both domains have left reset, then reads and checks
  task automatic check_after_both(input longint core_rise, input longint apb_rise);
    wait_until(core_rise > apb_rise ? core_rise : apb_rise);
    repeat (8) @(posedge clk);
    check_core_tables("after both resets");
    check_reset_registers();
    check_core_tables("after the register reads");
  endtask

  // Case together: both pins fall at the same instant
  task automatic trial_together(input int count);
    longint fall;
    longint phase;
    fall = core_fall_near(now() + 15000);
    phase = pclk_phase(trial, count);
    place_pclk(fall, phase, fall - DRAW_LEAD);
    trial_setting = $sformatf("both resets fall together, first pclk edge %s later, rst_n %s before a clk edge",
                              ns(phase), ns(clk_rise_after(fall) - fall));
    draw_start_state(fall);
    core_reset_at(fall);
    apb_reset_at(fall);
    check_after_both(fall + core_reset_length, fall + apb_reset_length);
  endtask

  // Case core_first: presetn falls 10 to 14 clk cycles after rst_n
  task automatic trial_core_first(input int count);
    longint fall;
    longint apb_fall;
    longint phase;
    fall = core_fall_near(now() + 15000);
    apb_fall = fall + random_range(10 * clk_period, 14 * clk_period);
    phase = pclk_phase(trial, count);
    place_pclk(apb_fall, phase, fall - DRAW_LEAD);
    trial_setting = $sformatf("presetn falls %s after rst_n, first pclk edge %s after that", ns(apb_fall - fall),
                              ns(phase));
    draw_start_state(fall);
    core_reset_at(fall);
    apb_reset_at(apb_fall);
    check_after_both(fall + core_reset_length, apb_fall + apb_reset_length);
  endtask

  // Case apb_first: rst_n falls while presetn is low, down to the smallest overlaps
  // A quarter of the trials go where the two resets nearly miss each other: rst_n falling within a clk cycle
  // of presetn rising, with a pclk edge soon after, or within a clk cycle of presetn falling, with the first
  // pclk edge late, as in case together.
  task automatic trial_apb_first(input int count);
    longint fall;
    longint core_fall;
    longint overlap;
    longint phase;
    core_fall = core_fall_near(now() + 15000 + apb_reset_length);
    phase = random_range(DRAW_GUARD, pclk_period - DRAW_GUARD);
    case (trial % 4)
      0: overlap = random_range(1, 3 * clk_period);
      1: overlap = random_range(1, pclk_period);
      2: overlap = random_range(1, apb_reset_length - 1);
      default: begin
        if (trial / 4 % 2 == 0) begin
          overlap = random_range(1, clk_period);
          phase = random_range(DRAW_GUARD, 1500);
        end else begin
          overlap = random_range(apb_reset_length - clk_period, apb_reset_length - 1);
          phase = random_range(pclk_period - 1100, pclk_period - DRAW_GUARD);
        end
      end
    endcase
    fall = core_fall + overlap - apb_reset_length;
    while (clk_distance(fall - DRAW_LEAD) < DRAW_GUARD) begin
      fall += DRAW_GUARD;
      overlap += DRAW_GUARD;
      if (overlap >= apb_reset_length) begin
        fall -= 4 * DRAW_GUARD;
        overlap -= 4 * DRAW_GUARD;
      end
    end
    place_pclk(fall, phase, fall - DRAW_LEAD);
    trial_setting = $sformatf("rst_n falls %s before presetn rises, first pclk edge %s after presetn falls",
                              ns(overlap), ns(phase));
    draw_start_state(fall);
    apb_reset_at(fall);
    core_reset_at(core_fall);
    check_after_both(core_fall + core_reset_length, fall + apb_reset_length);
  endtask

  // Case tree_cycles: one or two trees, then an APB reset alone and a core reset alone
  task automatic read_tree(input string when, input logic [31:0] expected);
    logic [31:0] data;
    bit done;
    apb_read(ADDRESS_TREE, data, done);
    if (done && data !== expected)
      differ($sformatf("TREE_CYCLES %s reads %h, expected %h", when, data, expected));
  endtask

  task automatic build_tree(input int tile, input int count);
    int last;
    send_luma(tile, last);
    while (cycle < last + builder_cycles[tile] + 4)
      @(posedge clk);
    repeat (TREE_UPDATE_PCLK + 1) @(posedge pclk);
    read_tree($sformatf("after tree %0d", count), {16'(count), 4'h0, 12'(builder_cycles[tile])});
  endtask

  task automatic trial_tree_cycles(input int count);
    longint fall;
    longint phase;
    longint apb_fall;
    longint core_fall;
    longint core_phase;
    int trees;

    // Both resets, as in case together
    fall = core_fall_near(now() + 15000);
    phase = random_range(DRAW_GUARD, pclk_period - DRAW_GUARD);
    place_pclk(fall, phase, fall - DRAW_LEAD);
    trees = trial % 4 == 3 ? 2 : 1;
    trial_setting = $sformatf("%0d %s, both resets fall together", trees, trees == 1 ? "tree" : "trees");
    draw_start_state(fall);
    core_reset_at(fall);
    apb_reset_at(fall);
    wait_until(fall + apb_reset_length);
    read_tree("after both resets", 32'h0);

    for (int tree = 0; tree < trees; tree++)
      build_tree(tree, tree + 1);

    // APB reset alone
    @(posedge pclk);
    apb_fall = now() + random_range(DRAW_GUARD, pclk_period - DRAW_GUARD);
    apb_reset_at(apb_fall);
    wait_until(apb_fall + apb_reset_length);
    read_tree("after the APB reset", 32'h0);

    // Core reset alone, at a phase against pclk swept over the trials
    repeat (random_range(0, 3)) @(posedge pclk);
    core_phase = pclk_period * longint'(trial % count) / count + random_range(0, pclk_period / count);
    core_fall = core_fall_near(pclk_first_rise + ((now() - pclk_first_rise) / pclk_period + 1) * pclk_period
                               + core_phase);
    trial_setting = $sformatf("%0d %s, rst_n falls %s after a pclk edge", trees, trees == 1 ? "tree" : "trees",
                              ns((core_fall - pclk_first_rise) % pclk_period));
    core_reset_at(core_fall);
    wait_until(core_fall + core_reset_length);
    repeat (10) @(posedge pclk);
    read_tree("10 pclk cycles after the core reset", 32'h0);
    repeat (10) @(posedge pclk);
    read_tree("20 pclk cycles after the core reset", 32'h0);
  endtask

  // Shared steps of the later cases

  // Both resets together at their minimum lengths from a random start state, with pclk at a random phase
  task automatic start_clean();
    longint fall;
    longint phase;
    fall = core_fall_near(now() + 15000);
    phase = random_range(DRAW_GUARD, pclk_period - DRAW_GUARD);
    place_pclk(fall, phase, fall - DRAW_LEAD);
    draw_start_state(fall);
    core_reset_at(fall);
    apb_reset_at(fall);
    wait_until(fall + (core_reset_length > apb_reset_length ? core_reset_length : apb_reset_length));
    repeat (8) @(posedge clk);
    repeat (2) @(posedge pclk);
  endtask

  function automatic logic [31:0] tree_word(input int count, input int tree_time);
    return {16'(count), 4'h0, 12'(tree_time)};
  endfunction

  // A read whose setup phase ends at or after the given time
  task automatic read_sampled_after(input longint at, input logic [11:0] address, output logic [31:0] data,
                                    output bit done);
    wait_until(at - 2 * pclk_period + DRIVE_DELAY);
    apb_read(address, data, done);
  endtask

  task automatic write_table(input logic [255:0] table_value);
    for (int index = 0; index < TABLE_REGISTERS; index++)
      apb_write(ADDRESS_TABLE + 12'(4 * index), table_value[32*index +: 32]);
  endtask

  task automatic wait_commit_idle(input string when);
    logic [31:0] data;
    bit done;
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(ADDRESS_STATUS, data, done);
      if (!done || data[0] === 1'b0)
        return;
    end
    differ($sformatf("COMMIT_BUSY still 1 forty pclk cycles %s", when));
  endtask

  task automatic expect_table_registers(input string when, input logic [255:0] expected);
    for (int index = 0; index < TABLE_REGISTERS; index++)
      expect_register($sformatf("SIM_TABLE_%0d %s", index, when), ADDRESS_TABLE + 12'(4 * index),
                      expected[32*index +: 32]);
  endtask

  // Outcome sets of a table_switch tile: the reset table with the reset rounding, the alternate table as the
  // commits below send it, and in ECO C the two mixes of table and rounding
  localparam int SET_RESET = 0;
  localparam int SET_COMMITTED = 1;
  localparam int SET_ALTERNATE_ROUNDED = 2;
  localparam int SET_RESET_TRUNCATED = 3;
`ifdef ROUNDING_PATH
  localparam int OUTCOME_SETS = 4;
  localparam int SET_RESET_COMMITTED = SET_RESET_TRUNCATED;
`else
  localparam int OUTCOME_SETS = 2;
  localparam int SET_RESET_COMMITTED = SET_RESET;
`endif

  function automatic string set_name(input int set);
    case (set)
      SET_RESET: return "reset table";
      SET_COMMITTED: return "committed table";
      SET_ALTERNATE_ROUNDED: return "committed table with the reset rounding";
      SET_RESET_TRUNCATED: return "reset table with the committed rounding";
      -2: return "a burst of the wrong length";
      default: return "neither table";
    endcase
  endfunction

  function automatic logic [15:0] switch_word(input int set, input int index);
    case (set)
      SET_RESET: return switch_disp_reset[index];
      SET_COMMITTED: return switch_disp_committed[index];
      SET_ALTERNATE_ROUNDED: return switch_disp_alternate_rounded[index];
      default: return switch_disp_reset_truncated[index];
    endcase
  endfunction

  function automatic int classify_burst(input int tile);
    bit same;
    if (burst.size() != TILE_PIXELS)
      return -2;
    for (int set = 0; set < OUTCOME_SETS; set++) begin
      same = 1'b1;
      for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
        if (burst[pixel] !== switch_word(set, tile * TILE_PIXELS + pixel)) begin
          same = 1'b0;
          break;
        end
      if (same)
        return set;
    end
    return -1;
  endfunction

  // One table_switch tile through the ports, from an idle block
  task automatic run_switch_tile(input int tile, output int outcome);
    int luma_last;
    int cost_last;
    burst.delete();
    fork
      send_luma(tile, luma_last, 1);
      send_costs(tile, cost_last, 1);
    join
    while (cycle < cost_last + LATENCY + TILE_PIXELS + 8)
      @(posedge clk);
    tiles_checked++;
    outcome = classify_burst(tile);
  endtask

  function automatic string set_list(input bit allowed [OUTCOME_SETS]);
    string text;
    text = "";
    for (int set = 0; set < OUTCOME_SETS; set++)
      if (allowed[set])
        text = {text, text == "" ? "" : " or ", set_name(set)};
    return text;
  endfunction

  task automatic check_outcome(input string what, input int outcome, input bit allowed [OUTCOME_SETS]);
    if (outcome < 0 || !allowed[outcome])
      differ($sformatf("%s uses the %s, expected the %s", what, set_name(outcome), set_list(allowed)));
  endtask

  // Case commit_core_reset: a commit in flight when rst_n falls
  // W is the pclk edge at which the COMMIT write completes. The APB side can take the acknowledge first at W + 1,
  // and drops the request two edges after that.
  task automatic trial_commit_core_reset(input int count);
    longint commit_edge;
    longint acknowledge_edge;
    longint drop_edge;
    longint fall;
    longint rise;
    longint sample;
    int cycles;
    int tile;
    int outcome;
    bit allowed [OUTCOME_SETS];
    logic [31:0] data;
    bit done;

    start_clean();
    write_table(alternate_table);
    commit_edge = pclk_rise_after(now()) + 2 * pclk_period;
    acknowledge_edge = commit_edge + pclk_period;
    drop_edge = commit_edge + 3 * pclk_period;
    case (trial % 3)
      0: fall = acknowledge_edge + random_range(-3000, 500);
      1: fall = commit_edge + random_range(-25000, 70000);
      default: fall = commit_edge + random_range(-3000, 15000);
    endcase
    while (clk_distance(fall) < 20)
      fall += 25;
    cycles = trial % 2 == 0 ? CORE_RESET_CYCLES : int'(random_range(24, 80));
    rise = fall + cycles * clk_period;
    tile = switch_tile(trial);
    trial_setting = $sformatf("rst_n falls %s after the commit's edge W for %0d clk cycles, tile %0d",
                              ns(fall - commit_edge), cycles, tile);
    core_reset_at(fall, cycles);
    apb_write(ADDRESS_CONTROL, COMMIT_WRITE);
    if (apb_completed_at != commit_edge)
      $fatal(1, "commit of trial %0d completed at %s, planned at %s", trial, ns(apb_completed_at), ns(commit_edge));

    // The outcome that the documents give
    foreach (allowed[set])
      allowed[set] = 1'b0;
    if (fall < acknowledge_edge - 60) begin
      allowed[SET_COMMITTED] = 1'b1;
    end else if (fall <= acknowledge_edge + 60) begin
      allowed[SET_COMMITTED] = 1'b1;
      allowed[SET_RESET] = 1'b1;
    end else if (rise + 6 * clk_period < drop_edge) begin
      allowed[SET_COMMITTED] = 1'b1;
    end else if (rise > drop_edge + 2 * clk_period) begin
      allowed[SET_RESET] = 1'b1;
    end else begin
      allowed[SET_COMMITTED] = 1'b1;
      allowed[SET_RESET] = 1'b1;
    end

    // COMMIT_BUSY stays up while the core is in reset, when the acknowledge cannot have been taken
    sample = commit_edge + 4 * pclk_period;
    if (fall < acknowledge_edge - 60 && sample > fall && sample < rise - 2000) begin
      read_sampled_after(sample, ADDRESS_STATUS, data, done);
      if (done && data[1:0] !== 2'b01)
        differ($sformatf("STATUS reads %h while the core is still in reset, expected COMMIT_BUSY 1 and CORE_BUSY 0",
                         data));
    end

    wait_until(rise);
    repeat (8) @(posedge clk);
    wait_commit_idle("after the core reset");
    run_switch_tile(tile, outcome);
    check_outcome($sformatf("tile %0d after the core reset", tile), outcome, allowed);
    expect_register("CONTROL after the commit", ADDRESS_CONTROL, 32'h0);
    expect_table_registers("after the core reset", alternate_table);
    read_tree("after the tile", tree_word(1, switch_builder[tile]));
  endtask

  // Case tree_apb_reset: a tree that finishes at each clk edge around the end of an APB reset
  // C1 is the first clk edge after the second pclk edge after presetn rises. A tree that finishes up to C1 never
  // shows, one from C3 on shows, and one at C2 may do either. A tree finishes K edges after the edge that takes the
  // tile's last luma beat, where K is its tree time, and the core raises its request one edge later.
  int offset_index;
  int trees_at [int];
  int shown_at [int];

  function automatic string edge_name(input int offset);
    return $sformatf("C1%s%0d", offset < 0 ? "" : "+", offset);
  endfunction

  task automatic trial_tree_apb_reset(input int count);
    int offset;
    int apb_cycles;
    int tree_time;
    int last;
    int actual;
    longint rise;
    longint second_edge;
    longint first_clk;
    longint finish;
    longint start;
    logic [31:0] word;
    logic [31:0] data;
    logic [31:0] again;
    bit done;

    start_clean();
    tree_time = builder_cycles[0];
    word = tree_word(1, tree_time);
    if (trial % 4 == 3) begin
      offset = -int'(random_range(15, 70));
    end else begin
      offset = TREE_OFFSET_LOW + offset_index % (TREE_OFFSET_HIGH - TREE_OFFSET_LOW + 1);
      offset_index++;
    end
    apb_cycles = trial % 5 == 4 ? int'(random_range(apb_reset_cycles + 1, apb_reset_cycles + 20))
                                : apb_reset_cycles;

    rise = now() + (tree_time + 400) * clk_period + random_range(0, pclk_period);
    forever begin
      while (pclk_distance(rise) < DRAW_GUARD)
        rise += DRAW_GUARD;
      second_edge = pclk_rise_after(pclk_rise_after(rise));
      if (clk_distance(second_edge) >= DRAW_GUARD)
        break;
      rise += pclk_period;
    end
    first_clk = clk_rise_after(second_edge);
    start = first_clk + (offset - tree_time - LUMA_LAST_EDGE) * clk_period;
    apb_reset_at(rise - apb_cycles * pclk_period, apb_cycles);
    wait_until(start - clk_period / 2);
    send_luma(0, last);
    finish = luma_last_time + tree_time * clk_period;
    actual = int'((finish - first_clk) / clk_period);
    if (actual != offset)
      misplaced_trees++;
    if (!trees_at.exists(actual)) begin
      trees_at[actual] = 0;
      shown_at[actual] = 0;
    end
    trees_at[actual]++;
    trial_setting = $sformatf("tree finishes at %s, presetn low for %0d pclk cycles, rises %s before a pclk edge",
                              edge_name(actual), apb_cycles, ns(pclk_rise_after(rise) - rise));

    wait_until((finish > rise ? finish : rise) + clk_period + 3 * pclk_period);
    apb_read(ADDRESS_TREE, data, done);
    if (done) begin
      if (actual <= 0 && data !== 32'h0)
        differ($sformatf("TREE_CYCLES reads %h for a tree that finishes at %s, expected 0", data,
                         edge_name(actual)));
      if (actual == 1 && data !== 32'h0 && data !== word)
        differ($sformatf("TREE_CYCLES reads %h for a tree that finishes at C2, expected 0 or %h", data, word));
      if (actual >= 2 && data !== word)
        differ($sformatf("TREE_CYCLES reads %h for a tree that finishes at %s, expected %h", data,
                         edge_name(actual), word));
      shown_at[actual] += data === word;
    end
    repeat (8) @(posedge pclk);
    apb_read(ADDRESS_TREE, again, done);
    if (done && again !== data)
      differ($sformatf("TREE_CYCLES reads %h eight pclk cycles later, after %h", again, data));
  endtask

  // Trees and shown trees by the edge at which they finish, those before C1-14 together
  function automatic void report_tree_edges();
    int early_trees;
    int early_shown;
    early_trees = 0;
    early_shown = 0;
    foreach (trees_at[offset])
      if (offset < TREE_OFFSET_LOW) begin
        early_trees += trees_at[offset];
        early_shown += shown_at[offset];
      end
    $display("note: %0d trees placed away from their planned edge", misplaced_trees);
    $display("note: trees finishing before %s: %0d, shown %0d", edge_name(TREE_OFFSET_LOW), early_trees,
             early_shown);
    foreach (trees_at[offset])
      if (offset >= TREE_OFFSET_LOW)
        $display("note: trees finishing at %s: %0d, shown %0d", edge_name(offset), trees_at[offset],
                 shown_at[offset]);
  endfunction

  // Case tree_clk_stop: clk stops at some point of a tree's handshake, and presetn falls and rises meanwhile
  // With clk stopped the clear in the core cannot act, and only the acknowledge keeps the tree from showing.
  task automatic trial_tree_clk_stop(input int count);
    int last;
    int finish_cycle;
    int stop_after;
    int apb_cycles;
    bit restart_during;
    longint fall;
    longint rise;
    longint restart;

    start_clean();
    send_luma(0, last);
    finish_cycle = last + builder_cycles[0] + 1;
    stop_after = trial % 48;
    forever begin
      @(posedge clk);
      if (cycle >= finish_cycle + stop_after)
        break;
    end
    @(negedge clk);
    stop_clk();

    apb_cycles = trial % 3 == 2 ? int'(random_range(apb_reset_cycles + 1, apb_reset_cycles + 6))
                                : apb_reset_cycles;
    fall = now() + random_range(2000, 30000);
    while (pclk_distance(fall) < DRAW_GUARD)
      fall += DRAW_GUARD;
    rise = fall + apb_cycles * pclk_period;
    restart_during = trial % 4 == 3;
    restart = restart_during ? fall + random_range(1000, apb_cycles * pclk_period - 1000)
                             : rise + 12 * pclk_period + random_range(0, pclk_period);
    trial_setting = $sformatf("clk stopped %0d edges after the tree, presetn low for %0d pclk cycles, clk %s",
                              stop_after, apb_cycles, restart_during ? "runs again during the reset"
                                                                     : "runs again 12 pclk cycles after it");
    apb_reset_at(fall, apb_cycles);
    if (restart_during) begin
      wait_until(restart - 100);
      restart_clk(restart);
      wait_until(rise);
      read_tree("after the APB reset", 32'h0);
    end else begin
      wait_until(rise);
      read_tree("after the APB reset with clk stopped", 32'h0);
      repeat (4) @(posedge pclk);
      read_tree("later with clk stopped", 32'h0);
      wait_until(restart - 100);
      restart_clk(restart);
    end
    repeat (20) @(posedge pclk);
    read_tree("20 pclk cycles after clk runs again", 32'h0);
    send_luma(1, last);
    wait_until(luma_last_time + (builder_cycles[1] + 1) * clk_period + 3 * pclk_period);
    read_tree("after the next tree", tree_word(2, builder_cycles[1]));
  endtask

  // Case traffic: either reset or both, longer than their minimum, with a tile streaming and APB accesses under
  // way, and in a third of the trials a commit crossing
  logic [255:0] model_table;
  logic [31:0] model_control;
  bit traffic_stop;
  bit stream_done;
  bit resets_done;
  bit commit_crossing;
  longint commit_done_at;
  longint commit_planned_at;
  int commit_set;
  event commit_planned;

  function automatic void model_reset();
    model_table = reset_table;
    model_control = CONTROL_RESET;
  endfunction

  task automatic traffic_access();
    int choice;
    int index;
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    choice = int'(random_range(0, 9));
    index = int'(random_range(0, TABLE_REGISTERS - 1));
    case (choice)
      0, 1, 2: begin
        apb_read(ADDRESS_TABLE + 12'(4 * index), data, done);
        if (done && data !== model_table[32*index +: 32])
          differ($sformatf("SIM_TABLE_%0d reads %h during traffic, expected %h", index, data,
                           model_table[32*index +: 32]));
      end
      3, 4: begin
        value = random_word();
        apb_write(ADDRESS_TABLE + 12'(4 * index), value);
        model_table[32*index +: 32] = value;
      end
      5: begin
        apb_read(ADDRESS_ID, data, done);
        if (done && data !== ID_VALUE)
          differ($sformatf("ID reads %h during traffic", data));
      end
      6: begin
        apb_read(ADDRESS_CONTROL, data, done);
        if (done && data !== model_control)
          differ($sformatf("CONTROL reads %h during traffic, expected %h", data, model_control));
      end
      7: apb_read(ADDRESS_STATUS, data, done);
      8: apb_read(ADDRESS_TREE, data, done);
      default: repeat (int'(random_range(1, 20))) @(posedge pclk);
    endcase
  endtask

  task automatic traffic_commit(input logic [255:0] table_value);
    repeat (int'(random_range(5, 250))) @(posedge pclk);
    write_table(table_value);
    model_table = table_value;
    commit_planned_at = pclk_rise_after(now()) + 2 * pclk_period;
    ->commit_planned;
    apb_write(ADDRESS_CONTROL, COMMIT_WRITE);
    commit_done_at = apb_completed_at;
    commit_set = model_table === alternate_table ? SET_COMMITTED
               : model_table === reset_table ? SET_RESET_COMMITTED : -1;
    model_control = COMMIT_CONTROL;
  endtask

  task automatic trial_traffic(input int count);
    int kind;
    bit precommit;
    int core_cycles;
    int apb_cycles;
    int tile;
    int next_tile;
    int core_set;
    int outcome;
    int luma_last;
    int cost_last;
    bit complete;
    bit core_first;
    longint first_fall;
    longint core_fall;
    longint apb_fall;
    longint core_rise;
    longint apb_rise;
    longint last_rise;
    longint next_start;
    int late_words;
    bit allowed [OUTCOME_SETS];
    bit in_flight [OUTCOME_SETS];
    logic [255:0] other_table;

    start_clean();
    model_reset();
    core_set = SET_RESET;
    precommit = trial % 2 == 1;
    if (precommit) begin
      write_table(alternate_table);
      apb_write(ADDRESS_CONTROL, COMMIT_WRITE);
      wait_commit_idle("after the first commit");
      model_table = alternate_table;
      model_control = COMMIT_CONTROL;
      core_set = SET_COMMITTED;
    end
    other_table = precommit ? reset_table : alternate_table;
    kind = trial % 3;
    commit_crossing = trial / 6 % 3 == 0;
    core_cycles = random_range(0, 3) == 0 ? CORE_RESET_CYCLES : int'(random_range(17, 300));
    apb_cycles = random_range(0, 3) == 0 ? apb_reset_cycles
                                          : int'(random_range(apb_reset_cycles + 1, apb_reset_cycles + 36));
    core_first = random_range(0, 1) == 1;
    tile = switch_tile(trial);
    next_tile = switch_tile(trial + 1);
    commit_set = -1;
    commit_done_at = 0;
    traffic_stop = 1'b0;
    stream_done = 1'b0;
    resets_done = 1'b0;
    core_fall = 0;
    apb_fall = 0;
    disp_times.delete();
    burst.delete();
    complete = 1'b0;
    apb_wait_limit = APB_WAIT_LIMIT + 64;

    fork
      begin
        send_tile_abortable(tile, luma_last, cost_last, complete);
        if (complete)
          while (cycle < cost_last + LATENCY + TILE_PIXELS + 8)
            @(posedge clk);
        stream_done = 1'b1;
      end
      begin
        if (commit_crossing)
          traffic_commit(other_table);
        while (!traffic_stop)
          traffic_access();
      end
      begin
        if (commit_crossing) begin
          @(commit_planned);
          first_fall = commit_planned_at + random_range(-25000, 70000);
        end else begin
          first_fall = now() + random_range(100, 4300) * clk_period;
        end
        while (clk_distance(first_fall) < 20 || pclk_distance(first_fall) < DRAW_GUARD)
          first_fall += 25;
        case (kind)
          0: core_fall = first_fall;
          1: apb_fall = first_fall;
          default: begin
            if (core_first) begin
              core_fall = first_fall;
              apb_fall = core_fall + random_range(0, core_cycles * clk_period - 100);
            end else begin
              apb_fall = first_fall;
              core_fall = apb_fall + random_range(0, apb_cycles * pclk_period - 100);
            end
            while (clk_distance(core_fall) < 20)
              core_fall += 25;
            while (pclk_distance(apb_fall) < DRAW_GUARD)
              apb_fall += 25;
          end
        endcase
        core_rise = core_fall + core_cycles * clk_period;
        apb_rise = apb_fall + apb_cycles * pclk_period;
        if (kind != 1)
          core_reset_at(core_fall, core_cycles);
        if (kind != 0)
          apb_reset_at(apb_fall, apb_cycles);
        last_rise = kind == 0 ? core_rise : kind == 1 ? apb_rise : (core_rise > apb_rise ? core_rise : apb_rise);
        wait_until(last_rise);
        if (kind != 1) begin
          wait_until(core_rise);
          repeat (9) @(posedge clk);
          if (luma_ready !== 1'b1 || cost_ready !== 1'b1)
            differ($sformatf("9 clk cycles after rst_n rises luma_ready is %b and cost_ready %b", luma_ready,
                             cost_ready));
        end
        resets_done = 1'b1;
      end
      begin
        wait (stream_done && resets_done);
        traffic_stop = 1'b1;
      end
    join
    apb_wait_limit = APB_WAIT_LIMIT;
    trial_setting = $sformatf("%s%s%s, rst_n %0d clk cycles from %s, presetn %0d pclk cycles from %s, tile %0d",
                              kind == 0 ? "core reset" : kind == 1 ? "APB reset" : "both resets",
                              precommit ? " after a commit" : "", commit_crossing ? " with a commit crossing" : "",
                              core_cycles, kind == 1 ? "-" : ns(core_fall), apb_cycles,
                              kind == 0 ? "-" : ns(apb_fall), tile);

    // The tile in flight
    foreach (in_flight[set])
      in_flight[set] = set == core_set || (commit_crossing && set == commit_set);
    if (kind == 1) begin
      if (!complete)
        differ("the tile in flight was not taken during an APB reset alone");
      else
        check_outcome($sformatf("tile %0d in flight", tile), classify_burst(tile), in_flight);
    end

    // The table that the core holds now
    foreach (allowed[set])
      allowed[set] = 1'b0;
    if (!commit_crossing) begin
      allowed[kind == 1 ? core_set : SET_RESET] = 1'b1;
    end else if (commit_set < 0) begin
      $fatal(1, "trial %0d committed a table that the bench does not know", trial);
    end else if (kind != 0 && commit_done_at > apb_fall) begin
      allowed[commit_set] = 1'b1;
    end else if (kind == 2) begin
      allowed[SET_RESET] = 1'b1;
    end else if (kind == 1) begin
      if (apb_fall < clk_rise_after(commit_done_at) - 20)
        allowed[core_set] = 1'b1;
      else if (apb_fall > clk_rise_after(commit_done_at) + 20)
        allowed[commit_set] = 1'b1;
      else begin
        allowed[core_set] = 1'b1;
        allowed[commit_set] = 1'b1;
      end
    end else begin
      if (core_fall < commit_done_at + pclk_period - 60) begin
        allowed[commit_set] = 1'b1;
      end else if (core_fall <= commit_done_at + pclk_period + 60) begin
        allowed[commit_set] = 1'b1;
        allowed[SET_RESET] = 1'b1;
      end else if (core_rise + 6 * clk_period < commit_done_at + 3 * pclk_period) begin
        allowed[commit_set] = 1'b1;
      end else if (core_rise > commit_done_at + 3 * pclk_period + 2 * clk_period) begin
        allowed[SET_RESET] = 1'b1;
      end else begin
        allowed[commit_set] = 1'b1;
        allowed[SET_RESET] = 1'b1;
      end
    end

    // Registers and streams after the resets
    repeat (20) @(posedge clk);
    wait_commit_idle("after the resets");
    expect_register("STATUS after the resets", ADDRESS_STATUS, 32'h0);
    expect_register("ID after the resets", ADDRESS_ID, ID_VALUE);
    expect_register("CONTROL after the resets", ADDRESS_CONTROL, model_control);
    expect_table_registers("after the resets", model_table);
    next_start = now();
    run_switch_tile(next_tile, outcome);
    check_outcome($sformatf("tile %0d after the resets", next_tile), outcome, allowed);
    if (kind != 1) begin
      late_words = 0;
      foreach (disp_times[i])
        if (disp_times[i] > core_fall + CORE_RESET_CYCLES * clk_period && disp_times[i] < next_start)
          late_words++;
      if (late_words > 0)
        differ($sformatf("%0d disparity words after the minimum length of the core reset", late_words));
    end
    read_tree("after the next tile", tree_word(kind == 1 ? 2 : 1, switch_builder[next_tile]));
  endtask

  // Case pclk_stop: pclk stops around the handshake of tree A, and tree B finishes while it is stopped or around
  // its restart at edge E1
  // U is the edge at which TREE_CYCLES takes A, two edges after the first pclk edge after A finishes. If pclk
  // stops before U + 3, a tree that finishes while it is stopped never shows. Without a tile to take them, the
  // two tree order buffers hold two trees, so each trial builds two.
  // While A is pending, the handshake of the value taken after the restart closes once the core sees the
  // acknowledge fall. The core drops its request at the third clk edge after the capture, the APB side sees that
  // at the next pclk edge and drops the acknowledge two pclk edges later, and the core sees the fall at the second
  // clk edge after that. A tree that finishes from just after the capture up to the first of those two clk edges
  // holds its request for one clk cycle at most, so it may never show.
  int mixed_words;
  int shown_early;
  int window_trials;
  int window_shown;
  int window_predicted;
  int window_as_predicted;

  task automatic trial_pclk_stop(input int count);
    int last;
    int stop_index;
    bit exception;
    bit pending;
    bit near_capture;
    bit in_window;
    bit predicted;
    longint finish_a;
    longint first_edge_a;
    longint update_a;
    longint stop_edge;
    longint finish_b;
    longint restart;
    longint capture;
    longint request_drop;
    longint window_end;
    longint taking_edge;
    longint final_sample;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] expected;
    logic [31:0] early;
    logic [31:0] data;
    bit early_done;
    bit done;

    start_clean();
    send_luma(0, last);
    finish_a = luma_last_time + (builder_cycles[0] + 1) * clk_period;
    first_edge_a = pclk_rise_after(finish_a);
    update_a = first_edge_a + 2 * pclk_period;
    stop_index = trial % 12 - 3;
    stop_edge = first_edge_a + stop_index * pclk_period;
    exception = stop_edge >= update_a && stop_edge <= update_a + 2 * pclk_period;
    pending = stop_edge < update_a;
    word_a = tree_word(1, builder_cycles[0]);
    word_b = tree_word(2, builder_cycles[1]);

    wait_until(stop_edge);
    @(negedge pclk);
    set_pclk_rise(now() + 1000000000);
    wait_until(finish_a + clk_period);
    send_luma(1, last);
    finish_b = luma_last_time + (builder_cycles[1] + 1) * clk_period;
    if (trial % 4 == 3)
      restart = finish_b + random_range(30, 60) * pclk_period;
    else
      restart = finish_b + random_range(-8 * pclk_period, 8 * pclk_period);
    while (clk_distance(restart) < 5)
      restart += 7;
    set_pclk_rise(restart);

    // The edge at which TREE_CYCLES takes the latest tree after the restart, while A's update is pending
    capture = restart + 2 * pclk_period;
    if (pending && stop_edge >= first_edge_a - pclk_period)
      capture = restart + (update_a - pclk_period - stop_edge) / pclk_period * pclk_period;

    // The closing window after the capture, and whether a pclk edge takes B's one-cycle request
    request_drop = clk_rise_after(clk_rise_after(clk_rise_after(capture)));
    window_end = clk_rise_after(pclk_rise_after(request_drop) + 2 * pclk_period);
    near_capture = pending && finish_b >= capture - 2 * clk_period && finish_b <= capture + 2 * clk_period;
    in_window = pending && finish_b > capture && finish_b <= window_end;
    taking_edge = pclk_rise_after(finish_b);
    predicted = finish_b > request_drop && taking_edge < finish_b + clk_period
                && taking_edge - pclk_period > request_drop;
    trial_setting = $sformatf("pclk stops after edge %0d of A's handshake (%s), B finishes %s after E1%s",
                              stop_index, exception ? "before U + 3" : pending ? "A pending" : "A shown",
                              ns(finish_b - restart),
                              pending ? $sformatf(", %s after the capture", ns(finish_b - capture)) : "");

    // A read at E1 + 4, before B if B comes later
    if (finish_b < restart || finish_b > restart + 6 * pclk_period) begin
      read_sampled_after(restart + 4 * pclk_period, ADDRESS_TREE, data, done);
      expected = finish_b < restart && !exception ? word_b : word_a;
      if (done && data !== expected)
        differ($sformatf("TREE_CYCLES reads %h four pclk cycles after the restart, expected %h", data, expected));
    end

    // A read whose setup phase ends more than 4 pclk cycles after B, where B finishes after the restart
    early_done = 1'b0;
    if (finish_b >= restart)
      read_sampled_after(finish_b + 5 * pclk_period, ADDRESS_TREE, early, early_done);

    // The last word, once everything has settled
    final_sample = (finish_b > restart ? finish_b : restart) + 8 * pclk_period;
    read_sampled_after(final_sample, ADDRESS_TREE, data, done);
    if (!done)
      return;
    if (early_done && early !== data)
      differ($sformatf("TREE_CYCLES reads %h four pclk cycles after B and %h later: B shows late or not whole",
                       early, data));
    if (in_window) begin
      window_trials++;
      window_shown += data === word_b;
      window_predicted += predicted;
      window_as_predicted += (data === word_b) == predicted;
    end
    if (near_capture) begin
      if (data !== word_a && data !== word_b) begin
        if ((data & ~(word_a | word_b)) == 0 && (~data & word_a & word_b) == 0)
          mixed_words++;
        else
          differ($sformatf("TREE_CYCLES reads %h at the end, neither A (%h) nor B (%h) nor a mix", data, word_a,
                           word_b));
      end
    end else if (exception && finish_b < restart) begin
      if (data !== word_a)
        differ($sformatf("TREE_CYCLES reads %h at the end, expected A (%h): B finished while pclk was stopped",
                         data, word_a));
    end else if (exception && finish_b < restart + 3 * pclk_period) begin
      if (data !== word_a && data !== word_b)
        differ($sformatf("TREE_CYCLES reads %h at the end, expected A (%h) or B (%h)", data, word_a, word_b));
      if (data === word_b)
        shown_early++;
    end else if (in_window) begin
      if (data !== word_a && data !== word_b)
        differ($sformatf("TREE_CYCLES reads %h at the end, expected A (%h) or B (%h) in the closing window",
                         data, word_a, word_b));
    end else if (data !== word_b) begin
      differ($sformatf("TREE_CYCLES reads %h at the end, expected B (%h)%s", data, word_b,
                       pending ? $sformatf(", which finishes %s after the capture and %s after the closing window",
                                           ns(finish_b - capture), ns(finish_b - window_end)) : ""));
    end
  endtask

  // Case ratio: the tree handshake with clk and pclk at the periods given by +clk_period_ps and +pclk_period_ps
  task automatic tree_at_ratio(input int tile, input int count);
    int last;
    logic [31:0] data;
    bit done;
    send_luma(tile, last);
    read_sampled_after(luma_last_time + (builder_cycles[tile] + 1 + 4) * clk_period + 4 * pclk_period, ADDRESS_TREE,
                       data, done);
    if (done && data !== tree_word(count, builder_cycles[tile]))
      differ($sformatf("TREE_CYCLES reads %h four pclk cycles after tree %0d, expected %h", data, count,
                       tree_word(count, builder_cycles[tile])));
  endtask

  task automatic trial_ratio(input int count);
    longint fall;
    trial_setting = $sformatf("clk %s, pclk %s", ns(clk_period), ns(pclk_period));
    start_clean();
    read_tree("after both resets", 32'h0);
    tree_at_ratio(0, 1);

    repeat (int'(random_range(0, 3))) @(posedge pclk);
    fall = now() + random_range(DRAW_GUARD, pclk_period - DRAW_GUARD);
    apb_reset_at(fall);
    wait_until(fall + apb_reset_length);
    read_tree("after an APB reset", 32'h0);

    // Both tree order buffers now hold a tree that no tile takes, so a core reset comes before the next
    fall = core_fall_near(now() + random_range(0, pclk_period));
    core_reset_at(fall);
    wait_until(fall + core_reset_length);
    repeat (10) @(posedge pclk);
    read_tree("after a core reset", 32'h0);
    tree_at_ratio(1, 1);
    repeat (int'(random_range(0, 3))) @(posedge pclk);
    fall = core_fall_near(now() + random_range(0, pclk_period));
    core_reset_at(fall);
    wait_until(fall + core_reset_length);
    repeat (10) @(posedge pclk);
    read_tree("after a second core reset", tree_word(1, builder_cycles[1]));
    tree_at_ratio(0, 1);
  endtask

  // Case apb_completing: presetn falls inside the access cycle of an APB access
  // The master either holds the access, as the protocol asks, or lets it go after the edge that would have
  // completed it, as a master in the same reset does. The access takes effect inside at that edge, one edge
  // before the registered APB reset undoes it, so only a clear of SATURATION shows.
  function automatic logic [31:0] control_read(input logic [31:0] written);
`ifdef ROUNDING_PATH
    return {30'd0, written[1], 1'b0};
`else
    return 32'h0;
`endif
  endfunction

  task automatic force_saturation();
`ifdef SATURATION_CLIP
    @(negedge clk);
    force `SATURATION_CLIP = 1'b1;
    @(negedge clk);
    release `SATURATION_CLIP;
`endif
  endtask

  task automatic trial_apb_completing(input int count);
    int kind;
    bit hold;
    bit truncating_first;
    int apb_cycles;
    int index;
    int outcome;
    int edges;
    longint access_edge;
    longint fall;
    longint rise;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] control_expected;
    logic [11:0] address;
    bit write;
    bit done;
    bit flag_set;
    bit allowed [OUTCOME_SETS];
    logic [255:0] expected_table;
    string access_name;

    start_clean();
    kind = trial % 5;
    hold = trial / 5 % 2 == 0;
    truncating_first = trial / 10 % 2 == 1;
    apb_cycles = trial / 20 % 4 == 3 ? int'(random_range(apb_reset_cycles + 1, apb_reset_cycles + 8))
                                     : apb_reset_cycles;
    index = int'(random_range(0, TABLE_REGISTERS - 1));
    value = random_word();
    flag_set = 1'b0;
    case (kind)
      0: begin
        address = ADDRESS_TABLE + 12'(4 * index);
        write = 1'b1;
        access_name = "SIM_TABLE write";
      end
      1: begin
        write_table(alternate_table);
        address = ADDRESS_CONTROL;
        write = 1'b1;
        value = COMMIT_WRITE;
        access_name = "COMMIT write";
      end
      2: begin
`ifdef SATURATION_CLIP
        force_saturation();
        repeat (6) @(posedge pclk);
        apb_read(ADDRESS_STATUS, data, done);
        if (done && data[8] !== 1'b1)
          differ($sformatf("STATUS reads %h after a forced saturation, expected SATURATION 1", data));
        flag_set = 1'b1;
`endif
        address = ADDRESS_STATUS;
        write = 1'b1;
        value = 32'h0000_0100;
        access_name = flag_set ? "SATURATION clear with a flag held" : "STATUS write";
      end
      3: begin
        address = ADDRESS_TABLE + 12'(4 * index);
        write = 1'b0;
        value = 32'h0;
        access_name = "SIM_TABLE read";
      end
      default: begin
        // A commit that sets ROUNDING where the revision has it, in half the trials after a commit with
        // truncation, so that the core's rounding differs from ROUNDING's reset value
        if (truncating_first) begin
          apb_write(ADDRESS_CONTROL, COMMIT_WRITE);
          wait_commit_idle("after the truncating commit");
        end
        address = ADDRESS_CONTROL;
        write = 1'b1;
        value = truncating_first ? 32'h0000_0003 : 32'h0000_0001;
        access_name = truncating_first ? "CONTROL write with ROUNDING 1 after a truncating commit"
                                       : "CONTROL write with ROUNDING 0";
      end
    endcase

    // Setup and access phases, and presetn falling inside the access cycle
    @(posedge pclk);
    #(real'(DRIVE_DELAY) / 1000.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : 32'h0;
    @(posedge pclk);
    access_edge = now();
    #(real'(DRIVE_DELAY) / 1000.0);
    apb_penable = 1'b1;
    fall = access_edge + random_range(DRIVE_DELAY + 50, pclk_period - DRAW_GUARD);
    rise = fall + apb_cycles * pclk_period;
    trial_setting = $sformatf("%s of %h (%h), presetn falls %s into the access cycle for %0d pclk cycles, master %s",
                              access_name, address, value, ns(fall - access_edge), apb_cycles,
                              hold ? "holds the access" : "lets it go");
    #0.010;
    if (apb_pready !== 1'b1)
      differ($sformatf("apb_pready is %b in the access cycle before the reset", apb_pready));
    apb_reset_at(fall, apb_cycles);
    wait_until(fall + 1);
    if (apb_pready !== 1'b0)
      differ("apb_pready stays 1 after presetn falls");
    @(posedge pclk);
    if (apb_pready !== 1'b0)
      differ("the access completes at the first pclk edge after presetn falls");
    #(real'(DRIVE_DELAY) / 1000.0);
    if (!hold) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
    @(posedge pclk);
    if (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0)
      differ($sformatf("at the second pclk edge after presetn falls apb_prdata is %h and apb_pslverr %b",
                       apb_prdata, apb_pslverr));

    // A held access completes at the fifth pclk edge after presetn rises
    wait_until(rise);
    if (hold) begin
      edges = 0;
      forever begin
        @(posedge pclk);
        edges++;
        if (apb_pready === 1'b1 || edges > 12)
          break;
      end
      if (edges != 5)
        differ($sformatf("the held access completes at pclk edge %0d after presetn rises, expected the fifth", edges));
      if (!write && apb_prdata !== reset_table[32*index +: 32])
        differ($sformatf("the held read returns %h, expected the reset value %h", apb_prdata,
                         reset_table[32*index +: 32]));
      if (apb_pslverr !== 1'b0)
        differ("the held access completes with an error");
      #(real'(DRIVE_DELAY) / 1000.0);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end else begin
      repeat (5) @(posedge pclk);
    end
    repeat (4) @(posedge pclk);

    // What the registers show: only an access that completed at the ports
    expected_table = reset_table;
    if (kind == 0 && hold)
      expected_table[32*index +: 32] = value;
    expect_table_registers("after the reset", expected_table);
    control_expected = (kind == 1 || kind == 4) && hold ? control_read(value) : CONTROL_RESET;
    expect_register("CONTROL after the reset", ADDRESS_CONTROL, control_expected);

    // SATURATION: a clear in its access cycle clears the held flag whether or not it completed at the ports, so
    // the bit stays 0 until a new saturation sets it
    apb_read(ADDRESS_STATUS, data, done);
    if (done) begin
      if (data[1:0] !== 2'b00)
        differ($sformatf("STATUS reads %h after the reset, expected COMMIT_BUSY and CORE_BUSY 0", data));
      if (flag_set && data[8] !== 1'b0)
        differ($sformatf("STATUS reads %h after the reset, expected SATURATION 0 after the clear in its access cycle",
                         data));
      if (!flag_set && data[8] !== 1'b0)
        differ($sformatf("STATUS reads %h, SATURATION set without a flag", data));
    end
    if (flag_set) begin
      repeat (10) @(posedge pclk);
      apb_read(ADDRESS_STATUS, data, done);
      if (done && data[8] !== 1'b0)
        differ($sformatf("STATUS reads %h ten pclk cycles later, expected SATURATION 0 until a new saturation", data));
      force_saturation();
      repeat (6) @(posedge pclk);
      apb_read(ADDRESS_STATUS, data, done);
      if (done && data[8] !== 1'b1)
        differ($sformatf("STATUS reads %h after a new saturation, expected SATURATION 1", data));
    end

    // The next tile: the reset table, with the rounding of a commit that completed at the ports, else the core's
    if (kind == 1 || kind == 4) begin
      foreach (allowed[set])
        allowed[set] = 1'b0;
      if (hold)
        allowed[value[1] ? SET_RESET : SET_RESET_COMMITTED] = 1'b1;
      else
        allowed[kind == 4 && truncating_first ? SET_RESET_COMMITTED : SET_RESET] = 1'b1;
      run_switch_tile(switch_tile(trial), outcome);
      check_outcome("the tile after the reset", outcome, allowed);
    end
  endtask

  // Run
  int trials;
  int seed;
  int tile_every;
  int tile_after_failures;
  int tile_failures;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    rst_n = 1'b1;
    presetn = 1'b1;
    cost_valid = 1'b0;
    cost_data = 64'h0;
    luma_valid = 1'b0;
    luma_data = 32'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h0;

    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "no +case= given");
    if (!$value$plusargs("trials=%d", trials) || trials < 1)
      $fatal(1, "no +trials= given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    case_folder = {case_folder, "/short"};
    if (!$value$plusargs("tile_every=%d", tile_every))
      tile_every = 0;
    if (!$value$plusargs("tile_after_failures=%d", tile_after_failures))
      tile_after_failures = 0;
    load_case();
    load_switch_case({case_folder.substr(0, case_folder.len() - 7), "/table_switch"});
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20);
    void'(random_word());

    trials_failed = 0;
    random_starts = 0;
    tiles_checked = 0;
    tile_failures = 0;
    for (trial = 0; trial < trials; trial++) begin
      trial_seed = seed * 100000 + trial;
      differences.delete();
      case (case_name)
        "together": trial_together(trials);
        "core_first": trial_core_first(trials);
        "apb_first": trial_apb_first(trials);
        "tree_cycles": trial_tree_cycles(trials);
        "commit_core_reset": trial_commit_core_reset(trials);
        "tree_apb_reset": trial_tree_apb_reset(trials);
        "tree_clk_stop": trial_tree_clk_stop(trials);
        "traffic": trial_traffic(trials);
        "pclk_stop": trial_pclk_stop(trials);
        "ratio": trial_ratio(trials);
        "apb_completing": trial_apb_completing(trials);
        default: $fatal(1, "unknown case %s", case_name);
      endcase

      // A tile through the ports now and then, and after a failed trial, so that a wrong table shows
      if (case_name == "together" || case_name == "core_first" || case_name == "apb_first") begin
        if (differences.size() > 0 && tile_failures < tile_after_failures) begin
          tile_failures++;
          check_tile(0);
        end else if (tile_every > 0 && trial % tile_every == tile_every - 1) begin
          check_tile(0);
        end
      end
      close_trial();
    end

    if (case_name == "tree_apb_reset")
      report_tree_edges();
    if (case_name == "pclk_stop")
      $display("note: %0d words from two trees, %0d trees shown within three pclk cycles of the restart",
               mixed_words, shown_early);
    if (case_name == "pclk_stop")
      $display("note: %0d trees in the closing window, %0d shown, %0d where a pclk edge takes the one-cycle request, %0d as that predicts",
               window_trials, window_shown, window_predicted, window_as_predicted);
    $display("case %s: %0d trials, %0d failed, %0d tiles compared, start state away from reset in %0d",
             case_name, trials, trials_failed, tiles_checked, random_starts);
    if (random_starts < trials / 2) begin
      $display("RESETS FAIL: the start state was drawn away from reset in only %0d of %0d trials", random_starts,
               trials);
      $error("no random start state");
    end else if (trials_failed == 0) begin
      $display("RESETS PASS");
    end else begin
      $display("RESETS FAIL");
      $error("%0d of %0d trials failed", trials_failed, trials);
    end
    $finish;
  end

endmodule
