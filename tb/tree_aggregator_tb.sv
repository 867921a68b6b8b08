`timescale 1ns/1ps

// Self-checking top-level testbench of the tree aggregator
// Clock periods come from plusargs, so delays are not constant.
/* verilator lint_off ZERODLY */
module tree_aggregator_tb;

  // Stream sizes
  localparam int TILE_PIXELS = 256;
  localparam int PAIR_BEATS = 512;
  localparam int TILE_BEATS = 3072;
  localparam int LUMA_BEATS = 64;
  localparam int WEIGHTS = 32;
  localparam int TABLE_REGISTERS = 8;

  // Design figures
  localparam int BUILD_CYCLES_MAX = 2558;
  localparam int LUMA_LEAD = BUILD_CYCLES_MAX - 511;
  localparam int LATENCY = 1047;
  localparam int LATENCY_MAX = 1088;
  localparam real PIXEL_CYCLES_MAX = 12.0;
  localparam int RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int READY_AFTER_RESET = 8;
  localparam int LUMA_SPACING = 4;
  localparam int COST_PACE = 48;
  localparam int TABLE_WINDOW = 20;
  localparam int COMMIT_PCLK_MAX = 8;
  localparam int TREE_UPDATE_PCLK = 4;
  localparam int BUSY_LAG_PCLK = 3;
  localparam int APB_RESET_WAIT_PCLK = 3;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int FIRST_TREE_TILE = 1;
  localparam int SECOND_TREE_TILE = 3;

  // Inputs change this long after the clock edge. Verilator lets a process's non-blocking write at an edge
  // reach registers clocked by that same edge, so every input is driven clear of the edge instead.
  localparam real DRIVE_DELAY_NS = 0.1;

  // Registers
  localparam logic [31:0] ID_VALUE = 32'h5441_0100;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_TREE = 12'h00C;
  localparam logic [11:0] ADDRESS_TABLE = 12'h100;

  // Case storage
  localparam int SLOTS = 2;
  localparam int MAX_TILES = 16;
  localparam int MAX_SERIAL = 1024;

  // Result files and checking rules
  localparam int FILE_BASE = 1;
  localparam int FILE_ALT = 2;
  localparam int CHECK_EVENTS = 0;
  localparam int CHECK_FILES = 1;
  localparam int CHECK_RULE = 2;
  localparam int RULE_NEW = 0;
  localparam int RULE_EITHER = 1;

  typedef struct {
    int kind;
    int files;
    int rule;
  } check_t;

  typedef struct {
    int tile;
    check_t check;
  } cost_item_t;

  typedef struct {
    int tile;
    bit paced;
    int spacing;
    int late;
    int target;
  } luma_item_t;

  typedef struct {
    int tile;
    int serial;
    check_t check;
    int first_cost;
    int pair_end;
    int last_cost;
  } expect_t;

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

  // Run settings
  string test_name;
  string case_root;
  int part;
  int seed;
  real clk_period_ns;
  real pclk_period_ns;
  real pclk_phase_ns;
  bit clocks_configured = 1'b0;
  int watchdog_cycles;
  int sweep_step;
  int sweep_first;

  // Clocks and cycle count
  int cycle;
  int pclk_cycle;

  initial begin
    clk = 1'b0;
    wait (clocks_configured);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_configured);
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // Error reporting
  int error_count;
  string first_error;

  function automatic void fail(string message);
    string line;
    line = $sformatf("ERROR at %0t, clk cycle %0d: %s", $realtime, cycle, message);
    if (error_count == 0)
      first_error = line;
    error_count++;
    if (error_count <= 40)
      $display("%s", line);
  endfunction

  function automatic void note(string message);
    $display("note at clk cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers
  // A generator of our own gives the same sequence in every simulator. The stream sources draw from
  // streams of their own, so the order in which processes wake at one time step does not matter.
  localparam int RANDOM_MAIN = 0;
  localparam int RANDOM_COST = 1;
  localparam int RANDOM_LUMA = 2;
  logic [63:0] random_state [3];

  function automatic int unsigned random_word(int stream = RANDOM_MAIN);
    logic [63:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int random_range(int low, int high, int stream = RANDOM_MAIN);
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent, int stream = RANDOM_MAIN);
    return random_range(0, 99, stream) < percent;
  endfunction

  // Case data
  logic [63:0] cost_memory [SLOTS * MAX_TILES * TILE_BEATS];
  logic [31:0] luma_memory [SLOTS * MAX_TILES * LUMA_BEATS];
  logic [15:0] disp_memory [SLOTS * MAX_TILES * TILE_PIXELS];
  logic [15:0] disp_alt_memory [SLOTS * MAX_TILES * TILE_PIXELS];
  logic [7:0]  table_memory [SLOTS * WEIGHTS];
  logic [7:0]  table_alt_memory [SLOTS * WEIGHTS];
  int          case_tiles [SLOTS];
  int          case_builder_cycles [MAX_TILES];
  int          case_builder_count;
  bit          case_has_alt [SLOTS];
  string       case_name [SLOTS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder;
    string line;
    int handle;
    int value;
    int tiles;
    int alternate;

    folder = {case_root, "/", name};
    case_name[slot] = name;
    if (slot == 0)
      case_builder_count = 0;
    case_tiles[slot] = 0;
    case_has_alt[slot] = 1'b0;
    handle = $fopen({folder, "/case.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing (%s/case.txt)", name, folder));
      return;
    end
    tiles = 0;
    alternate = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "tiles %d", value) == 1)
        tiles = value;
      if ($sscanf(line, "table_alt %d", value) == 1)
        alternate = value;
      if (slot == 0 && line.len() > 15 && line.substr(0, 14) == "builder_cycles ")
        read_builder_cycles(line.substr(15, line.len() - 1));
    end
    $fclose(handle);
    if (tiles < 1 || tiles > MAX_TILES) begin
      fail($sformatf("case %s has %0d tiles, the bench takes 1 to %0d", name, tiles, MAX_TILES));
      return;
    end
    foreach (table_memory[i])
      if (i / WEIGHTS == slot)
        table_memory[i] = 8'(255 - 8 * (i % WEIGHTS));
    if (!file_exists({folder, "/cost.hex"}) || !file_exists({folder, "/luma.hex"})
        || !file_exists({folder, "/disp.hex"}) || !file_exists({folder, "/table.hex"})) begin
      fail($sformatf("case %s lacks one of cost.hex, luma.hex, disp.hex and table.hex", name));
      return;
    end
    $readmemh({folder, "/cost.hex"}, cost_memory, slot * MAX_TILES * TILE_BEATS,
              slot * MAX_TILES * TILE_BEATS + tiles * TILE_BEATS - 1);
    $readmemh({folder, "/luma.hex"}, luma_memory, slot * MAX_TILES * LUMA_BEATS,
              slot * MAX_TILES * LUMA_BEATS + tiles * LUMA_BEATS - 1);
    $readmemh({folder, "/disp.hex"}, disp_memory, slot * MAX_TILES * TILE_PIXELS,
              slot * MAX_TILES * TILE_PIXELS + tiles * TILE_PIXELS - 1);
    $readmemh({folder, "/table.hex"}, table_memory, slot * WEIGHTS, slot * WEIGHTS + WEIGHTS - 1);
    if (alternate != 0) begin
      if (!file_exists({folder, "/disp_alt.hex"}) || !file_exists({folder, "/table_alt.hex"})) begin
        fail($sformatf("case %s names an alternate table but lacks its files", name));
        return;
      end
      $readmemh({folder, "/disp_alt.hex"}, disp_alt_memory, slot * MAX_TILES * TILE_PIXELS,
                slot * MAX_TILES * TILE_PIXELS + tiles * TILE_PIXELS - 1);
      $readmemh({folder, "/table_alt.hex"}, table_alt_memory, slot * WEIGHTS, slot * WEIGHTS + WEIGHTS - 1);
      case_has_alt[slot] = 1'b1;
    end
    case_tiles[slot] = tiles;
    if (alternate != 0)
      note($sformatf("case %s: %0d tiles, with an alternate table", name, tiles));
    else
      note($sformatf("case %s: %0d tiles", name, tiles));
  endtask

  // Tree times that the model gives for each tile, as a list of numbers
  function automatic void read_builder_cycles(string text);
    int value;
    int position;
    string rest;
    rest = text;
    while (rest.len() > 0 && case_builder_count < MAX_TILES) begin
      if ($sscanf(rest, "%d", value) != 1)
        break;
      case_builder_cycles[case_builder_count] = value;
      case_builder_count++;
      position = 0;
      while (position < rest.len() && rest.getc(position) == " ")
        position++;
      while (position < rest.len() && rest.getc(position) != " ")
        position++;
      rest = rest.substr(position, rest.len() - 1);
    end
  endfunction

  function automatic int tile_id(int slot, int tile);
    return slot * MAX_TILES + tile;
  endfunction

  // Similarity tables
  // Table 0 is the reset table, then each slot's case table and alternate table.
  function automatic int case_table_id(int slot);
    return 1 + 2 * slot;
  endfunction

  function automatic int alt_table_id(int slot);
    return 2 + 2 * slot;
  endfunction

  function automatic logic [7:0] table_entry(int id, int weight);
    if (id <= 0)
      return 8'(255 - 8 * weight);
    if (id % 2 == 1)
      return table_memory[((id - 1) / 2) * WEIGHTS + weight];
    return table_alt_memory[((id - 2) / 2) * WEIGHTS + weight];
  endfunction

  function automatic logic [31:0] table_word(int id, int register);
    return {table_entry(id, 4 * register + 3), table_entry(id, 4 * register + 2),
            table_entry(id, 4 * register + 1), table_entry(id, 4 * register)};
  endfunction

  function automatic bit tables_equal(int first, int second);
    for (int weight = 0; weight < WEIGHTS; weight++)
      if (table_entry(first, weight) !== table_entry(second, weight))
        return 1'b0;
    return 1'b1;
  endfunction

  // Result file of a tile's slot that a table gives, 0 when the case has none
  function automatic int file_of_table(int tile, int id);
    int slot;
    slot = tile / MAX_TILES;
    if (id < 0)
      return 0;
    if (tables_equal(id, case_table_id(slot)))
      return FILE_BASE;
    if (case_has_alt[slot] && tables_equal(id, alt_table_id(slot)))
      return FILE_ALT;
    return 0;
  endfunction

  // Table events seen by the core
  // Each event takes effect at an unknown cycle within [low, high].
  int event_low [$];
  int event_high [$];
  int event_table [$];
  int last_used_event;

  function automatic void add_table_event(int low, int high, int id);
    event_low.push_back(low);
    event_high.push_back(high);
    event_table.push_back(id);
  endfunction

  function automatic check_t check_events();
    check_t check;
    check.kind = CHECK_EVENTS;
    check.files = 0;
    check.rule = 0;
    return check;
  endfunction

  function automatic check_t check_files(int files);
    check_t check;
    check.kind = CHECK_FILES;
    check.files = files;
    check.rule = 0;
    return check;
  endfunction

  function automatic check_t check_rule(int rule, int new_file);
    check_t check;
    check.kind = CHECK_RULE;
    check.files = new_file;
    check.rule = rule;
    return check;
  endfunction

  function automatic string result_file_name(int file);
    if (file == FILE_ALT)
      return "disp_alt.hex";
    return "disp.hex";
  endfunction

  function automatic string file_names(int files);
    case (files)
      FILE_BASE: return "case table";
      FILE_ALT: return "alternate table";
      FILE_BASE | FILE_ALT: return "either table";
      default: return "no table";
    endcase
  endfunction

  // Stream state
  int stream_epoch;
  int next_serial;
  int epoch_first_serial;
  int rst_n_fall_cycle;
  int rst_n_rise_cycle;
  bit strict_ready;
  bit luma_exact;

  int first_cost_at [MAX_SERIAL];
  bit     first_cost_known [MAX_SERIAL];
  int luma_last_at [MAX_SERIAL];
  int first_out_at [MAX_SERIAL];
  int     latency_of [MAX_SERIAL];
  int     stall_of [MAX_SERIAL];
  int     first_refused_beat [MAX_SERIAL];
  int     first_refused_cycle [MAX_SERIAL];

  // Cost source
  cost_item_t cost_queue [$];
  cost_item_t cost_item;
  bit cost_active;
  int cost_beat;
  int cost_serial;
  int cost_gap_left;
  int cost_not_before;
  int cost_gap_percent;
  int cost_gap_long_percent;
  int cost_gap_max;
  int cost_pair_end_gap_percent;
  int cost_stall_run;
  int cost_stall_run_max;
  int cost_stall_total;
  int cost_pair_end_at;
  int cost_tiles_sent;
  int cost_accepted_at;
  int pair_end_offered_at;
  int pair_end_gap;
  int pair_end_single_gaps;
  int pair_end_single_gaps_refused;

  // Luma source
  luma_item_t luma_queue [$];
  luma_item_t luma_item;
  bit luma_active;
  int luma_beat;
  int luma_serial;
  int luma_gap_left;
  int luma_gap_percent;
  int luma_gap_max;
  int plan_origin;
  int plan_serial;
  int luma_accepted_at;
  int luma_tiles_sent;

  // Output checking
  expect_t expected [$];
  expect_t current;
  bit in_burst;
  bit current_known;
  int burst_count;
  bit match_base;
  bit match_alt;
  int mismatch_pixel [3];
  logic [15:0] mismatch_expected [3];
  logic [15:0] mismatch_got [3];
  int mismatch_cycle [3];
  int tiles_checked;
  int tiles_on_alt;
  int tiles_on_base;
  int last_file_used;
  int last_first_out;
  int latency_reference;

  // Refusals count against the tile being sent
  function automatic void count_stall();
    cost_stall_total++;
    if (cost_active && cost_serial < MAX_SERIAL) begin
      if (stall_of[cost_serial] == 0) begin
        first_refused_beat[cost_serial] = cost_beat;
        first_refused_cycle[cost_serial] = cycle;
      end
      stall_of[cost_serial]++;
    end
  endfunction

  // Cost source, one decision per clock edge
  task automatic cost_source();
    int epoch_seen;
    bit accepted;
    bit offer;
    int index;
    logic [63:0] junk;
    epoch_seen = stream_epoch;
    forever begin
      @(posedge clk);
      accepted = (cost_valid === 1'b1) && (cost_ready === 1'b1);

      // Beats refused or taken at this edge
      if (cost_ready !== 1'b0 && !rst_n)
        fail($sformatf("cost_ready is %b while rst_n is 0", cost_ready));
      if (accepted && rst_n && cost_active && epoch_seen == stream_epoch) begin
        if (cost_beat == 0) begin
          first_cost_at[cost_serial] = cycle;
          first_cost_known[cost_serial] = 1'b1;
        end
        if (cost_beat == PAIR_BEATS - 1)
          cost_pair_end_at = cycle;
        if (cost_beat % PAIR_BEATS == PAIR_BEATS - 1 && pair_end_gap == 1) begin
          pair_end_single_gaps++;
          if (cycle > pair_end_offered_at)
            pair_end_single_gaps_refused++;
        end
        cost_accepted_at = cycle;
        if (cost_beat == TILE_BEATS - 1) begin
          expect_t entry;
          entry.tile = cost_item.tile;
          entry.serial = cost_serial;
          entry.check = cost_item.check;
          entry.first_cost = first_cost_at[cost_serial];
          entry.pair_end = cost_pair_end_at;
          entry.last_cost = cycle;
          expected.push_back(entry);
          cost_tiles_sent++;
        end
        cost_beat++;
        cost_stall_run = 0;
      end else if (cost_valid === 1'b1 && rst_n && cost_active && epoch_seen == stream_epoch) begin
        count_stall();
        cost_stall_run++;
        if (cost_stall_run > cost_stall_run_max)
          cost_stall_run_max = cost_stall_run;
        if (strict_ready && cycle > rst_n_rise_cycle + READY_AFTER_RESET) begin
          if (cost_beat % PAIR_BEATS != PAIR_BEATS - 1)
            fail($sformatf("cost beat %0d of serial %0d refused with the tree on time", cost_beat, cost_serial));
          else if (cost_stall_run > 1)
            fail($sformatf("last beat of pair %0d refused for %0d cycles with the tree on time",
                           cost_beat / PAIR_BEATS, cost_stall_run));
        end
      end

      // A reset abandons the tile being sent
      if (epoch_seen != stream_epoch) begin
        epoch_seen = stream_epoch;
        cost_active = 1'b0;
        cost_gap_left = 0;
        cost_stall_run = 0;
        accepted = 1'b1;
      end
      if (cost_active && cost_beat == TILE_BEATS)
        cost_active = 1'b0;

      // Next offer
      offer = 1'b0;
      if (cost_valid === 1'b1 && !accepted) begin
        offer = 1'b1;
      end else begin
        if (!cost_active && cost_queue.size() > 0 && cycle + 1 >= cost_not_before) begin
          cost_item = cost_queue.pop_front();
          cost_active = 1'b1;
          cost_beat = 0;
          cost_serial = next_serial;
          next_serial++;
          if (cost_serial < MAX_SERIAL) begin
            stall_of[cost_serial] = 0;
            first_cost_known[cost_serial] = 1'b0;
          end
        end
        if (cost_active) begin
          if (cost_gap_left > 0) begin
            cost_gap_left--;
          end else if (cost_beat % PAIR_BEATS == PAIR_BEATS - 1 && chance(cost_pair_end_gap_percent, RANDOM_COST)) begin
            cost_gap_left = 0;
          end else if (cost_gap_percent > 0 && chance(cost_gap_percent, RANDOM_COST)) begin
            if (chance(cost_gap_long_percent, RANDOM_COST))
              cost_gap_left = random_range(1, 40 * cost_gap_max, RANDOM_COST) - 1;
            else
              cost_gap_left = random_range(1, cost_gap_max, RANDOM_COST) - 1;
          end else begin
            offer = 1'b1;
            if (cost_beat % PAIR_BEATS == PAIR_BEATS - 1) begin
              pair_end_gap = cycle - cost_accepted_at;
              pair_end_offered_at = cycle + 1;
            end
          end
        end
      end
      index = cost_item.tile * TILE_BEATS + cost_beat;
      junk = {random_word(RANDOM_COST), random_word(RANDOM_COST)};
      #(DRIVE_DELAY_NS);
      cost_valid = offer;
      cost_data = offer ? cost_memory[index] : junk;
    end
  endtask

  // Cycle at which the last luma beat of a paced tile is due
  function automatic int luma_due(luma_item_t item, int serial, output bit known);
    known = 1'b1;
    if (item.target >= 0)
      return item.target + item.late;
    if (serial > epoch_first_serial && serial - 1 < MAX_SERIAL && first_cost_known[serial - 1])
      return first_cost_at[serial - 1] + TILE_BEATS - LUMA_LEAD + item.late;
    known = 1'b0;
    return plan_origin + int'(serial - plan_serial) * TILE_BEATS - LUMA_LEAD + item.late;
  endfunction

  // Luma source
  task automatic luma_source();
    int epoch_seen;
    bit accepted;
    bit offer;
    bit known;
    int due;
    int index;
    logic [31:0] junk;
    epoch_seen = stream_epoch;
    forever begin
      @(posedge clk);
      accepted = (luma_valid === 1'b1) && (luma_ready === 1'b1);

      if (luma_ready !== 1'b0 && !rst_n)
        fail($sformatf("luma_ready is %b while rst_n is 0", luma_ready));
      if (luma_ready === 1'b1 && rst_n && cycle <= luma_accepted_at + 3 && luma_accepted_at >= 0)
        fail("luma_ready is 1 within three cycles of an accepted luma beat");
      if (accepted && rst_n && luma_active && epoch_seen == stream_epoch) begin
        luma_accepted_at = cycle;
        if (luma_beat == LUMA_BEATS - 1) begin
          if (luma_serial < MAX_SERIAL)
            luma_last_at[luma_serial] = cycle;
          luma_tiles_sent++;
          if (luma_item.paced) begin
            due = luma_due(luma_item, luma_serial, known);
            if (luma_exact && cycle != due)
              fail($sformatf("last luma beat of serial %0d taken at cycle %0d, due at %0d",
                             luma_serial, cycle, due));
          end
        end
        luma_beat++;
      end

      if (epoch_seen != stream_epoch) begin
        epoch_seen = stream_epoch;
        luma_active = 1'b0;
        luma_gap_left = 0;
        accepted = 1'b1;
      end
      if (luma_active && luma_beat == LUMA_BEATS)
        luma_active = 1'b0;

      offer = 1'b0;
      if (luma_valid === 1'b1 && !accepted) begin
        offer = 1'b1;
      end else begin
        if (!luma_active && luma_queue.size() > 0) begin
          luma_item = luma_queue.pop_front();
          luma_active = 1'b1;
          luma_beat = 0;
          luma_serial = claim_luma_serial();
        end
        if (luma_active) begin
          if (luma_item.paced) begin
            due = luma_due(luma_item, luma_serial, known);
            if (luma_beat == LUMA_BEATS - 1)
              offer = known && cycle + 1 >= due;
            else
              offer = cycle + 1 >= due - int'(luma_item.spacing) * (LUMA_BEATS - 1 - luma_beat);
          end else if (luma_gap_left > 0) begin
            luma_gap_left--;
          end else if (luma_gap_percent > 0 && chance(luma_gap_percent, RANDOM_LUMA)) begin
            luma_gap_left = random_range(1, luma_gap_max, RANDOM_LUMA) - 1;
          end else begin
            offer = 1'b1;
          end
        end
      end
      index = luma_item.tile * LUMA_BEATS + luma_beat;
      junk = random_word(RANDOM_LUMA);
      #(DRIVE_DELAY_NS);
      luma_valid = offer;
      luma_data = offer ? luma_memory[index] : junk;
    end
  endtask

  // Luma tiles started since the last reset
  int luma_started_in_epoch;

  function automatic int claim_luma_serial();
    luma_started_in_epoch++;
    return epoch_first_serial + luma_started_in_epoch - 1;
  endfunction

  // Tables a tile may use under the event list
  task automatic event_candidates(input expect_t entry, output int indices [$]);
    int low;
    int high;
    int settled;
    indices.delete();

    // Either table within the window around the commit
    low = entry.pair_end - TABLE_WINDOW;
    high = entry.pair_end + TABLE_WINDOW;
    settled = 0;
    for (int i = 0; i < event_low.size(); i++)
      if (event_high[i] < low)
        settled = i;
    indices.push_back(settled);
    for (int i = settled + 1; i < event_low.size(); i++)
      if (event_low[i] <= high)
        indices.push_back(i);
  endtask

  // Verdict on a finished burst
  task automatic finish_tile();
    int allowed;
    int used;
    int indices [$];
    int file;
    int chosen;
    bit went_back;

    allowed = 0;
    chosen = -1;
    went_back = 1'b0;
    case (current.check.kind)
      CHECK_FILES: allowed = current.check.files;
      CHECK_RULE: begin
        if (current.check.rule == RULE_NEW)
          allowed = current.check.files;
        else
          allowed = current.check.files | last_file_used;
      end
      default: begin
        event_candidates(current, indices);
        foreach (indices[i]) begin
          file = file_of_table(current.tile, event_table[indices[i]]);
          if (file == 0) begin
            fail($sformatf("tile %0d may run on table %0d, for which case %s has no result",
                           current.tile % MAX_TILES, event_table[indices[i]], case_name[current.tile / MAX_TILES]));
          end else if ((file == FILE_BASE && match_base) || (file == FILE_ALT && match_alt)) begin
            if (indices[i] >= last_used_event) begin
              if (chosen < 0) begin
                chosen = indices[i];
                allowed = allowed | file;
              end
            end else begin
              went_back = 1'b1;
            end
          end else begin
            allowed = allowed | (indices[i] >= last_used_event ? file : 0);
          end
        end
        if (chosen >= 0)
          last_used_event = chosen;
      end
    endcase

    used = 0;
    if ((allowed & FILE_BASE) != 0 && match_base)
      used = used | FILE_BASE;
    if ((allowed & FILE_ALT) != 0 && match_alt)
      used = used | FILE_ALT;
    if (used == FILE_ALT)
      tiles_on_alt++;
    if (used == FILE_BASE)
      tiles_on_base++;

    if (used == 0) begin
      if (went_back)
        fail($sformatf("tile %0d of case %s (serial %0d) went back to an older table after a tile used a newer one",
                       current.tile % MAX_TILES, case_name[current.tile / MAX_TILES], current.serial));
      for (int f = 1; f <= 2; f++)
        if ((allowed & f) != 0)
          fail($sformatf("tile %0d of case %s (serial %0d) pixel %0d at cycle %0d: expected %04h (%s) got %04h",
                         current.tile % MAX_TILES, case_name[current.tile / MAX_TILES], current.serial,
                         mismatch_pixel[f], mismatch_cycle[f], mismatch_expected[f], result_file_name(f),
                         mismatch_got[f]));
      if (allowed == 0)
        fail($sformatf("tile %0d of case %s (serial %0d) has no result that its table timing allows",
                       current.tile % MAX_TILES, case_name[current.tile / MAX_TILES], current.serial));
    end else begin
      last_file_used = used;
    end
    tiles_checked++;
  endtask

  // Output monitor
  task automatic output_monitor();
    int epoch_seen;
    int index;
    logic [15:0] word;
    epoch_seen = stream_epoch;
    forever begin
      @(posedge clk);
      if (epoch_seen != stream_epoch) begin
        epoch_seen = stream_epoch;
        in_burst = 1'b0;
        burst_count = 0;
      end

      // Reset behaviour
      if (!rst_n || cycle < rst_n_fall_cycle + RESET_CYCLES) begin
        if (!rst_n && cycle >= rst_n_fall_cycle + RESET_CYCLES && disp_valid !== 1'b0)
          fail("disp_valid is not 0 at the end of the minimum core reset length");
        continue;
      end
      if ($isunknown(disp_valid) || $isunknown(cost_ready) || $isunknown(luma_ready)) begin
        fail($sformatf("unknown control output: disp_valid %b cost_ready %b luma_ready %b",
                       disp_valid, cost_ready, luma_ready));
        continue;
      end

      if (disp_valid) begin
        if (!in_burst) begin
          in_burst = 1'b1;
          burst_count = 0;
          match_base = 1'b1;
          match_alt = 1'b1;
          current_known = expected.size() > 0;
          if (!current_known) begin
            fail("disp_valid with no tile in flight");
          end else begin
            current = expected.pop_front();
            if (current.serial < MAX_SERIAL) begin
              first_out_at[current.serial] = cycle;
              latency_of[current.serial] = int'(cycle - current.last_cost);
            end
            if (cycle - current.last_cost > LATENCY_MAX)
              fail($sformatf("tile latency %0d of serial %0d is over %0d", cycle - current.last_cost,
                             current.serial, LATENCY_MAX));
            if (cycle - current.last_cost != LATENCY)
              fail($sformatf("tile latency %0d of serial %0d is not the stated %0d", cycle - current.last_cost,
                             current.serial, LATENCY));
            if (latency_reference < 0)
              latency_reference = int'(cycle - current.last_cost);
            else if (cycle - current.last_cost != latency_reference)
              fail($sformatf("tile latency %0d of serial %0d differs from the first tile's %0d",
                             cycle - current.last_cost, current.serial, latency_reference));
            if (last_first_out >= 0 && cycle - last_first_out < TILE_BEATS)
              fail($sformatf("bursts start %0d cycles apart", cycle - last_first_out));
            last_first_out = cycle;
          end
        end
        if (burst_count == TILE_PIXELS)
          fail("disp_valid burst longer than 256 words");
        word = disp_data;
        if ($isunknown(word))
          fail($sformatf("disp_data is unknown (%h) in word %0d of a burst", word, burst_count));
        if (current_known && burst_count < TILE_PIXELS) begin
          index = current.tile * TILE_PIXELS + burst_count;
          if (word !== disp_memory[index] && match_base) begin
            match_base = 1'b0;
            mismatch_pixel[FILE_BASE] = burst_count;
            mismatch_expected[FILE_BASE] = disp_memory[index];
            mismatch_got[FILE_BASE] = word;
            mismatch_cycle[FILE_BASE] = cycle;
          end
          if ((!case_has_alt[current.tile / MAX_TILES] || word !== disp_alt_memory[index]) && match_alt) begin
            match_alt = 1'b0;
            mismatch_pixel[FILE_ALT] = burst_count;
            mismatch_expected[FILE_ALT] = disp_alt_memory[index];
            mismatch_got[FILE_ALT] = word;
            mismatch_cycle[FILE_ALT] = cycle;
          end
        end
        burst_count++;
        if (burst_count == TILE_PIXELS && current_known)
          finish_tile();
      end else begin
        if (in_burst && burst_count < TILE_PIXELS)
          fail($sformatf("disp_valid burst of %0d words, not 256", burst_count));
        in_burst = 1'b0;
        burst_count = 0;
      end
    end
  endtask

  // APB port checks
  task automatic apb_monitor();
    int low_edges;
    low_edges = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        low_edges++;
        if (apb_pready !== 1'b0)
          fail("apb_pready is not 0 while presetn is 0");
        if (low_edges >= 2 && (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
          fail($sformatf("apb_pslverr %b and apb_prdata %h are not 0 in APB reset", apb_pslverr, apb_prdata));
        continue;
      end
      low_edges = 0;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr))
        fail($sformatf("unknown APB control output: pready %b pslverr %b", apb_pready, apb_pslverr));
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
        fail($sformatf("unknown apb_prdata %h", apb_prdata));
      if (!(apb_psel && apb_penable && apb_pready === 1'b1) && apb_pslverr !== 1'b0)
        fail("apb_pslverr is 1 outside a completing access");
    end
  endtask

  // Asynchronous fall of the readies
  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n && (cost_ready !== 1'b0 || luma_ready !== 1'b0))
      fail($sformatf("cost_ready %b and luma_ready %b do not fall with rst_n", cost_ready, luma_ready));
  end

  always @(negedge presetn) begin
    #0.001;
    if (!presetn && apb_pready !== 1'b0)
      fail("apb_pready does not fall with presetn");
  end

  // APB master
  bit apb_back_to_back;
  bit apb_reset_wait;
  int presetn_rise_pclk;
  int apb_done_cycle;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    int after_reset;
    if (!apb_back_to_back) begin
      @(posedge pclk);
      #(DRIVE_DELAY_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;
    waits = 0;
    after_reset = -1;
    forever begin
      @(posedge pclk);
      if (presetn && apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0 && presetn)
        fail($sformatf("apb_pready is %b in an access", apb_pready));
      waits++;
      if (!presetn)
        after_reset = 0;
      else if (after_reset >= 0)
        after_reset++;
      if (after_reset > APB_RESET_WAIT_PCLK + 1) begin
        fail($sformatf("APB access to %h still waits %0d cycles after the APB reset", address, after_reset));
        break;
      end
      if (waits > APB_WAIT_LIMIT && presetn) begin
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_done_cycle = cycle;

    // Waits are allowed only until the APB side has left its reset
    apb_reset_wait = pclk_cycle <= presetn_rise_pclk + APB_RESET_WAIT_PCLK + 1;
    if (after_reset >= 0 && !apb_reset_wait)
      fail($sformatf("APB access to %h completed %0d cycles after the APB reset", address,
                     pclk_cycle - presetn_rise_pclk));
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = random_word();
    apb_back_to_back = 1'b0;
  endtask

  // Register shadow of the bench
  logic [11:0] unmapped_addresses [10] = '{12'h010, 12'h014, 12'h080, 12'h0FC, 12'h120, 12'h124, 12'h200,
                                           12'h7FC, 12'hFFC, 12'h0FF};
  logic [31:0] table_shadow [TABLE_REGISTERS];
  int table_shadow_id;
  int trees_since_core_reset;
  logic [31:0] tree_word_shadow;

  function automatic logic [31:0] table_reset_word(int register);
    return table_word(0, register);
  endfunction

  function automatic void reset_table_shadow();
    for (int i = 0; i < TABLE_REGISTERS; i++)
      table_shadow[i] = table_reset_word(i);
    table_shadow_id = 0;
  endfunction

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, read_data, error, waits);
    if (error !== expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    if (waits != 0 && !apb_reset_wait)
      fail($sformatf("APB write to %h waited %0d cycles", address, waits));
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expect_data,
                                input logic [31:0] mask, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, read_data, error, waits);
    if (error !== expect_error)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    if ((read_data & mask) !== (expect_data & mask))
      fail($sformatf("APB read of %h: %h, expected %h under mask %h", address, read_data, expect_data, mask));
    if (waits != 0 && !apb_reset_wait)
      fail($sformatf("APB read of %h waited %0d cycles", address, waits));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, read_data, error, waits);
    if (error)
      fail($sformatf("APB read of %h in error", address));
  endtask

  task automatic write_table(input int id);
    int order [TABLE_REGISTERS];
    int pick;
    int swap;
    for (int i = 0; i < TABLE_REGISTERS; i++)
      order[i] = i;
    for (int i = TABLE_REGISTERS - 1; i > 0; i--) begin
      pick = random_range(0, i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < TABLE_REGISTERS; i++) begin
      apb_write_check(ADDRESS_TABLE + 12'(4 * order[i]), table_word(id, order[i]), 1'b0);
      table_shadow[order[i]] = table_word(id, order[i]);
    end
    table_shadow_id = id;
  endtask

  task automatic write_junk(input int count);
    int register;
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      register = random_range(0, TABLE_REGISTERS - 1);
      value = random_word();
      apb_write_check(ADDRESS_TABLE + 12'(4 * register) + 12'(random_range(0, 3)), value, 1'b0);
      table_shadow[register] = value;
      table_shadow_id = -1;
    end
  endtask

  // Commit, giving the cycle at which the write completed and the wait cycles
  task automatic commit(output int done, output int waits);
    logic [31:0] read_data;
    bit error;
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, read_data, error, waits);
    if (error)
      fail("COMMIT write completed in error");
    done = apb_done_cycle;
    add_table_event(done, done, table_shadow_id);
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > 4 * COMMIT_PCLK_MAX) begin
        fail("COMMIT_BUSY does not clear");
        break;
      end
    end while (status[0]);
  endtask

  // Commit a table and wait until the core has it
  task automatic load_table(input int id);
    int done;
    int waits;
    write_table(id);
    commit(done, waits);
    wait_commit_idle();
  endtask

  task automatic ensure_case_table(input int slot);
    if (!tables_equal(case_table_id(slot), last_committed_id())) begin
      note($sformatf("committing the table of case %s", case_name[slot]));
      load_table(case_table_id(slot));
    end
  endtask

  function automatic int last_committed_id();
    return event_table[event_table.size() - 1];
  endfunction

  // Streams
  function automatic void queue_cost(int tile, check_t check);
    cost_item_t item;
    item.tile = tile;
    item.check = check;
    cost_queue.push_back(item);
  endfunction

  function automatic void queue_luma(int tile, bit paced, int spacing, int late, int target);
    luma_item_t item;
    item.tile = tile;
    item.paced = paced;
    item.spacing = spacing;
    item.late = late;
    item.target = target;
    luma_queue.push_back(item);
  endfunction

  function automatic void queue_tiles(int slot, int first, int count, check_t check);
    for (int i = 0; i < count; i++) begin
      queue_luma(tile_id(slot, first + i), 1'b0, 0, 0, -1);
      queue_cost(tile_id(slot, first + i), check);
    end
  endfunction

  function automatic void set_gaps(int cost_percent, int cost_max, int cost_long, int pair_end_percent,
                                   int luma_percent, int luma_max);
    cost_gap_percent = cost_percent;
    cost_gap_max = cost_max;
    cost_gap_long_percent = cost_long;
    cost_pair_end_gap_percent = pair_end_percent;
    luma_gap_percent = luma_percent;
    luma_gap_max = luma_max;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // Wait until every tile sent has come out
  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (cost_queue.size() > 0 || cost_active || expected.size() > 0 || in_burst) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf({"tiles still in flight after %0d cycles: %0d queued, %0d expected, cost beat %0d of ",
                        "serial %0d %s, cost_ready %b, luma beat %0d %s, luma_ready %b"},
                       limit, cost_queue.size(), expected.size(), cost_beat, cost_serial,
                       cost_active ? "in progress" : "idle", cost_ready, luma_beat,
                       luma_active ? "in progress" : "idle", luma_ready));
        break;
      end
    end
    wait_cycles(4);
  endtask

  // Resets
  // Both edges of a reset fall at the same fraction of a cycle, so a reset lasts exactly its length.
  function automatic void flush_streams();
    int restart;
    stream_epoch++;
    cost_queue.delete();
    luma_queue.delete();
    expected.delete();
    restart = next_serial > epoch_first_serial + luma_started_in_epoch
              ? next_serial : epoch_first_serial + luma_started_in_epoch;
    next_serial = restart;
    epoch_first_serial = restart;
    luma_started_in_epoch = 0;
    luma_accepted_at = -1;
    last_first_out = -1;
    trees_since_core_reset = 0;
  endfunction

  task automatic core_reset_fall(input real fraction);
    @(posedge clk);
    #(fraction * clk_period_ns);
    rst_n = 1'b0;
    rst_n_fall_cycle = cycle;
    flush_streams();
    add_table_event(cycle, cycle, 0);
  endtask

  task automatic core_reset_rise(input real fraction);
    @(posedge clk);
    #(fraction * clk_period_ns);
    rst_n = 1'b1;
    rst_n_rise_cycle = cycle;
  endtask

  task automatic core_reset();
    real fraction;
    fraction = real'(random_range(5, 95)) / 100.0;
    core_reset_fall(fraction);
    repeat (RESET_CYCLES - 1) @(posedge clk);
    core_reset_rise(fraction);
  endtask

  // A negative fraction makes the reset fall at once
  task automatic apb_reset_fall(input real fraction);
    if (fraction >= 0.0) begin
      @(posedge pclk);
      #(fraction * pclk_period_ns);
    end
    presetn = 1'b0;
    reset_table_shadow();
  endtask

  task automatic apb_reset_rise(input real fraction);
    @(posedge pclk);
    #(fraction * pclk_period_ns);
    presetn = 1'b1;
    presetn_rise_pclk = pclk_cycle;
  endtask

  task automatic apb_reset();
    real fraction;
    fraction = real'(random_range(5, 95)) / 100.0;
    apb_reset_fall(fraction);
    repeat (APB_RESET_CYCLES - 1) @(posedge pclk);
    apb_reset_rise(fraction);
  endtask

  // Both resets fall together, each rises after its own minimum length
  task automatic both_resets();
    real fraction;
    fraction = real'(random_range(5, 95)) / 100.0;
    @(posedge pclk);
    #(fraction * pclk_period_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_n_fall_cycle = cycle;
    flush_streams();
    add_table_event(cycle, cycle, 0);
    reset_table_shadow();
    fork
      begin
        #(RESET_CYCLES * clk_period_ns);
        rst_n = 1'b1;
        rst_n_rise_cycle = cycle;
      end
      begin
        #(APB_RESET_CYCLES * pclk_period_ns);
        presetn = 1'b1;
        presetn_rise_pclk = pclk_cycle;
      end
    join
  endtask

  // Register checks
  // The busy bits are left out, because traffic or a commit may already have started
  task automatic check_reset_registers(input bit check_tree);
    apb_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFC, 1'b0);
    if (check_tree)
      apb_read_check(ADDRESS_TREE, 32'h0, 32'hFFFF_FFFF, 1'b0);
    for (int i = 0; i < TABLE_REGISTERS; i++)
      apb_read_check(ADDRESS_TABLE + 12'(4 * i), table_reset_word(i), 32'hFFFF_FFFF, 1'b0);
  endtask

  task automatic check_table_registers();
    for (int i = 0; i < TABLE_REGISTERS; i++)
      apb_read_check(ADDRESS_TABLE + 12'(4 * i), table_shadow[i], 32'hFFFF_FFFF, 1'b0);
  endtask

  // TREE_CYCLES after the builder has gone idle
  task automatic check_tree_cycles(input int count, input bit bounded, output int tree_cycles);
    logic [31:0] value;
    apb_read(ADDRESS_TREE, value);
    tree_cycles = int'(value[11:0]);
    if (value[31:16] != 16'(count))
      fail($sformatf("TREE_CYCLES count is %0d, expected %0d trees since the core reset", value[31:16], count));
    if (value[15:12] != 4'h0)
      fail($sformatf("TREE_CYCLES bits 15:12 are %h", value[15:12]));
    if (count > 0 && value[11:0] == 12'h0)
      fail("TREE_CYCLES tree time is 0 after a tree");
    if (bounded && value[11:0] > 12'(BUILD_CYCLES_MAX))
      fail($sformatf("TREE_CYCLES tree time %0d is over the bound %0d", value[11:0], BUILD_CYCLES_MAX));
    tree_word_shadow = value;
  endtask

  // Runs
  // Costs wait until the first tile's luma meets the lead rule, so that no tree is ever late.
  function automatic void hold_costs_for_lead();
    cost_not_before = cycle + int'(LUMA_BEATS * (LUMA_SPACING + luma_gap_max)) + LUMA_LEAD + 64;
  endfunction

  task automatic run_workload();
    int start;
    real pixel_cycles;
    real interval;
    int tiles;
    int latency_largest;
    int latency_smallest;
    int first;

    load_case(0, "sustained");
    if (case_tiles[0] < 3) begin
      fail("the sustained workload needs at least three tiles");
      return;
    end
    ensure_case_table(0);
    tiles = case_tiles[0];
    strict_ready = 1'b1;
    luma_exact = 1'b1;

    // Luma at the slowest pace that the lead rule allows
    start = cycle + LUMA_LEAD + LUMA_BEATS * 2 * LUMA_SPACING + 100;
    plan_origin = start;
    plan_serial = next_serial;
    first = next_serial;
    cost_not_before = start;
    queue_luma(tile_id(0, 0), 1'b1, 2 * LUMA_SPACING, 0, start - LUMA_LEAD);
    for (int i = 1; i < tiles; i++)
      queue_luma(tile_id(0, i), 1'b1, COST_PACE, 0, -1);
    for (int i = 0; i < tiles; i++)
      queue_cost(tile_id(0, i), check_events());
    wait_drained(int'(tiles + 2) * TILE_BEATS);

    // Figures
    // Pixel cycles are the largest steady-state interval between the first output words of consecutive tiles,
    // over 256 pixels. The interval after the first tile is left out, because the first pair may lose the one
    // cycle that aligns the phase after a reset.
    pixel_cycles = 0.0;
    for (int i = first + 2; i < first + tiles; i++) begin
      interval = real'(first_out_at[i] - first_out_at[i - 1]) / real'(TILE_PIXELS);
      if (interval > pixel_cycles)
        pixel_cycles = interval;
    end
    latency_largest = 0;
    latency_smallest = 1 << 30;
    for (int i = first; i < first + tiles; i++) begin
      if (latency_of[i] > latency_largest)
        latency_largest = latency_of[i];
      if (latency_of[i] < latency_smallest)
        latency_smallest = latency_of[i];
    end
    if (tiles_checked != tiles)
      fail($sformatf("%0d of %0d tiles checked", tiles_checked, tiles));
    $display("FIGURE pixel_cycles %0.3f", pixel_cycles);
    $display("FIGURE tile_latency_cycles %0d", latency_largest);
    $display("FIGURE tile_latency_spread %0d", latency_largest - latency_smallest);
    if (pixel_cycles > PIXEL_CYCLES_MAX)
      fail($sformatf("pixel cycles %0.3f over %0.1f", pixel_cycles, PIXEL_CYCLES_MAX));
    if (latency_largest > LATENCY_MAX)
      fail($sformatf("tile latency %0d over %0d", latency_largest, LATENCY_MAX));
    if (latency_largest != latency_smallest)
      fail($sformatf("tile latency spread %0d", latency_largest - latency_smallest));
    if (cost_stall_total > 1)
      fail($sformatf("a cost stream without gaps was refused %0d times", cost_stall_total));
  endtask

  // Luma later than the lead rule, down to costs before luma
  task automatic run_slow_luma();
    int lates [5] = '{0, 0, 300, 1500, 3600};
    int start;
    int first;
    int stalled;

    load_case(0, "sustained");
    if (case_tiles[0] < 5) begin
      fail("slow_luma needs five tiles of the sustained case");
      return;
    end
    ensure_case_table(0);
    start = cycle + LUMA_LEAD + LUMA_BEATS * 2 * LUMA_SPACING + 100;
    plan_origin = start;
    plan_serial = next_serial;
    first = next_serial;
    cost_not_before = start;
    queue_luma(tile_id(0, 0), 1'b1, 2 * LUMA_SPACING, 0, start - LUMA_LEAD);
    queue_luma(tile_id(0, 1), 1'b1, COST_PACE, 0, -1);
    for (int i = 2; i < 5; i++)
      queue_luma(tile_id(0, i), 1'b1, 2 * LUMA_SPACING, lates[i], -1);
    for (int i = 0; i < 5; i++)
      queue_cost(tile_id(0, i), check_events());
    wait_drained(12 * TILE_BEATS);

    stalled = 0;
    for (int i = 0; i < 5; i++) begin
      note($sformatf("tile %0d: luma %0d cycles late, %0d cost refusals, latency %0d", i, lates[i],
                     stall_of[first + i], latency_of[first + i]));
      if (lates[i] > 0)
        stalled += stall_of[first + i];
    end
    if (stall_of[first + 1] > 1)
      fail($sformatf("tile 1 with luma on time saw %0d cost refusals", stall_of[first + 1]));
    if (luma_last_at[first + 4] <= first_cost_at[first + 4])
      fail("tile 4 luma came before its costs, so the run does not show costs first");
    if (cost_stall_run_max < 2 || stalled == 0)
      fail("late luma did not stall the cost stream");
    if (tiles_checked != 5)
      fail($sformatf("%0d of 5 tiles checked", tiles_checked));
  endtask

  task automatic run_builder_worst();
    int tiles;
    int tree_cycles;
    int worst;
    int first;
    int sent;

    load_case(0, "builder_worst");
    if (case_tiles[0] == 0)
      return;
    if (case_builder_count != case_tiles[0])
      fail($sformatf("case builder_worst gives %0d tree times for %0d tiles", case_builder_count, case_tiles[0]));
    ensure_case_table(0);
    tiles = case_tiles[0];
    worst = 0;

    // Each tile's luma reaches an idle builder, and its costs follow at the lead rule's limit
    for (int i = 0; i < tiles; i++) begin
      first = next_serial;
      sent = luma_tiles_sent;
      queue_luma(tile_id(0, i), 1'b0, 0, 0, -1);
      while (luma_tiles_sent == sent)
        @(posedge clk);
      cost_not_before = luma_last_at[first] + LUMA_LEAD;
      queue_cost(tile_id(0, i), check_events());

      // TREE_CYCLES is read as soon as it must hold the new tree, while the costs stream
      if (i < case_builder_count) begin
        while (cycle < luma_last_at[first] + case_builder_cycles[i])
          @(posedge clk);
        wait_pclk(TREE_UPDATE_PCLK);
        apb_back_to_back = 1'b1;
      end else begin
        wait_cycles(BUILD_CYCLES_MAX);
        wait_pclk(TREE_UPDATE_PCLK);
      end
      check_tree_cycles(trees_since_core_reset + 1, 1'b1, tree_cycles);
      wait_drained(3 * TILE_BEATS);
      if (stall_of[first] > 1)
        fail($sformatf("tile %0d: cost refused %0d times with luma at the lead rule's limit, first beat %0d at cycle %0d",
                       i, stall_of[first], first_refused_beat[first], first_refused_cycle[first]));
      trees_since_core_reset++;
      note($sformatf("tile %0d: tree built in %0d cycles", i, tree_cycles));
      if (i < case_builder_count && tree_cycles != case_builder_cycles[i])
        fail($sformatf("tile %0d: TREE_CYCLES tree time %0d, the model gives %0d", i, tree_cycles,
                       case_builder_cycles[i]));
      if (tree_cycles > worst)
        worst = tree_cycles;
    end
    if (tiles_checked != tiles)
      fail($sformatf("%0d of %0d tiles checked", tiles_checked, tiles));
    $display("FIGURE tree_cycles %0d", worst);
    if (worst != BUILD_CYCLES_MAX)
      fail($sformatf("the worst tile took %0d cycles, not the stated worst case %0d", worst, BUILD_CYCLES_MAX));
  endtask

  // Table writes and commits while tiles stream
  task automatic run_table_switch();
    int tiles;
    int rounds;
    int target;
    int done;
    int waits;
    int id;
    int commits;
    int offset;
    int between;

    load_case(0, "table_switch");
    if (case_tiles[0] == 0)
      return;
    if (!case_has_alt[0]) begin
      fail("case table_switch has no alternate table");
      return;
    end
    ensure_case_table(0);
    tiles = case_tiles[0];
    rounds = 2;
    strict_ready = 1'b1;
    set_gaps(0, 1, 0, 0, 10, 6);
    hold_costs_for_lead();
    for (int r = 0; r < rounds; r++)
      queue_tiles(0, 0, tiles, check_events());

    // Commit times aimed at the next pair end, inside and at the edges of the window, and between the passes
    id = case_table_id(0);
    commits = 0;
    between = 0;
    while (cost_queue.size() > 0 || cost_active) begin
      id = (id == case_table_id(0)) ? alt_table_id(0) : case_table_id(0);
      if (chance(40))
        write_junk(random_range(1, 3));
      write_table(id);
      case (random_range(0, 3))
        0: offset = random_range(-3 * TABLE_WINDOW, 3 * TABLE_WINDOW);
        1: offset = random_range(TABLE_WINDOW + 20, 500);
        2: offset = random_range(-TILE_BEATS / 2, -TABLE_WINDOW);
        default: offset = random_range(500, TILE_BEATS / 2);
      endcase
      if (cost_active && first_cost_known[cost_serial])
        target = first_cost_at[cost_serial] + TILE_BEATS + PAIR_BEATS - 1 + int'(offset);
      else
        target = cost_not_before + PAIR_BEATS - 1 + int'(offset);
      while (cycle + int'(2.0 * pclk_period_ns / clk_period_ns) < target)
        @(posedge clk);
      commit(done, waits);
      commits++;
      if (offset > TABLE_WINDOW && offset < 500)
        between++;
      note($sformatf("commit of table %0d done at cycle %0d, %0d cycles from a planned pair end", id, done,
                     offset));
      if (chance(50))
        write_junk(random_range(1, 4));
      wait_cycles(random_range(200, 1500));
    end
    wait_drained(4 * TILE_BEATS);
    note($sformatf("%0d commits, %0d between the passes, %0d tiles on the case table, %0d on the alternate",
                   commits, between, tiles_on_base, tiles_on_alt));
    if (tiles_checked != rounds * tiles)
      fail($sformatf("%0d of %0d tiles checked", tiles_checked, rounds * tiles));
    if (tiles_on_alt == 0 || tiles_on_base == 0)
      fail("the run did not see both tables in use");
  endtask

  // Resets one at a time and together, in traffic and idle
  task automatic run_resets_scenarios();
    int tree_cycles;
    logic [31:0] tree_before;
    logic [31:0] value;
    int point;

    load_case(0, "table_switch");
    if (case_tiles[0] < 3 || !case_has_alt[0]) begin
      fail("the reset runs need case table_switch with three tiles and an alternate table");
      return;
    end
    ensure_case_table(0);

    // Warm up with the alternate table committed
    load_table(alt_table_id(0));
    queue_tiles(0, 0, 1, check_events());
    wait_drained(3 * TILE_BEATS);
    wait_pclk(TREE_UPDATE_PCLK + 2);
    check_tree_cycles(1, 1'b0, tree_cycles);
    apb_read(ADDRESS_TREE, tree_before);

    // Core reset while idle, with both streams offering beat 0 in the first cycle after it and APB reads
    // during it
    note("core reset while idle");
    fork
      core_reset();
      begin
        wait (!rst_n);
        queue_tiles(0, 1, 1, check_files(FILE_BASE));
        apb_read_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
      end
    join
    check_table_registers();
    apb_read_check(ADDRESS_TREE, tree_before, 32'hFFFF_FFFF, 1'b0);
    wait_drained(4 * TILE_BEATS);
    wait_pclk(TREE_UPDATE_PCLK + 2);
    check_tree_cycles(1, 1'b0, tree_cycles);

    // Core reset in traffic, in the first pair, mid-stream, in the latency and in a burst
    for (int i = 0; i < 4; i++) begin
      load_table(alt_table_id(0));
      queue_tiles(0, 0, 3, check_events());
      case (i)
        0: point = random_range(10, 600);
        1: point = random_range(TILE_BEATS, 2 * TILE_BEATS);
        2: point = random_range(3 * TILE_BEATS + 100, 3 * TILE_BEATS + 900);
        default: point = 0;
      endcase
      wait (cost_active);
      if (i == 3) begin
        while (!(in_burst && burst_count > 20))
          @(posedge clk);
        wait_cycles(random_range(0, 100));
      end else if (i == 2) begin
        while (cost_tiles_sent == 0 || cost_active || cost_queue.size() > 0)
          @(posedge clk);
        wait_cycles(random_range(20, 900));
      end else begin
        wait_cycles(point);
      end
      note($sformatf("core reset in traffic, case %0d, %0d tiles expected", i, expected.size()));
      fork
        core_reset();
        begin
          wait (!rst_n);
          queue_tiles(0, 2, 1, check_files(FILE_BASE));
        end
      join
      wait_drained(4 * TILE_BEATS);
      check_table_registers();
    end

    // APB reset while idle, with an access in the first cycle after it
    note("APB reset while idle");
    load_table(alt_table_id(0));
    apb_reset();
    apb_back_to_back = 1'b1;
    apb_read_check(ADDRESS_TABLE, table_reset_word(0), 32'hFFFF_FFFF, 1'b0);
    check_reset_registers(1'b1);
    queue_tiles(0, 0, 1, check_files(FILE_ALT));
    wait_drained(4 * TILE_BEATS);

    // APB reset in traffic leaves the streams alone
    note("APB reset in traffic");
    strict_ready = 1'b1;
    hold_costs_for_lead();
    queue_tiles(0, 0, 3, check_files(FILE_ALT));
    wait (cost_active);
    wait_cycles(random_range(TILE_BEATS / 2, 2 * TILE_BEATS));
    apb_reset();
    apb_back_to_back = 1'b1;
    write_table(alt_table_id(0));
    queue_tiles(0, 1, 1, check_files(FILE_ALT));
    wait_drained(4 * TILE_BEATS);
    strict_ready = 1'b0;

    // A tree after the APB reset brings TREE_CYCLES back, counting every tree since the core reset
    wait_pclk(TREE_UPDATE_PCLK + 2);
    check_tree_cycles(luma_started_in_epoch, 1'b0, tree_cycles);

    // Both resets while idle, then in traffic
    for (int i = 0; i < 2; i++) begin
      load_table(alt_table_id(0));
      if (i == 1) begin
        queue_tiles(0, 0, 3, check_events());
        wait (cost_active);
        wait_cycles(random_range(100, 2 * TILE_BEATS));
      end
      if (i == 0)
        note("both resets while idle");
      else
        note("both resets in traffic");
      fork
        both_resets();
        begin
          wait (!rst_n);
          queue_tiles(0, 1, 1, check_files(FILE_BASE));
        end
      join
      apb_back_to_back = 1'b1;
      check_reset_registers(1'b1);
      wait_drained(4 * TILE_BEATS);
    end

    // Core reset from the commit's setup phase, so that the commit completes in reset
    note("commit completing during a core reset");
    write_table(alt_table_id(0));
    fork
      begin
        int done;
        int waits;
        commit(done, waits);
      end
      begin
        wait (apb_psel);
        core_reset();
      end
    join
    wait_commit_idle();
    queue_tiles(0, 1, 1, check_files(FILE_ALT));
    wait_drained(4 * TILE_BEATS);

    note("core reset as a tree finishes");
    run_reset_at_tree_finish();
  endtask

  // Core reset as a tree finishes
  // A tree finishes at the edge that comes its tree time after the edge that took its last luma beat. The reset
  // falls within the cycle that starts offset edges after that one, so offset -1 is the last cycle before the
  // finish. The tree is the first after a core reset, with TREE_CYCLES cleared by an APB reset before it, or the
  // second, and the outcome is 0 for the old register value and 1 for the new tree's.
  task automatic send_luma_tile(input int tile, output int last_at);
    int sent;
    sent = luma_tiles_sent;
    queue_luma(tile_id(0, tile), 1'b0, 0, 0, -1);
    while (luma_tiles_sent == sent)
      @(posedge clk);
    last_at = luma_last_at[luma_serial];
  endtask

  task automatic reset_at_tree_finish(input int trees, input int offset, output int outcome);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    real fraction;
    int last_at;
    int tree_time;
    int tree_cycles;

    core_reset();
    if (trees == 1) begin
      apb_reset();
      apb_back_to_back = 1'b1;
      apb_read_check(ADDRESS_TREE, 32'h0, 32'hFFFF_FFFF, 1'b0);
      old_value = 32'h0;
      tree_time = case_builder_cycles[FIRST_TREE_TILE];
      send_luma_tile(FIRST_TREE_TILE, last_at);
    end else begin
      send_luma_tile(FIRST_TREE_TILE, last_at);
      wait_cycles(case_builder_cycles[FIRST_TREE_TILE] + 8);
      wait_pclk(TREE_UPDATE_PCLK);
      check_tree_cycles(1, 1'b1, tree_cycles);
      if (tree_cycles != case_builder_cycles[FIRST_TREE_TILE])
        fail($sformatf("TREE_CYCLES tree time %0d, the model gives %0d", tree_cycles,
                       case_builder_cycles[FIRST_TREE_TILE]));
      old_value = tree_word_shadow;
      tree_time = case_builder_cycles[SECOND_TREE_TILE];
      send_luma_tile(SECOND_TREE_TILE, last_at);
    end
    new_value = {16'(trees), 4'h0, 12'(tree_time)};

    while (cycle < last_at + tree_time + offset - 1)
      @(posedge clk);
    fraction = real'(random_range(5, 95)) / 100.0;
    core_reset_fall(fraction);
    repeat (RESET_CYCLES - 1) @(posedge clk);
    core_reset_rise(fraction);
    wait_pclk(TREE_UPDATE_PCLK + 2);
    apb_read(ADDRESS_TREE, value);
    tree_word_shadow = value;
    if (value == old_value) begin
      outcome = 0;
    end else if (value == new_value) begin
      outcome = 1;
    end else begin
      outcome = -1;
      fail($sformatf("TREE_CYCLES reads %h after a core reset %0d cycles from the finish of tree %0d, expected %h or %h",
                     value, offset, trees, old_value, new_value));
    end
  endtask

  // A tree that has not finished when the reset falls is lost. A finished tree shows in TREE_CYCLES, except that
  // the first tree after a core reset may be lost to a reset within one pclk period of its finish: its toggle and
  // the reset's toggle back can both fall between two pclk edges.
  task automatic run_reset_at_tree_finish();
    int offsets [7] = '{-2, -1, 0, 1, 2, 3, 12};
    int race_cycles;
    int outcome;
    string line;
    string offset_list;

    race_cycles = int'(pclk_period_ns / clk_period_ns) + 2;
    offset_list = "";
    foreach (offsets[i])
      offset_list = {offset_list, $sformatf(" %0d", offsets[i])};
    for (int trees = 1; trees <= 2; trees++) begin
      line = "";
      foreach (offsets[i]) begin
        reset_at_tree_finish(trees, offsets[i], outcome);
        line = {line, $sformatf(" %0d", outcome)};
        if (offsets[i] < 0 && outcome == 1)
          fail($sformatf("tree %0d after a core reset shows in TREE_CYCLES, with the reset %0d cycles before its finish",
                         trees, -offsets[i]));
        if (offsets[i] >= 0 && outcome == 0 && (trees == 2 || offsets[i] >= race_cycles))
          fail($sformatf("tree %0d after a core reset is lost from TREE_CYCLES, with the reset %0d cycles after its finish",
                         trees, offsets[i]));
      end
      note($sformatf("tree %0d after a core reset, reset at offsets%s from its finish, old 0 or new 1:%s", trees,
                     offset_list, line));
    end
  endtask

  // Core reset swept across a commit
  task automatic run_resets_core_sweep();
    int done;
    int fall;
    int waits;
    int high;
    int files;
    int count;
    real settle;

    load_case(0, "table_switch");
    if (case_tiles[0] == 0 || !case_has_alt[0]) begin
      fail("the reset sweep needs case table_switch with an alternate table");
      return;
    end
    ensure_case_table(0);
    write_table(alt_table_id(0));
    settle = real'(COMMIT_PCLK_MAX + 1) * pclk_period_ns / clk_period_ns;
    high = int'(2.0 * pclk_period_ns / clk_period_ns + settle) + 12;
    count = 0;

    // The reset falls this many cycles after the commit's setup phase starts
    for (int delay = sweep_first; delay <= high; delay += sweep_step) begin
      fork
        commit(done, waits);
        begin
          wait (apb_psel);
          wait_cycles(delay);
          core_reset_fall(real'(random_range(5, 95)) / 100.0);
          fall = cycle;
          repeat (RESET_CYCLES - 1) @(posedge clk);
          core_reset_rise(real'(random_range(5, 95)) / 100.0);
        end
      join
      wait_commit_idle();

      // A commit that completes while rst_n is low reaches the core after the reset, and one that has had the
      // time to finish before the reset is lost
      if (fall < done)
        files = FILE_ALT;
      else if (real'(fall - done) > settle)
        files = FILE_BASE;
      else
        files = FILE_ALT | FILE_BASE;
      queue_tiles(0, count % case_tiles[0], 1, check_files(files));
      count++;
      wait_drained(4 * TILE_BEATS);
      note($sformatf("core reset %0d cycles after the commit completed: allowed %s, used %s", fall - done,
                     file_names(files), file_names(last_file_used)));
    end
  endtask

  // APB reset swept across a commit while tiles stream, then both resets
  task automatic run_resets_apb_sweep();
    int done;
    int fall;
    int waits;
    int id;
    int high;
    int rule;
    int new_file;
    real settle;
    int serial;
    int tiles;
    int count;

    load_case(0, "table_switch");
    if (case_tiles[0] == 0 || !case_has_alt[0]) begin
      fail("the reset sweep needs case table_switch with an alternate table");
      return;
    end
    ensure_case_table(0);
    tiles = case_tiles[0];
    settle = real'(COMMIT_PCLK_MAX + 1) * pclk_period_ns / clk_period_ns;
    high = int'(settle) + 12;
    strict_ready = 1'b1;
    hold_costs_for_lead();

    // One tile for each offset, with the commit after the tile's upward start and long before the next one's
    queue_tiles(0, 0, 1, check_files(FILE_BASE));
    wait (cost_active);
    id = case_table_id(0);
    count = 0;
    for (int delay = -1; delay <= high; delay += (delay < 0 ? 1 : sweep_step)) begin
      id = (id == case_table_id(0)) ? alt_table_id(0) : case_table_id(0);
      new_file = id == alt_table_id(0) ? FILE_ALT : FILE_BASE;
      serial = cost_serial;
      queue_tiles(0, (count + 1) % tiles, 1, check_rule(RULE_EITHER, new_file));
      count++;
      if (table_shadow_id != id)
        write_table(id);
      while (!(cost_active && cost_serial == serial && cost_beat > PAIR_BEATS + 100))
        @(posedge clk);
      fork
        commit(done, waits);
        begin
          wait (apb_psel);
          if (delay < 0) begin
            wait (apb_penable);
            #(0.3 * pclk_period_ns);
            presetn = 1'b0;
            reset_table_shadow();
          end else begin
            wait (!apb_psel);
            wait_cycles(delay);
            apb_reset_fall(-1.0);
          end
          fall = cycle;
          repeat (APB_RESET_CYCLES) @(posedge pclk);
          #(0.4 * pclk_period_ns);
          presetn = 1'b1;
          presetn_rise_pclk = pclk_cycle;
          apb_back_to_back = 1'b1;
        end
      join

      // A commit write caught by the reset completes after it with the reset table, and a commit that has had
      // the time to finish before the reset holds
      if (fall < done) begin
        rule = RULE_NEW;
        new_file = FILE_BASE;
      end else if (real'(fall - done) > settle) begin
        rule = RULE_NEW;
      end else begin
        rule = RULE_EITHER;
      end
      expected_fix(serial + 1, check_rule(rule, new_file));
      note($sformatf("APB reset %0d cycles after the commit completed: %s allowed", fall - done,
                     rule == RULE_NEW ? file_names(new_file) : file_names(FILE_BASE | FILE_ALT)));
      wait_commit_idle();
      reset_table_shadow();
      check_table_registers();
      while (!(cost_active && cost_serial == serial + 1))
        @(posedge clk);
    end
    wait_drained(4 * TILE_BEATS);
    strict_ready = 1'b0;

    // Both resets across a commit always end on the reset table
    for (int delay = 0; delay <= high; delay += int'(pclk_period_ns / clk_period_ns)) begin
      write_table(alt_table_id(0));
      fork
        commit(done, waits);
        begin
          wait (apb_psel);
          wait_cycles(delay);
          both_resets();
          apb_back_to_back = 1'b1;
        end
      join
      queue_tiles(0, count % tiles, 1, check_files(FILE_BASE));
      count++;
      check_reset_registers(1'b1);
      wait_drained(4 * TILE_BEATS);
    end
  endtask

  // Change the check of a tile that is being sent, has been sent or is next in the queue
  function automatic void expected_fix(int serial, check_t check);
    foreach (expected[i])
      if (expected[i].serial == serial)
        expected[i].check = check;
    if (cost_active && cost_serial == serial)
      cost_item.check = check;
    if (cost_queue.size() > 0 && next_serial == serial)
      cost_queue[0].check = check;
  endfunction

  task automatic run_backpressure();
    int tiles;
    load_case(0, "sustained");
    if (case_tiles[0] == 0)
      return;
    ensure_case_table(0);
    tiles = case_tiles[0] < 5 ? case_tiles[0] : 5;
    strict_ready = 1'b1;
    set_gaps(12, 3, 3, 50, 30, 12);
    hold_costs_for_lead();
    queue_tiles(0, 0, tiles, check_events());
    wait_drained(int'(tiles + 3) * 2 * TILE_BEATS);
    if (tiles_checked != tiles)
      fail($sformatf("%0d of %0d tiles checked", tiles_checked, tiles));
    note($sformatf("cost stream refused %0d beats", cost_stall_total));

    // A one-cycle gap before a pair's last beat moves the pair by one cycle, which the phase rule must answer
    note($sformatf("%0d pair ends after a one-cycle gap, %0d of them refused for the phase", pair_end_single_gaps,
                   pair_end_single_gaps_refused));
    if (pair_end_single_gaps_refused == 0)
      fail("no pair's last beat came after a one-cycle gap in the phase that refuses it");
  endtask

  task automatic run_random();
    int tiles;
    int cost_percent;
    int cost_max;
    int pair_end_percent;
    int luma_percent;
    load_case(0, "random");
    if (case_tiles[0] == 0)
      return;
    ensure_case_table(0);
    tiles = case_tiles[0];
    strict_ready = 1'b1;
    cost_percent = random_range(5, 30);
    cost_max = random_range(1, 6);
    pair_end_percent = random_range(10, 60);
    luma_percent = random_range(10, 60);
    set_gaps(cost_percent, cost_max, 1, pair_end_percent, luma_percent, 20);
    note($sformatf("cost gaps at %0d%% of beats up to %0d cycles, %0d%% at pair ends, luma gaps at %0d%%",
                   cost_percent, cost_max, pair_end_percent, luma_percent));
    hold_costs_for_lead();
    for (int i = 0; i < tiles; i++)
      queue_tiles(0, random_range(0, tiles - 1), 1, check_events());
    wait_drained((tiles + 3) * 6 * TILE_BEATS);
    if (tiles_checked != tiles)
      fail($sformatf("%0d of %0d tiles checked", tiles_checked, tiles));
  endtask

  // Degenerate tiles, the largest sums with every similarity at 255, then margins of every size
  task automatic run_degenerate();
    int tiles;
    load_case(0, "degenerate");
    load_case(1, "saturation");
    if (case_tiles[0] == 0 || case_tiles[1] == 0)
      return;
    ensure_case_table(0);
    strict_ready = 1'b1;
    hold_costs_for_lead();
    queue_tiles(0, 0, case_tiles[0], check_events());
    wait_drained(int'(case_tiles[0] + 3) * TILE_BEATS);
    ensure_case_table(1);
    hold_costs_for_lead();
    queue_tiles(1, 0, case_tiles[1], check_events());
    wait_drained(int'(case_tiles[1] + 3) * TILE_BEATS);
    tiles = case_tiles[0] + case_tiles[1];

    // The slot of the first case is free again once its tiles are out
    load_case(0, "margins");
    if (case_tiles[0] == 0)
      return;
    ensure_case_table(0);
    hold_costs_for_lead();
    queue_tiles(0, 0, case_tiles[0], check_events());
    wait_drained(int'(case_tiles[0] + 3) * TILE_BEATS);
    tiles += case_tiles[0];
    if (tiles_checked != tiles)
      fail($sformatf("%0d of %0d tiles checked", tiles_checked, tiles));
  endtask

  // Register map, errors, commit waits and random accesses
  task automatic run_apb();
    int start_pclk;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [11:0] address;
    bit error;
    int waits;
    int done;
    int tree_cycles;
    int register;

    load_case(0, "table_switch");
    if (case_tiles[0] == 0 || !case_has_alt[0]) begin
      fail("the APB run needs case table_switch with an alternate table");
      return;
    end

    // Reset values, also through the ignored address bits
    check_reset_registers(1'b1);
    apb_read_check(ADDRESS_ID | 12'h3, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDRESS_TABLE + 12'h1E, table_reset_word(7), 32'hFFFF_FFFF, 1'b0);

    // Every table bit reads back
    for (int i = 0; i < TABLE_REGISTERS; i++) begin
      apb_write_check(ADDRESS_TABLE + 12'(4 * i), 32'hFFFF_FFFF, 1'b0);
      apb_read_check(ADDRESS_TABLE + 12'(4 * i), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b0);
      apb_write_check(ADDRESS_TABLE + 12'(4 * i), 32'h0, 1'b0);
      apb_read_check(ADDRESS_TABLE + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, 1'b0);
      table_shadow[i] = random_word();
      apb_write_check(ADDRESS_TABLE + 12'(4 * i) + 12'(random_range(0, 3)), table_shadow[i], 1'b0);
    end
    table_shadow_id = -1;
    check_table_registers();

    // Errors
    foreach (unmapped_addresses[i]) begin
      apb_read_check(unmapped_addresses[i], 32'h0, 32'hFFFF_FFFF, 1'b1);
      apb_write_check(unmapped_addresses[i], random_word(), 1'b1);
    end
    apb_write_check(ADDRESS_ID, 32'hFFFF_FFFF, 1'b1);
    apb_write_check(ADDRESS_TREE, 32'hFFFF_FFFF, 1'b1);
    apb_write_check(ADDRESS_STATUS, 32'hFFFF_FEFF, 1'b1);
    apb_write_check(ADDRESS_STATUS, 32'h0000_0100, 1'b0);
    apb_write_check(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_write_check(ADDRESS_CONTROL, 32'h0, 1'b0);
    apb_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDRESS_TREE, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
    check_table_registers();

    // COMMIT_BUSY clears within its bound
    write_table(alt_table_id(0));
    commit(done, waits);
    start_pclk = pclk_cycle;
    do begin
      apb_back_to_back = 1'b1;
      apb_read(ADDRESS_STATUS, value);
    end while (value[0] && pclk_cycle - start_pclk <= 4 * COMMIT_PCLK_MAX);
    note($sformatf("COMMIT_BUSY read 0 %0d pclk cycles after the commit", pclk_cycle - 1 - start_pclk));
    if (pclk_cycle - 1 - start_pclk > COMMIT_PCLK_MAX + 1)
      fail($sformatf("COMMIT_BUSY still 1 %0d pclk cycles after the commit", pclk_cycle - 1 - start_pclk));

    // Two commits back to back, the second waiting, and table writes while it runs
    commit(done, waits);
    if (waits != 0)
      fail($sformatf("commit from idle waited %0d cycles", waits));
    apb_back_to_back = 1'b1;
    commit(done, waits);
    if (waits == 0)
      fail("a commit while COMMIT_BUSY is 1 did not wait");
    apb_back_to_back = 1'b1;
    apb_read_check(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0);
    write_junk(2);
    wait_commit_idle();
    check_table_registers();

    // STATUS.CORE_BUSY and TREE_CYCLES around one tile
    queue_tiles(0, 0, 1, check_files(FILE_ALT));
    while (!(cost_active && cost_beat > TILE_BEATS / 2))
      @(posedge clk);
    apb_read_check(ADDRESS_STATUS, 32'h2, 32'hFFFF_FFFF, 1'b0);
    while (!(in_burst && burst_count > 10))
      @(posedge clk);
    apb_back_to_back = 1'b1;
    apb_read_check(ADDRESS_STATUS, 32'h2, 32'hFFFF_FFFF, 1'b0);
    wait_drained(4 * TILE_BEATS);
    wait_pclk(BUSY_LAG_PCLK + 1);
    apb_read_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    check_tree_cycles(1, 1'b1, tree_cycles);

    // Random accesses against the shadow
    for (int i = 0; i < 300; i++) begin
      apb_back_to_back = chance(30);
      case (random_range(0, 9))
        0, 1: begin
          register = random_range(0, TABLE_REGISTERS - 1);
          value = random_word();
          apb_write_check(ADDRESS_TABLE + 12'(4 * register) + 12'(random_range(0, 3)), value, 1'b0);
          table_shadow[register] = value;
          table_shadow_id = -1;
        end
        2, 3: begin
          register = random_range(0, TABLE_REGISTERS - 1);
          apb_read_check(ADDRESS_TABLE + 12'(4 * register) + 12'(random_range(0, 3)), table_shadow[register],
                         32'hFFFF_FFFF, 1'b0);
        end
        4: apb_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
        5: apb_read_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFE, 1'b0);
        6: apb_read_check(ADDRESS_TREE, tree_word_shadow, 32'hFFFF_FFFF, 1'b0);
        7: begin
          address = random_unmapped();
          if (chance(50))
            apb_read_check(address, 32'h0, 32'hFFFF_FFFF, 1'b1);
          else
            apb_write_check(address, random_word(), 1'b1);
        end
        8: begin
          apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, read_data, error, waits);
          if (error)
            fail("COMMIT write in error");
          add_table_event(apb_done_cycle, apb_done_cycle, table_shadow_id);
        end
        default: apb_read_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
      endcase
    end
    wait_commit_idle();

    // The last commit held random entries, so a known table goes in before the tile
    load_table(alt_table_id(0));
    queue_tiles(0, 1, 1, check_files(FILE_ALT));
    wait_drained(4 * TILE_BEATS);

    // An APB reset returns every register
    apb_reset();
    check_reset_registers(1'b1);
  endtask

  function automatic logic [11:0] random_unmapped();
    logic [11:0] address;
    do
      address = 12'(random_word());
    while (address[11:2] <= 10'h003 || (address[11:2] >= 10'h040 && address[11:2] <= 10'h047));
    return address;
  endfunction

  // Settings of each run
  function automatic void configure_run();
    clk_period_ns = 1.122;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("part=%d", part))
      part = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    foreach (random_state[i]) begin
      random_state[i] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed) ^ (64'(i) << 40);
      void'(random_word(i));
    end

    // The APB clock runs at 100 MHz with an odd phase, and a little off in the seeded runs
    pclk_period_ns = 10.0;
    if (seed > 1)
      pclk_period_ns = 10.0 * (1.0 + real'(random_range(-60, 60)) / 10000.0);
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    pclk_phase_ns = 3.0 + real'(random_range(1, 997)) / 1000.0 * clk_period_ns;
    sweep_step = 1;
    sweep_first = 0;
    void'($value$plusargs("step=%d", sweep_step));
    void'($value$plusargs("first=%d", sweep_first));
    if (sweep_step < 1)
      sweep_step = 1;

    case (test_name)
      "workload": watchdog_cycles = 40000;
      "slow_luma": watchdog_cycles = 40000;
      "builder_worst": watchdog_cycles = 20000 * MAX_TILES;
      "table_switch": watchdog_cycles = 60000;
      "resets": watchdog_cycles = 2000000;
      "backpressure": watchdog_cycles = 80000;
      "degenerate": watchdog_cycles = 90000;
      "apb": watchdog_cycles = 60000;
      "random": watchdog_cycles = 150000;
      default: watchdog_cycles = 1000;
    endcase
  endfunction

  // Main serial
  initial begin
    $timeformat(-9, 3, " ns", 0);
    configure_run();
    cycle = 0;
    pclk_cycle = 0;
    error_count = 0;
    stream_epoch = 0;
    next_serial = 0;
    epoch_first_serial = 0;
    luma_started_in_epoch = 0;
    rst_n_fall_cycle = 0;
    rst_n_rise_cycle = 0;
    luma_accepted_at = -1;
    last_first_out = -1;
    latency_reference = -1;
    last_file_used = FILE_BASE;
    last_used_event = 0;
    cost_not_before = 0;
    cost_accepted_at = 0;
    pair_end_gap = 0;
    pair_end_single_gaps = 0;
    pair_end_single_gaps_refused = 0;
    cost_active = 1'b0;
    luma_active = 1'b0;
    in_burst = 1'b0;
    strict_ready = 1'b0;
    luma_exact = 1'b0;
    apb_back_to_back = 1'b0;
    set_gaps(0, 1, 0, 0, 0, 1);
    reset_table_shadow();
    add_table_event(0, 0, 0);

    rst_n = 1'b0;
    presetn = 1'b0;
    cost_valid = 1'b0;
    cost_data = '0;
    luma_valid = 1'b0;
    luma_data = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    $display("test %s, seed %0d, part %0d, clk %0.3f ns, pclk %0.4f ns", test_name, seed, part, clk_period_ns,
             pclk_period_ns);
    clocks_configured = 1'b1;

    fork
      cost_source();
      luma_source();
      output_monitor();
      apb_monitor();
      begin
        wait_cycles(watchdog_cycles);
        fail($sformatf("watchdog: the run is still going after %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    // Power-on reset of both domains
    repeat (RESET_CYCLES + 4) @(posedge clk);
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
    rst_n_rise_cycle = cycle;
    wait_pclk(1);
    #(0.6 * pclk_period_ns);
    presetn = 1'b1;
    presetn_rise_pclk = pclk_cycle;
    wait_pclk(2);

    case (test_name)
      "workload": run_workload();
      "slow_luma": run_slow_luma();
      "builder_worst": run_builder_worst();
      "table_switch": run_table_switch();
      "resets": begin
        case (part)
          1: run_resets_scenarios();
          2: run_resets_core_sweep();
          default: run_resets_apb_sweep();
        endcase
      end
      "backpressure": run_backpressure();
      "degenerate": run_degenerate();
      "apb": run_apb();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    wait_cycles(8);
    if (expected.size() > 0 || in_burst)
      fail($sformatf("%0d tiles still expected at the end", expected.size()));
    $display("%0d tiles checked, latency %0d cycles, %0d clk cycles", tiles_checked, latency_reference, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first failure: %s", first_error);
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

endmodule
