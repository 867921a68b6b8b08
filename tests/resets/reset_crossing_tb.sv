`timescale 1ns/1ps

// Reset crossing testbench of the tree aggregator, each trial from a random start state
module reset_crossing_tb;

  // Clocks and resets, in ps
  localparam longint CLK_PERIOD = 1122;
  localparam longint CLK_FIRST_RISE = 561;
  localparam longint PCLK_PERIOD = 10000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam longint CORE_RESET_LENGTH = CORE_RESET_CYCLES * CLK_PERIOD;
  localparam longint APB_RESET_LENGTH = APB_RESET_CYCLES * PCLK_PERIOD;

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

  function automatic longint clk_rise_after(input longint at);
    longint count;
    if (at < CLK_FIRST_RISE)
      return CLK_FIRST_RISE;
    count = (at - CLK_FIRST_RISE) / CLK_PERIOD + 1;
    return CLK_FIRST_RISE + count * CLK_PERIOD;
  endfunction

  function automatic longint clk_distance(input longint at);
    longint offset;
    offset = (at - CLK_FIRST_RISE) % CLK_PERIOD;
    if (offset < 0)
      offset += CLK_PERIOD;
    return offset < CLK_PERIOD - offset ? offset : CLK_PERIOD - offset;
  endfunction

  // Clocks
  // clk runs freely. pclk is moved to a new phase before each trial, while the state that it clocks is
  // about to be drawn again anyway.
  longint pclk_first_rise;
  event pclk_rephase;

  initial begin
    clk = 1'b0;
    forever begin
      #0.561;
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    pclk_first_rise = 5000;
    forever begin
      fork
        begin
          wait_until(pclk_first_rise);
          forever begin
            pclk = 1'b1;
            #5.0;
            pclk = 1'b0;
            #5.0;
          end
        end
        @(pclk_rephase);
      join_any
      disable fork;
      pclk = 1'b0;
    end
  end

  task automatic set_pclk_rise(input longint at);
    pclk_first_rise = at;
    ->pclk_rephase;
    #0;
  endtask

  function automatic longint pclk_distance(input longint at);
    longint offset;
    offset = (at - pclk_first_rise) % PCLK_PERIOD;
    if (offset < 0)
      offset += PCLK_PERIOD;
    return offset < PCLK_PERIOD - offset ? offset : PCLK_PERIOD - offset;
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

  function automatic void differ(input string message);
    differences.push_back(message);
  endfunction

  function automatic string ns(input longint picoseconds);
    return $sformatf("%0d.%03d ns", picoseconds / 1000, picoseconds % 1000);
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
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int waits;
    @(posedge pclk);
    #(real'(DRIVE_DELAY) / 1000.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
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
      if (waits > APB_WAIT_LIMIT) begin
        done = 1'b0;
        break;
      end
    end
    data = apb_prdata;
    if (!done)
      differ($sformatf("read of %h never completes", address));
    else if (apb_pslverr !== 1'b0)
      differ($sformatf("read of %h: pslverr is %b", address, apb_pslverr));
    #(real'(DRIVE_DELAY) / 1000.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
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

  // Streams
  task automatic send_luma(input int tile, output int last_cycle);
    int waits;
    @(posedge clk);
    #(real'(DRIVE_DELAY) / 1000.0);
    for (int beat = 0; beat < LUMA_BEATS; beat++) begin
      luma_valid = 1'b1;
      luma_data = luma_memory[tile * LUMA_BEATS + beat];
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
      #(real'(DRIVE_DELAY) / 1000.0);
    end
    luma_valid = 1'b0;
  endtask

  task automatic send_costs(input int tile, output int last_cycle);
    int waits;
    @(posedge clk);
    #(real'(DRIVE_DELAY) / 1000.0);
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      cost_valid = 1'b1;
      cost_data = cost_memory[tile * TILE_BEATS + beat];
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

  always @(posedge clk)
    if (disp_valid === 1'b1)
      burst.push_back(disp_data);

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

  task automatic core_reset_at(input longint fall);
    fork
      begin
        wait_until(fall);
        rst_n = 1'b0;
        core_reset_edges = 0;
        wait_until(fall + CORE_RESET_LENGTH);
        rst_n = 1'b1;
        if (core_reset_edges != CORE_RESET_CYCLES)
          $fatal(1, "rst_n was low for %0d clk edges in trial %0d", core_reset_edges, trial);
      end
    join_none
  endtask

  task automatic apb_reset_at(input longint fall);
    fork
      begin
        wait_until(fall);
        presetn = 1'b0;
        apb_reset_edges = 0;
        wait_until(fall + APB_RESET_LENGTH);
        presetn = 1'b1;
        if (apb_reset_edges != APB_RESET_CYCLES)
          $fatal(1, "presetn was low for %0d pclk edges in trial %0d", apb_reset_edges, trial);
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
      high = PCLK_PERIOD - DRAW_GUARD;
    end else begin
      low = PCLK_PERIOD - 1100;
      high = PCLK_PERIOD - DRAW_GUARD;
    end
    slots = count / 2 > 0 ? count / 2 : 1;
    return low + (high - low) * longint'(number / 2 % slots) / slots + random_range(0, (high - low) / slots);
  endfunction

  // Moves pclk so that its first edge after the reset at fall comes phase later, and nudges it clear of the
  // moment at which the start state is drawn
  task automatic place_pclk(input longint fall, inout longint phase, input longint draw);
    forever begin
      pclk_first_rise = fall + phase;
      while (pclk_first_rise - PCLK_PERIOD > now() + 1000)
        pclk_first_rise -= PCLK_PERIOD;
      if (pclk_distance(draw) >= DRAW_GUARD && pclk_distance(fall) >= DRAW_GUARD)
        break;
      phase += 3 * DRAW_GUARD;
      if (phase > PCLK_PERIOD - DRAW_GUARD)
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
    check_after_both(fall + CORE_RESET_LENGTH, fall + APB_RESET_LENGTH);
  endtask

  // Case core_first: presetn falls 10 to 14 clk cycles after rst_n
  task automatic trial_core_first(input int count);
    longint fall;
    longint apb_fall;
    longint phase;
    fall = core_fall_near(now() + 15000);
    apb_fall = fall + random_range(10 * CLK_PERIOD, 14 * CLK_PERIOD);
    phase = pclk_phase(trial, count);
    place_pclk(apb_fall, phase, fall - DRAW_LEAD);
    trial_setting = $sformatf("presetn falls %s after rst_n, first pclk edge %s after that", ns(apb_fall - fall),
                              ns(phase));
    draw_start_state(fall);
    core_reset_at(fall);
    apb_reset_at(apb_fall);
    check_after_both(fall + CORE_RESET_LENGTH, apb_fall + APB_RESET_LENGTH);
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
    core_fall = core_fall_near(now() + 15000 + APB_RESET_LENGTH);
    phase = random_range(DRAW_GUARD, PCLK_PERIOD - DRAW_GUARD);
    case (trial % 4)
      0: overlap = random_range(1, 3 * CLK_PERIOD);
      1: overlap = random_range(1, PCLK_PERIOD);
      2: overlap = random_range(1, APB_RESET_LENGTH - 1);
      default: begin
        if (trial / 4 % 2 == 0) begin
          overlap = random_range(1, CLK_PERIOD);
          phase = random_range(DRAW_GUARD, 1500);
        end else begin
          overlap = random_range(APB_RESET_LENGTH - CLK_PERIOD, APB_RESET_LENGTH - 1);
          phase = random_range(PCLK_PERIOD - 1100, PCLK_PERIOD - DRAW_GUARD);
        end
      end
    endcase
    fall = core_fall + overlap - APB_RESET_LENGTH;
    while (clk_distance(fall - DRAW_LEAD) < DRAW_GUARD) begin
      fall += DRAW_GUARD;
      overlap += DRAW_GUARD;
      if (overlap >= APB_RESET_LENGTH) begin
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
    check_after_both(core_fall + CORE_RESET_LENGTH, fall + APB_RESET_LENGTH);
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
    phase = random_range(DRAW_GUARD, PCLK_PERIOD - DRAW_GUARD);
    place_pclk(fall, phase, fall - DRAW_LEAD);
    trees = trial % 4 == 3 ? 2 : 1;
    trial_setting = $sformatf("%0d %s, both resets fall together", trees, trees == 1 ? "tree" : "trees");
    draw_start_state(fall);
    core_reset_at(fall);
    apb_reset_at(fall);
    wait_until(fall + APB_RESET_LENGTH);
    read_tree("after both resets", 32'h0);

    for (int tree = 0; tree < trees; tree++)
      build_tree(tree, tree + 1);

    // APB reset alone
    @(posedge pclk);
    apb_fall = now() + random_range(DRAW_GUARD, PCLK_PERIOD - DRAW_GUARD);
    apb_reset_at(apb_fall);
    wait_until(apb_fall + APB_RESET_LENGTH);
    read_tree("after the APB reset", 32'h0);

    // Core reset alone, at a phase against pclk swept over the trials
    repeat (random_range(0, 3)) @(posedge pclk);
    core_phase = PCLK_PERIOD * longint'(trial % count) / count + random_range(0, PCLK_PERIOD / count);
    core_fall = core_fall_near(pclk_first_rise + ((now() - pclk_first_rise) / PCLK_PERIOD + 1) * PCLK_PERIOD
                               + core_phase);
    trial_setting = $sformatf("%0d %s, rst_n falls %s after a pclk edge", trees, trees == 1 ? "tree" : "trees",
                              ns((core_fall - pclk_first_rise) % PCLK_PERIOD));
    core_reset_at(core_fall);
    wait_until(core_fall + CORE_RESET_LENGTH);
    repeat (10) @(posedge pclk);
    read_tree("10 pclk cycles after the core reset", 32'h0);
    repeat (10) @(posedge pclk);
    read_tree("20 pclk cycles after the core reset", 32'h0);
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
        default: $fatal(1, "unknown case %s", case_name);
      endcase

      // A tile through the ports now and then, and after a failed trial, so that a wrong table shows
      if (case_name != "tree_cycles") begin
        if (differences.size() > 0 && tile_failures < tile_after_failures) begin
          tile_failures++;
          check_tile(0);
        end else if (tile_every > 0 && trial % tile_every == tile_every - 1) begin
          check_tile(0);
        end
      end
      close_trial();
    end

    $display("case %s: %0d trials, %0d failed, %0d tiles compared, start state away from reset in %0d", case_name,
             trials, trials_failed, tiles_checked, random_starts);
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
