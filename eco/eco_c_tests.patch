ECO C bench changes: every commit writes CONTROL.ROUNDING in bit 1 and CONTROL reads it back; table events carry
the rounding, and each verdict picks among the case's rounded and truncated results. The table switch run goes on
with both settings and commits while tiles stream, and the first reset run with each reset while ROUNDING is 0.
The reset sweeps commit truncation, and the apb run cuts a SATURATION clear short with presetn in the cycle of its
write. The aggregation unit bench drives the core's rounding input.

diff --git a/design.json b/design.json
index d150c4f..5b8b70d 100644
--- a/design.json
+++ b/design.json
@@ -79,7 +79,7 @@
       "+test=resets +part=3 +seed=7",
       "+test=backpressure +seed=8",
       "+test=degenerate",
-      "+test=apb +seed=10 +sram_fault=u_upward_accum +sram_fault_ns=8000:9000,29000:30000,39000:40000,57000:58000",
+      "+test=apb +seed=10 +sram_fault=u_upward_accum +sram_fault_ns=8000:9000,29000:30000,39000:40000,57000:58000,72000:73000,88000:89000",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ],
diff --git a/tb/tree_aggregator_tb.sv b/tb/tree_aggregator_tb.sv
index ff4d086..9b973f9 100644
--- a/tb/tree_aggregator_tb.sv
+++ b/tb/tree_aggregator_tb.sv
@@ -44,6 +44,7 @@ module tree_aggregator_tb;
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
   localparam logic [11:0] ADDRESS_TREE = 12'h00C;
   localparam logic [11:0] ADDRESS_TABLE = 12'h100;
+  localparam logic [31:0] ROUNDING_BIT = 32'h0000_0002;
 
   // Case storage
   localparam int SLOTS = 2;
@@ -53,6 +54,9 @@ module tree_aggregator_tb;
   // Result files and checking rules
   localparam int FILE_BASE = 1;
   localparam int FILE_ALT = 2;
+  localparam int FILE_BASE_TRUNCATED = 4;
+  localparam int FILE_ALT_TRUNCATED = 8;
+  localparam int RESULT_FILES = 4;
   localparam int CHECK_EVENTS = 0;
   localparam int CHECK_FILES = 1;
   localparam int CHECK_RULE = 2;
@@ -229,12 +233,16 @@ module tree_aggregator_tb;
   logic [31:0] luma_memory [SLOTS * MAX_TILES * LUMA_BEATS];
   logic [15:0] disp_memory [SLOTS * MAX_TILES * TILE_PIXELS];
   logic [15:0] disp_alt_memory [SLOTS * MAX_TILES * TILE_PIXELS];
+  logic [15:0] disp_truncated_memory [SLOTS * MAX_TILES * TILE_PIXELS];
+  logic [15:0] disp_alt_truncated_memory [SLOTS * MAX_TILES * TILE_PIXELS];
   logic [7:0]  table_memory [SLOTS * WEIGHTS];
   logic [7:0]  table_alt_memory [SLOTS * WEIGHTS];
   int          case_tiles [SLOTS];
   int          case_builder_cycles [MAX_TILES];
   int          case_builder_count;
   bit          case_has_alt [SLOTS];
+  bit          case_has_truncated [SLOTS];
+  int          case_round [SLOTS];
   string       case_name [SLOTS];
 
   function automatic bit file_exists(string path);
@@ -253,6 +261,7 @@ module tree_aggregator_tb;
     int value;
     int tiles;
     int alternate;
+    int truncated;
 
     folder = {case_root, "/", name};
     case_name[slot] = name;
@@ -260,6 +269,8 @@ module tree_aggregator_tb;
       case_builder_count = 0;
     case_tiles[slot] = 0;
     case_has_alt[slot] = 1'b0;
+    case_has_truncated[slot] = 1'b0;
+    case_round[slot] = 1;
     handle = $fopen({folder, "/case.txt"}, "r");
     if (handle == 0) begin
       fail($sformatf("case %s is missing (%s/case.txt)", name, folder));
@@ -267,6 +278,7 @@ module tree_aggregator_tb;
     end
     tiles = 0;
     alternate = 0;
+    truncated = 0;
     while (!$feof(handle)) begin
       line = "";
       void'($fgets(line, handle));
@@ -274,6 +286,10 @@ module tree_aggregator_tb;
         tiles = value;
       if ($sscanf(line, "table_alt %d", value) == 1)
         alternate = value;
+      if ($sscanf(line, "round %d", value) == 1)
+        case_round[slot] = value;
+      if ($sscanf(line, "truncated %d", value) == 1)
+        truncated = value;
       if (slot == 0 && line.len() > 15 && line.substr(0, 14) == "builder_cycles ")
         read_builder_cycles(line.substr(15, line.len() - 1));
     end
@@ -307,6 +323,21 @@ module tree_aggregator_tb;
       $readmemh({folder, "/table_alt.hex"}, table_alt_memory, slot * WEIGHTS, slot * WEIGHTS + WEIGHTS - 1);
       case_has_alt[slot] = 1'b1;
     end
+
+    // Results with truncated products
+    if (truncated != 0) begin
+      if (!file_exists({folder, "/disp_truncated.hex"})
+          || (alternate != 0 && !file_exists({folder, "/disp_alt_truncated.hex"}))) begin
+        fail($sformatf("case %s names truncated results but lacks their files", name));
+        return;
+      end
+      $readmemh({folder, "/disp_truncated.hex"}, disp_truncated_memory, slot * MAX_TILES * TILE_PIXELS,
+                slot * MAX_TILES * TILE_PIXELS + tiles * TILE_PIXELS - 1);
+      if (alternate != 0)
+        $readmemh({folder, "/disp_alt_truncated.hex"}, disp_alt_truncated_memory, slot * MAX_TILES * TILE_PIXELS,
+                  slot * MAX_TILES * TILE_PIXELS + tiles * TILE_PIXELS - 1);
+      case_has_truncated[slot] = 1'b1;
+    end
     case_tiles[slot] = tiles;
     if (alternate != 0)
       note($sformatf("case %s: %0d tiles, with an alternate table", name, tiles));
@@ -381,17 +412,44 @@ module tree_aggregator_tb;
     return 0;
   endfunction
 
+  // Result file of a tile's slot that a table and a rounding give, 0 when the case has none. The case's own
+  // files hold its rounding, and the truncated files rounding 0.
+  function automatic int file_of_setting(int tile, int id, int rounding);
+    int slot;
+    int file;
+    slot = tile / MAX_TILES;
+    file = file_of_table(tile, id);
+    if (file == 0 || rounding == case_round[slot])
+      return file;
+    return rounding == 0 && case_has_truncated[slot] ? file << 2 : 0;
+  endfunction
+
+  // Rounding of the results in a set of files, -1 for none or both
+  function automatic int rounding_of_files(int slot, int files);
+    bit own;
+    bit truncated;
+    own = (files & (FILE_BASE | FILE_ALT)) != 0;
+    truncated = (files & (FILE_BASE_TRUNCATED | FILE_ALT_TRUNCATED)) != 0;
+    if (own && !truncated)
+      return case_round[slot];
+    if (truncated && !own)
+      return 0;
+    return -1;
+  endfunction
+
   // Table events seen by the core
   // Each event takes effect at an unknown cycle within [low, high].
   int event_low [$];
   int event_high [$];
   int event_table [$];
+  int event_rounding [$];
   int last_used_event;
 
-  function automatic void add_table_event(int low, int high, int id);
+  function automatic void add_table_event(int low, int high, int id, int rounding);
     event_low.push_back(low);
     event_high.push_back(high);
     event_table.push_back(id);
+    event_rounding.push_back(rounding);
   endfunction
 
   function automatic check_t check_events();
@@ -428,20 +486,47 @@ module tree_aggregator_tb;
   endfunction
 
   function automatic string result_file_name(int file);
-    if (file == FILE_ALT)
-      return "disp_alt.hex";
-    return "disp.hex";
+    case (file)
+      FILE_ALT: return "disp_alt.hex";
+      FILE_BASE_TRUNCATED: return "disp_truncated.hex";
+      FILE_ALT_TRUNCATED: return "disp_alt_truncated.hex";
+      default: return "disp.hex";
+    endcase
   endfunction
 
   function automatic string file_names(int files);
-    case (files)
-      FILE_BASE: return "case table";
-      FILE_ALT: return "alternate table";
-      FILE_BASE | FILE_ALT: return "either table";
-      default: return "no table";
+    string names;
+    string choices [RESULT_FILES] = '{"case table", "alternate table", "case table truncated",
+                                      "alternate table truncated"};
+    names = "";
+    for (int f = 0; f < RESULT_FILES; f++)
+      if ((files & (1 << f)) != 0)
+        names = names == "" ? choices[f] : {names, " or ", choices[f]};
+    return names == "" ? "no table" : names;
+  endfunction
+
+  function automatic logic [15:0] result_word(int file, int index);
+    case (file)
+      FILE_ALT: return disp_alt_memory[index];
+      FILE_BASE_TRUNCATED: return disp_truncated_memory[index];
+      FILE_ALT_TRUNCATED: return disp_alt_truncated_memory[index];
+      default: return disp_memory[index];
     endcase
   endfunction
 
+  // Result files that a slot holds
+  function automatic int files_present(int slot);
+    int files;
+    files = FILE_BASE;
+    if (case_has_alt[slot])
+      files = files | FILE_ALT;
+    if (case_has_truncated[slot])
+      files = files | FILE_BASE_TRUNCATED;
+    if (case_has_alt[slot] && case_has_truncated[slot])
+      files = files | FILE_ALT_TRUNCATED;
+    return files;
+  endfunction
+
   // Stream state
   int stream_epoch;
   int next_serial;
@@ -452,6 +537,7 @@ module tree_aggregator_tb;
   bit luma_exact;
 
   int first_cost_at [MAX_SERIAL];
+  int pair_end_of [MAX_SERIAL];
   bit     first_cost_known [MAX_SERIAL];
   int luma_last_at [MAX_SERIAL];
   int first_out_at [MAX_SERIAL];
@@ -503,13 +589,15 @@ module tree_aggregator_tb;
   bit in_burst;
   bit current_known;
   int burst_count;
-  bit match_base;
-  bit match_alt;
-  int mismatch_pixel [3];
-  logic [15:0] mismatch_expected [3];
-  logic [15:0] mismatch_got [3];
-  int mismatch_cycle [3];
+  int matched;
+  int mismatch_pixel [RESULT_FILES];
+  logic [15:0] mismatch_expected [RESULT_FILES];
+  logic [15:0] mismatch_got [RESULT_FILES];
+  int mismatch_cycle [RESULT_FILES];
   int tiles_checked;
+  int tiles_on_rounding [2];
+  int rounding_used_of [MAX_SERIAL];
+  int last_cost_of [MAX_SERIAL];
   int tiles_unchecked;
   int tiles_on_alt;
   int tiles_on_base;
@@ -549,8 +637,11 @@ module tree_aggregator_tb;
           first_cost_at[cost_serial] = cycle;
           first_cost_known[cost_serial] = 1'b1;
         end
-        if (cost_beat == PAIR_BEATS - 1)
+        if (cost_beat == PAIR_BEATS - 1) begin
           cost_pair_end_at = cycle;
+          if (cost_serial < MAX_SERIAL)
+            pair_end_of[cost_serial] = cycle;
+        end
         if (cost_beat % PAIR_BEATS == PAIR_BEATS - 1 && pair_end_gap == 1) begin
           pair_end_single_gaps++;
           if (cycle > pair_end_offered_at)
@@ -609,6 +700,7 @@ module tree_aggregator_tb;
           if (cost_serial < MAX_SERIAL) begin
             stall_of[cost_serial] = 0;
             first_cost_known[cost_serial] = 1'b0;
+            pair_end_of[cost_serial] = -1;
           end
         end
         if (cost_active) begin
@@ -762,6 +854,7 @@ module tree_aggregator_tb;
     int file;
     int chosen;
     bit went_back;
+    int rounding;
 
     if (current.check.kind == CHECK_NONE) begin
       tiles_unchecked++;
@@ -781,11 +874,12 @@ module tree_aggregator_tb;
       default: begin
         event_candidates(current, indices);
         foreach (indices[i]) begin
-          file = file_of_table(current.tile, event_table[indices[i]]);
+          file = file_of_setting(current.tile, event_table[indices[i]], event_rounding[indices[i]]);
           if (file == 0) begin
-            fail($sformatf("tile %0d may run on table %0d, for which case %s has no result",
-                           current.tile % MAX_TILES, event_table[indices[i]], case_name[current.tile / MAX_TILES]));
-          end else if ((file == FILE_BASE && match_base) || (file == FILE_ALT && match_alt)) begin
+            fail($sformatf("tile %0d may run on table %0d with rounding %0d, for which case %s has no result",
+                           current.tile % MAX_TILES, event_table[indices[i]], event_rounding[indices[i]],
+                           case_name[current.tile / MAX_TILES]));
+          end else if ((file & matched) != 0) begin
             if (indices[i] >= last_used_event) begin
               if (chosen < 0) begin
                 chosen = indices[i];
@@ -803,25 +897,28 @@ module tree_aggregator_tb;
       end
     endcase
 
-    used = 0;
-    if ((allowed & FILE_BASE) != 0 && match_base)
-      used = used | FILE_BASE;
-    if ((allowed & FILE_ALT) != 0 && match_alt)
-      used = used | FILE_ALT;
-    if (used == FILE_ALT)
+    used = allowed & matched;
+    if (used != 0 && (used & (FILE_BASE | FILE_BASE_TRUNCATED)) == 0)
       tiles_on_alt++;
-    if (used == FILE_BASE)
+    if (used != 0 && (used & (FILE_ALT | FILE_ALT_TRUNCATED)) == 0)
       tiles_on_base++;
+    rounding = rounding_of_files(current.tile / MAX_TILES, used);
+    if (rounding >= 0)
+      tiles_on_rounding[rounding]++;
+    if (current.serial < MAX_SERIAL) begin
+      rounding_used_of[current.serial] = rounding;
+      last_cost_of[current.serial] = current.last_cost;
+    end
 
     if (used == 0) begin
       if (went_back)
         fail($sformatf("tile %0d of case %s (serial %0d) went back to an older table after a tile used a newer one",
                        current.tile % MAX_TILES, case_name[current.tile / MAX_TILES], current.serial));
-      for (int f = 1; f <= 2; f++)
-        if ((allowed & f) != 0)
+      for (int f = 0; f < RESULT_FILES; f++)
+        if ((allowed & (1 << f)) != 0)
           fail($sformatf("tile %0d of case %s (serial %0d) pixel %0d at cycle %0d: expected %04h (%s) got %04h",
                          current.tile % MAX_TILES, case_name[current.tile / MAX_TILES], current.serial,
-                         mismatch_pixel[f], mismatch_cycle[f], mismatch_expected[f], result_file_name(f),
+                         mismatch_pixel[f], mismatch_cycle[f], mismatch_expected[f], result_file_name(1 << f),
                          mismatch_got[f]));
       if (allowed == 0)
         fail($sformatf("tile %0d of case %s (serial %0d) has no result that its table timing allows",
@@ -862,13 +959,12 @@ module tree_aggregator_tb;
         if (!in_burst) begin
           in_burst = 1'b1;
           burst_count = 0;
-          match_base = 1'b1;
-          match_alt = 1'b1;
           current_known = expected.size() > 0;
           if (!current_known) begin
             fail("disp_valid with no tile in flight");
           end else begin
             current = expected.pop_front();
+            matched = files_present(current.tile / MAX_TILES);
             if (current.serial < MAX_SERIAL) begin
               first_out_at[current.serial] = cycle;
               latency_of[current.serial] = int'(cycle - current.last_cost);
@@ -896,20 +992,14 @@ module tree_aggregator_tb;
           fail($sformatf("disp_data is unknown (%h) in word %0d of a burst", word, burst_count));
         if (current_known && burst_count < TILE_PIXELS) begin
           index = current.tile * TILE_PIXELS + burst_count;
-          if (word !== disp_memory[index] && match_base) begin
-            match_base = 1'b0;
-            mismatch_pixel[FILE_BASE] = burst_count;
-            mismatch_expected[FILE_BASE] = disp_memory[index];
-            mismatch_got[FILE_BASE] = word;
-            mismatch_cycle[FILE_BASE] = cycle;
-          end
-          if ((!case_has_alt[current.tile / MAX_TILES] || word !== disp_alt_memory[index]) && match_alt) begin
-            match_alt = 1'b0;
-            mismatch_pixel[FILE_ALT] = burst_count;
-            mismatch_expected[FILE_ALT] = disp_alt_memory[index];
-            mismatch_got[FILE_ALT] = word;
-            mismatch_cycle[FILE_ALT] = cycle;
-          end
+          for (int f = 0; f < RESULT_FILES; f++)
+            if ((matched & (1 << f)) != 0 && word !== result_word(1 << f, index)) begin
+              matched = matched & ~(1 << f);
+              mismatch_pixel[f] = burst_count;
+              mismatch_expected[f] = result_word(1 << f, index);
+              mismatch_got[f] = word;
+              mismatch_cycle[f] = cycle;
+            end
         end
         burst_count++;
         if (burst_count == TILE_PIXELS && current_known)
@@ -1042,6 +1132,19 @@ module tree_aggregator_tb;
     table_shadow_id = 0;
   endfunction
 
+  // CONTROL.ROUNDING as the APB side holds it, and the value that the next commit writes
+  bit rounding_shadow;
+  bit commit_rounding;
+
+  function automatic void reset_apb_shadow();
+    reset_table_shadow();
+    rounding_shadow = 1'b1;
+  endfunction
+
+  function automatic logic [31:0] control_word();
+    return rounding_shadow ? ROUNDING_BIT : 32'h0;
+  endfunction
+
   task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
     logic [31:0] read_data;
     bit error;
@@ -1109,12 +1212,17 @@ module tree_aggregator_tb;
   // Commit, giving the cycle at which the write completed and the wait cycles
   task automatic commit(output int done, output int waits);
     logic [31:0] read_data;
+    logic [31:0] data;
     bit error;
-    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, read_data, error, waits);
+    bit rounding;
+    rounding = commit_rounding;
+    data = (random_word() & 32'hFFFF_FFFC) | {30'd0, rounding, 1'b1};
+    apb_transfer(1'b1, ADDRESS_CONTROL, data, read_data, error, waits);
     if (error)
       fail("COMMIT write completed in error");
     done = apb_done_cycle;
-    add_table_event(done, done, table_shadow_id);
+    rounding_shadow = rounding;
+    add_table_event(done, done, table_shadow_id, rounding);
   endtask
 
   task automatic wait_commit_idle();
@@ -1261,7 +1369,7 @@ module tree_aggregator_tb;
     rst_n = 1'b0;
     rst_n_fall_cycle = cycle;
     flush_streams();
-    add_table_event(cycle, cycle, 0);
+    add_table_event(cycle, cycle, 0, 1);
   endtask
 
   task automatic core_reset_rise(input real fraction);
@@ -1286,7 +1394,7 @@ module tree_aggregator_tb;
       #(fraction * pclk_period_ns);
     end
     presetn = 1'b0;
-    reset_table_shadow();
+    reset_apb_shadow();
   endtask
 
   task automatic apb_reset_rise(input real fraction);
@@ -1316,8 +1424,8 @@ module tree_aggregator_tb;
     presetn = 1'b0;
     rst_n_fall_cycle = cycle;
     flush_streams();
-    add_table_event(cycle, cycle, 0);
-    reset_table_shadow();
+    add_table_event(cycle, cycle, 0, 1);
+    reset_apb_shadow();
     fork
       begin
         #(RESET_CYCLES * clk_period_ns);
@@ -1336,7 +1444,7 @@ module tree_aggregator_tb;
   // The busy bits are left out, because traffic or a commit may already have started
   task automatic check_reset_registers(input bit check_tree);
     apb_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
-    apb_read_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_read_check(ADDRESS_CONTROL, control_word(), 32'hFFFF_FFFF, 1'b0);
     apb_read_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFC, 1'b0);
     if (check_tree)
       apb_read_check(ADDRESS_TREE, 32'h0, 32'hFFFF_FFFF, 1'b0);
@@ -1876,16 +1984,22 @@ module tree_aggregator_tb;
     int waits;
     int high;
     int files;
+    int new_file;
     int count;
     real settle;
 
     load_case(0, "table_switch");
-    if (case_tiles[0] == 0 || !case_has_alt[0]) begin
-      fail("the reset sweep needs case table_switch with an alternate table");
+    if (case_tiles[0] == 0 || !case_has_alt[0] || !case_has_truncated[0]) begin
+      fail("the reset sweep needs case table_switch with an alternate table and truncated results");
       return;
     end
     ensure_case_table(0);
+
+    // The commits truncate, so that a tile shows whether the core's rounding came back from the reset with its
+    // table
     write_table(alt_table_id(0));
+    commit_rounding = 1'b0;
+    new_file = file_of_setting(tile_id(0, 0), alt_table_id(0), 0);
     settle = real'(COMMIT_PCLK_MAX + 1) * pclk_period_ns / clk_period_ns;
     high = int'(2.0 * pclk_period_ns / clk_period_ns + settle) + 12;
     count = 0;
@@ -1917,11 +2031,11 @@ module tree_aggregator_tb;
       // A commit that completes while rst_n is low reaches the core after the reset, and one that has had the
       // time to finish before the reset is lost
       if (fall < done)
-        files = FILE_ALT;
+        files = new_file;
       else if (real'(fall - done) > settle)
         files = FILE_BASE;
       else
-        files = FILE_ALT | FILE_BASE;
+        files = new_file | FILE_BASE;
       queue_tiles(0, count % case_tiles[0], 1, check_files(files));
       count++;
       wait_drained(4 * TILE_BEATS);
@@ -1948,8 +2062,8 @@ module tree_aggregator_tb;
     int count;
 
     load_case(0, "table_switch");
-    if (case_tiles[0] == 0 || !case_has_alt[0]) begin
-      fail("the reset sweep needs case table_switch with an alternate table");
+    if (case_tiles[0] == 0 || !case_has_alt[0] || !case_has_truncated[0]) begin
+      fail("the reset sweep needs case table_switch with an alternate table and truncated results");
       return;
     end
     ensure_case_table(0);
@@ -1966,7 +2080,8 @@ module tree_aggregator_tb;
     count = 0;
     for (int delay = -1; delay <= high; delay += (delay < 0 ? 1 : sweep_step)) begin
       id = (id == case_table_id(0)) ? alt_table_id(0) : case_table_id(0);
-      new_file = id == alt_table_id(0) ? FILE_ALT : FILE_BASE;
+      commit_rounding = 1'(random_range(0, 1));
+      new_file = file_of_setting(tile_id(0, 0), id, commit_rounding);
       serial = cost_serial;
       queue_tiles(0, (count + 1) % tiles, 1, check_rule(RULE_EITHER, new_file));
       count++;
@@ -1988,7 +2103,7 @@ module tree_aggregator_tb;
             wait (apb_penable);
             #(0.3 * pclk_period_ns);
             presetn = 1'b0;
-            reset_table_shadow();
+            reset_apb_shadow();
           end else begin
             wait (commit_returned);
             wait_cycles(delay);
@@ -2003,11 +2118,11 @@ module tree_aggregator_tb;
         end
       join
 
-      // A commit write caught by the reset completes after it with the reset table, and a commit that has had
-      // the time to finish before the reset holds
+      // A commit write caught by the reset completes after it with the reset table and its own rounding, and a
+      // commit that has had the time to finish before the reset holds
       if (fall < done) begin
         rule = RULE_NEW;
-        new_file = FILE_BASE;
+        new_file = file_of_setting(tile_id(0, 0), 0, commit_rounding);
       end else if (real'(fall - done) > settle) begin
         rule = RULE_NEW;
       end else begin
@@ -2015,10 +2130,11 @@ module tree_aggregator_tb;
       end
       expected_fix(serial + 1, check_rule(rule, new_file));
       note($sformatf("APB reset %0d cycles after the commit completed: %s allowed", fall - done,
-                     rule == RULE_NEW ? file_names(new_file) : file_names(FILE_BASE | FILE_ALT)));
+                     rule == RULE_NEW ? file_names(new_file) : file_names(new_file | last_file_used)));
       wait_commit_idle();
       reset_table_shadow();
       check_table_registers();
+      apb_read_check(ADDRESS_CONTROL, control_word(), 32'hFFFF_FFFF, 1'b0);
       check_saturation("after an APB reset across a commit and a clear");
       while (!(cost_active && cost_serial == serial + 1))
         @(posedge clk);
@@ -2026,7 +2142,9 @@ module tree_aggregator_tb;
     wait_drained(4 * TILE_BEATS);
     strict_ready = 1'b0;
 
-    // Both resets across a commit always end on the reset table
+    // Both resets across a commit end on the reset table. A truncating commit caught by the APB reset completes
+    // after it, with the reset table and its own rounding, and one that completed before is lost.
+    commit_rounding = 1'b0;
     for (int delay = 0; delay <= high; delay += int'(pclk_period_ns / clk_period_ns)) begin
       write_table(alt_table_id(0));
       fork
@@ -2038,7 +2156,10 @@ module tree_aggregator_tb;
           apb_back_to_back = 1'b1;
         end
       join
-      queue_tiles(0, count % tiles, 1, check_files(FILE_BASE));
+      new_file = done > rst_n_fall_cycle ? file_of_setting(tile_id(0, 0), 0, 0) : FILE_BASE;
+      note($sformatf("both resets %0d cycles after the commit completed: %s allowed", rst_n_fall_cycle - done,
+                     file_names(new_file)));
+      queue_tiles(0, count % tiles, 1, check_files(new_file));
       count++;
       check_reset_registers(1'b1);
       wait_drained(4 * TILE_BEATS);
@@ -2194,7 +2315,7 @@ module tree_aggregator_tb;
   // in four windows of simulation time, so the upward cost adder of every node with children saturates. The bench
   // reads the same windows and times the phase by them. The tiles that stream while a window can reach them are
   // checked for burst length and latency only.
-  localparam int FAULT_WINDOWS = 4;
+  localparam int FAULT_WINDOWS = 6;
   localparam int FAULT_READ_PCLK = 20;
   localparam int FAULT_HOLD_CYCLES = 2000;
   localparam int SATURATION_SET_PCLK = 4;
@@ -2342,6 +2463,34 @@ module tree_aggregator_tb;
     note($sformatf("APB resets over a held flag, data edge and SATURATION of reads from edge 1 to 6:%s", map));
   endtask
 
+  // A clear whose write completes at edge W, with presetn falling at the given fraction of the cycle from W to
+  // W + 1, so that the request rises at W and the reset clears it at W + 1. The interface's section "Saturation
+  // status" says that a handshake cut short by the reset has reached the core, so the flags are clear, the bit
+  // reads 0 from the first cycle after the reset on and no flag sets it again.
+  task automatic clear_cut_in_its_cycle(input int window, input real fraction);
+    int written;
+    queue_fault_tiles(window, 2);
+    set_by_fault(window);
+    drain_holding(1'b1, $sformatf("while the tiles of fault window %0d drain", window + 1));
+    apb_write_check(ADDRESS_STATUS, random_word() | SATURATION_BIT, 1'b0);
+    written = pclk_cycle;
+    #(fraction * pclk_period_ns - DRIVE_DELAY_NS);
+    presetn = 1'b0;
+    reset_apb_shadow();
+    if (pclk_cycle != written)
+      fail($sformatf("presetn fell %0d pclk edges after the clear's completing edge, not within the cycle it starts",
+                     pclk_cycle - written));
+    repeat (APB_RESET_CYCLES) @(posedge pclk);
+    #(fraction * pclk_period_ns);
+    presetn = 1'b1;
+    presetn_rise_pclk = pclk_cycle;
+    apb_back_to_back = 1'b1;
+    expect_saturation(1'b0, $sformatf("in the first cycle after an APB reset %0.1f of a cycle after a clear's write",
+                                      fraction));
+    hold_saturation(1'b0, FAULT_HOLD_CYCLES, $sformatf("after an APB reset %0.1f of a cycle after a clear's write",
+                                                      fraction));
+  endtask
+
   task automatic run_saturation_fault();
     int register;
     logic [31:0] value;
@@ -2432,12 +2581,313 @@ module tree_aggregator_tb;
     expect_saturation(1'b0, "in the first cycle after an APB reset that cut a clear short");
     hold_saturation(1'b0, FAULT_HOLD_CYCLES, "after an APB reset that cut a clear short");
 
+    // An APB reset in the pclk cycle that the clear's completing edge starts, early and late in that cycle
+    clear_cut_in_its_cycle(4, 0.1);
+    clear_cut_in_its_cycle(5, 0.9);
+
     // Both resets, so that the register checks that follow start as after power-on
     both_resets();
     wait_pclk(APB_RESET_WAIT_PCLK + 2);
     note($sformatf("saturation phase over at %0.1f ns, %0d tiles unchecked", $realtime, tiles_unchecked));
   endtask
 
+  // CONTROL.ROUNDING
+  // Each tile is aggregated with the rounding of the commit whose table it uses, in both passes, so the table
+  // events carry the rounding and every verdict picks among the case's rounded and truncated results.
+  localparam int ROUNDING_COMMITS = 6;
+
+  // Commits a table and a rounding, waits until the core has them, and reads CONTROL back
+  task automatic commit_setting(input int id, input bit rounding);
+    int done;
+    int waits;
+    if (table_shadow_id != id)
+      write_table(id);
+    commit_rounding = rounding;
+    commit(done, waits);
+    wait_commit_idle();
+    apb_read_check(ADDRESS_CONTROL, control_word(), 32'hFFFF_FFFF, 1'b0);
+  endtask
+
+  task automatic one_tile(input int tile, input int files);
+    queue_tiles(0, tile, 1, check_files(files));
+    wait_drained(4 * TILE_BEATS);
+  endtask
+
+  // An APB read of CONTROL that starts in the first pclk cycle after rst_n has risen
+  task automatic first_control_read(input string where);
+    @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    apb_back_to_back = 1'b1;
+    apb_read_check(ADDRESS_CONTROL, control_word(), 32'hFFFF_FFFF, 1'b0);
+    note($sformatf("CONTROL read %h in the first pclk cycle %s", control_word(), where));
+  endtask
+
+  // Both settings, with CONTROL writes that do not commit and commits that wait
+  task automatic rounding_settings();
+    int done;
+    int waits;
+
+    apb_read_check(ADDRESS_CONTROL, ROUNDING_BIT, 32'hFFFF_FFFF, 1'b0);
+    one_tile(0, FILE_BASE);
+    commit_setting(case_table_id(0), 1'b0);
+    one_tile(1, FILE_BASE_TRUNCATED);
+    commit_setting(alt_table_id(0), 1'b0);
+    one_tile(2, FILE_ALT_TRUNCATED);
+    commit_setting(alt_table_id(0), 1'b1);
+    one_tile(3, FILE_ALT);
+
+    // CONTROL writes with COMMIT at 0 keep ROUNDING, whatever bit 1 holds
+    commit_setting(case_table_id(0), 1'b0);
+    apb_write_check(ADDRESS_CONTROL, (random_word() & 32'hFFFF_FFFC) | ROUNDING_BIT, 1'b0);
+    apb_back_to_back = 1'b1;
+    apb_read_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    one_tile(4, FILE_BASE_TRUNCATED);
+    commit_setting(case_table_id(0), 1'b1);
+    apb_write_check(ADDRESS_CONTROL + 12'(random_range(0, 3)), random_word() & 32'hFFFF_FFFC, 1'b0);
+    apb_back_to_back = 1'b1;
+    apb_read_check(ADDRESS_CONTROL, ROUNDING_BIT, 32'hFFFF_FFFF, 1'b0);
+    one_tile(5, FILE_BASE);
+
+    // A commit that waits for COMMIT_BUSY takes bit 1 of its own data when it completes
+    for (int i = 0; i < 2; i++) begin
+      commit_rounding = 1'(i);
+      commit(done, waits);
+      commit_rounding = 1'(1 - i);
+      apb_back_to_back = 1'b1;
+      commit(done, waits);
+      if (waits == 0)
+        fail("a commit while COMMIT_BUSY is 1 did not wait");
+      apb_back_to_back = 1'b1;
+      apb_read_check(ADDRESS_CONTROL, control_word(), 32'hFFFF_FFFF, 1'b0);
+      wait_commit_idle();
+      one_tile(i, i == 0 ? FILE_BASE : FILE_BASE_TRUNCATED);
+    end
+  endtask
+
+  // Commits that flip the rounding while tiles stream back to back, placed by the pair end of one tile: before
+  // it, just after the upward pass has taken its copy, between the passes' copies, just after the downward
+  // pass's copy, deep in the tile, and inside the window where either setting may be used. Commits 2 and 4 also
+  // change the table. The event rule gives the verdict, and each placement is checked, so that a commit that
+  // lands elsewhere cannot pass unseen.
+  task automatic rounding_in_flight();
+    int offsets [ROUNDING_COMMITS];
+    int done_at [ROUNDING_COMMITS];
+    int first;
+    int serial;
+    int target;
+    int done;
+    int waits;
+    int id;
+    int distance;
+    int changes;
+    int used [2];
+    bit rounding;
+    string line;
+
+    offsets = '{-200, 40, 400, 560, 1800, 0};
+    offsets[ROUNDING_COMMITS - 1] = random_range(-TABLE_WINDOW + 4, TABLE_WINDOW - 4);
+    commit_setting(case_table_id(0), 1'b1);
+    id = case_table_id(0);
+    rounding = 1'b1;
+    strict_ready = 1'b1;
+    hold_costs_for_lead();
+    first = next_serial;
+    for (int i = 0; i <= ROUNDING_COMMITS; i++)
+      queue_tiles(0, i % case_tiles[0], 1, check_events());
+    for (int i = 0; i < ROUNDING_COMMITS; i++) begin
+      serial = first + i;
+      rounding = !rounding;
+      if (i == 2 || i == 4) begin
+        id = id == case_table_id(0) ? alt_table_id(0) : case_table_id(0);
+        write_table(id);
+      end
+      if (first_cost_known[serial] && cost_serial >= serial)
+        target = first_cost_at[serial] + PAIR_BEATS - 1 + offsets[i];
+      else if (i > 0 && first_cost_known[serial - 1])
+        target = first_cost_at[serial - 1] + TILE_BEATS + PAIR_BEATS - 1 + offsets[i];
+      else
+        target = cost_not_before + PAIR_BEATS - 1 + offsets[i];
+      while (cycle + int'(2.0 * pclk_period_ns / clk_period_ns) < target)
+        @(posedge clk);
+      commit_rounding = rounding;
+      commit(done, waits);
+      done_at[i] = done;
+    end
+    wait_drained(int'(ROUNDING_COMMITS + 3) * TILE_BEATS);
+    strict_ready = 1'b0;
+
+    line = "";
+    used = '{0, 0};
+    for (int i = 0; i <= ROUNDING_COMMITS; i++)
+      if (rounding_used_of[first + i] >= 0)
+        used[rounding_used_of[first + i]]++;
+    for (int i = 0; i < ROUNDING_COMMITS; i++) begin
+      distance = done_at[i] - pair_end_of[first + i];
+      line = {line, $sformatf(" %0d:%0d", distance, rounding_used_of[first + i])};
+      if (distance < offsets[i] - 12 || distance > offsets[i] + 40)
+        fail($sformatf("commit %0d completed %0d cycles from the pair end of its tile, planned %0d", i, distance,
+                       offsets[i]));
+    end
+    note($sformatf("commits from the pair ends of tiles 0 to %0d, and the rounding that each tile used:%s",
+                   ROUNDING_COMMITS - 1, line));
+
+    // A tile that runs right behind one with the other rounding, the next tile's first pair at most a few cycles
+    // more than a pair after the last cost beat, must not pass its rounding to the earlier tile's last products
+    changes = 0;
+    for (int i = 0; i < ROUNDING_COMMITS; i++)
+      if (pair_end_of[first + i + 1] - last_cost_of[first + i] <= PAIR_BEATS + 4
+          && rounding_used_of[first + i] >= 0 && rounding_used_of[first + i + 1] >= 0
+          && rounding_used_of[first + i] != rounding_used_of[first + i + 1])
+        changes++;
+    note($sformatf("%0d changes of rounding between tiles at full rate", changes));
+    if (changes == 0)
+      fail("no tile ran right behind one with the other rounding");
+    if (used[0] == 0 || used[1] == 0)
+      fail($sformatf("tiles in flight used rounding 0 %0d times and rounding 1 %0d times", used[0], used[1]));
+  endtask
+
+  // Each reset alone and both together while ROUNDING is 0
+  task automatic rounding_resets();
+    int done;
+    int waits;
+
+    // An APB reset alone returns ROUNDING to 1, but the core keeps truncating until the next commit
+    commit_setting(case_table_id(0), 1'b0);
+    queue_tiles(0, 1, 2, check_files(FILE_BASE_TRUNCATED));
+    wait (cost_active);
+    wait_cycles(random_range(PAIR_BEATS, TILE_BEATS));
+    apb_reset();
+    apb_back_to_back = 1'b1;
+    apb_read_check(ADDRESS_CONTROL, ROUNDING_BIT, 32'hFFFF_FFFF, 1'b0);
+    apb_write_check(ADDRESS_CONTROL, random_word() & 32'hFFFF_FFFC, 1'b0);
+    apb_back_to_back = 1'b1;
+    apb_read_check(ADDRESS_CONTROL, ROUNDING_BIT, 32'hFFFF_FFFF, 1'b0);
+    check_table_registers();
+    wait_drained(5 * TILE_BEATS);
+
+    // A truncating commit as the first access after an APB reset
+    commit_setting(case_table_id(0), 1'b1);
+    apb_reset();
+    apb_back_to_back = 1'b1;
+    commit_rounding = 1'b0;
+    commit(done, waits);
+    wait_commit_idle();
+    apb_read_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    one_tile(3, FILE_BASE_TRUNCATED);
+
+    // A core reset alone takes the core back to rounding, though CONTROL still reads 0, until a commit applies
+    // the truncation again
+    commit_setting(case_table_id(0), 1'b0);
+    queue_tiles(0, 4, 1, check_events());
+    wait (cost_active);
+    wait_cycles(random_range(10, TILE_BEATS));
+    fork
+      core_reset();
+      begin
+        wait (!rst_n);
+        queue_tiles(0, 5, 1, check_files(FILE_BASE));
+      end
+    join
+    first_control_read("after a core reset alone");
+    wait_drained(4 * TILE_BEATS);
+    commit_setting(case_table_id(0), 1'b0);
+    one_tile(0, FILE_BASE_TRUNCATED);
+
+    // A truncating commit as the first access after a core reset
+    commit_setting(case_table_id(0), 1'b1);
+    fork
+      core_reset();
+      begin
+        wait (!rst_n);
+        queue_tiles(0, 2, 1, check_files(FILE_BASE_TRUNCATED));
+      end
+    join
+    @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    apb_back_to_back = 1'b1;
+    commit_rounding = 1'b0;
+    commit(done, waits);
+    if (waits != 0)
+      fail($sformatf("a commit in the first pclk cycle after a core reset waited %0d cycles", waits));
+    wait_commit_idle();
+    wait_drained(4 * TILE_BEATS);
+
+    // Both resets in traffic end on the reset table with rounding
+    commit_setting(alt_table_id(0), 1'b0);
+    queue_tiles(0, 3, 1, check_events());
+    wait (cost_active);
+    wait_cycles(random_range(10, TILE_BEATS));
+    fork
+      both_resets();
+      begin
+        wait (!rst_n);
+        queue_tiles(0, 4, 1, check_files(FILE_BASE));
+      end
+    join
+    apb_back_to_back = 1'b1;
+    apb_read_check(ADDRESS_CONTROL, ROUNDING_BIT, 32'hFFFF_FFFF, 1'b0);
+    check_reset_registers(1'b1);
+    wait_drained(4 * TILE_BEATS);
+  endtask
+
+  // The rounding phases run on case table_switch, whose tiles must tell the two roundings apart under both tables
+  function automatic bit rounding_case_ready();
+    int differ;
+    if (case_tiles[0] < ROUNDING_COMMITS || !case_has_alt[0] || !case_has_truncated[0]) begin
+      fail($sformatf("the rounding phases need case table_switch with %0d tiles, an alternate table and truncated results",
+                     ROUNDING_COMMITS));
+      return 1'b0;
+    end
+    for (int tile = 0; tile < case_tiles[0]; tile++) begin
+      differ = 0;
+      for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
+        if (disp_memory[tile * TILE_PIXELS + pixel] !== disp_truncated_memory[tile * TILE_PIXELS + pixel])
+          differ++;
+        if (disp_alt_memory[tile * TILE_PIXELS + pixel] !== disp_alt_truncated_memory[tile * TILE_PIXELS + pixel])
+          differ += 1 << 16;
+      end
+      if (differ[15:0] == 0 || differ[31:16] == 0)
+        fail($sformatf("tile %0d of case table_switch has the same results under both roundings", tile));
+    end
+    strict_ready = 1'b0;
+    set_gaps(0, 1, 0, 0, 0, 1);
+    return 1'b1;
+  endfunction
+
+  // Both settings and commits while tiles stream, after the table switch run
+  task automatic run_rounding_streams();
+    int first;
+    int rounded;
+    int truncated;
+    first = tiles_checked;
+    rounded = tiles_on_rounding[1];
+    truncated = tiles_on_rounding[0];
+    if (!rounding_case_ready())
+      return;
+    ensure_case_table(0);
+    note("rounding: both settings");
+    rounding_settings();
+    note("rounding: commits while tiles stream");
+    rounding_in_flight();
+    if (tiles_checked - first != 8 + ROUNDING_COMMITS + 1)
+      fail($sformatf("%0d of %0d tiles checked in the rounding phases", tiles_checked - first,
+                     8 + ROUNDING_COMMITS + 1));
+    note($sformatf("rounding phases: %0d tiles rounded and %0d truncated", tiles_on_rounding[1] - rounded,
+                   tiles_on_rounding[0] - truncated));
+  endtask
+
+  // Each reset while ROUNDING is 0, after the reset scenarios
+  task automatic run_rounding_resets();
+    int first;
+    first = tiles_checked;
+    if (!rounding_case_ready())
+      return;
+    note("rounding: resets while ROUNDING is 0");
+    rounding_resets();
+    if (tiles_checked - first != 7)
+      fail($sformatf("%0d of 7 tiles checked in the rounding phase", tiles_checked - first));
+  endtask
+
   // Register map, errors, commit waits and random accesses
   task automatic run_apb();
     int start_pclk;
@@ -2494,7 +2944,7 @@ module tree_aggregator_tb;
     apb_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
     apb_read_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     apb_read_check(ADDRESS_TREE, 32'h0, 32'hFFFF_FFFF, 1'b0);
-    apb_read_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_read_check(ADDRESS_CONTROL, control_word(), 32'hFFFF_FFFF, 1'b0);
     check_table_registers();
 
     // COMMIT_BUSY clears within its bound
@@ -2543,7 +2993,7 @@ module tree_aggregator_tb;
     // Random accesses against the shadow
     for (int i = 0; i < 300; i++) begin
       apb_back_to_back = chance(30);
-      case (random_range(0, 10))
+      case (random_range(0, 11))
         0, 1: begin
           register = random_range(0, TABLE_REGISTERS - 1);
           value = random_word();
@@ -2567,16 +3017,19 @@ module tree_aggregator_tb;
             apb_write_check(address, random_word(), 1'b1);
         end
         8: begin
-          apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, read_data, error, waits);
+          value = random_word() | 32'h1;
+          apb_transfer(1'b1, ADDRESS_CONTROL, value, read_data, error, waits);
           if (error)
             fail("COMMIT write in error");
-          add_table_event(apb_done_cycle, apb_done_cycle, table_shadow_id);
+          rounding_shadow = value[1];
+          add_table_event(apb_done_cycle, apb_done_cycle, table_shadow_id, value[1]);
         end
         9: begin
           value = random_word();
           apb_write_check(ADDRESS_STATUS + 12'(random_range(0, 3)), value, !value[8]);
         end
-        default: apb_read_check(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
+        10: apb_write_check(ADDRESS_CONTROL + 12'(random_range(0, 3)), random_word() & 32'hFFFF_FFFE, 1'b0);
+        default: apb_read_check(ADDRESS_CONTROL, control_word(), 32'hFFFF_FFFF, 1'b0);
       endcase
     end
     wait_commit_idle();
@@ -2634,11 +3087,11 @@ module tree_aggregator_tb;
       "workload": watchdog_cycles = 40000;
       "slow_luma": watchdog_cycles = 40000;
       "builder_worst": watchdog_cycles = 20000 * MAX_TILES;
-      "table_switch": watchdog_cycles = 60000;
+      "table_switch": watchdog_cycles = 160000;
       "resets": watchdog_cycles = 2000000;
       "backpressure": watchdog_cycles = 80000;
       "degenerate": watchdog_cycles = 90000;
-      "apb": watchdog_cycles = 120000;
+      "apb": watchdog_cycles = 160000;
       "random": watchdog_cycles = 150000;
       default: watchdog_cycles = 1000;
     endcase
@@ -2676,10 +3129,16 @@ module tree_aggregator_tb;
     saturation_reads = 0;
     workload_done = 1'b0;
     tiles_unchecked = 0;
+    tiles_on_rounding = '{0, 0};
+    foreach (pair_end_of[i])
+      pair_end_of[i] = -1;
+    foreach (rounding_used_of[i])
+      rounding_used_of[i] = -1;
     apb_idle_clear_bit = 1'b0;
     set_gaps(0, 1, 0, 0, 0, 1);
-    reset_table_shadow();
-    add_table_event(0, 0, 0);
+    reset_apb_shadow();
+    commit_rounding = 1'b1;
+    add_table_event(0, 0, 0, 1);
 
     rst_n = 1'b0;
     presetn = 1'b0;
@@ -2726,10 +3185,16 @@ module tree_aggregator_tb;
       "workload": run_workload();
       "slow_luma": run_slow_luma();
       "builder_worst": run_builder_worst();
-      "table_switch": run_table_switch();
+      "table_switch": begin
+        run_table_switch();
+        run_rounding_streams();
+      end
       "resets": begin
         case (part)
-          1: run_resets_scenarios();
+          1: begin
+            run_resets_scenarios();
+            run_rounding_resets();
+          end
           2: run_resets_core_sweep();
           default: run_resets_apb_sweep();
         endcase
diff --git a/tests/unit/aggregation_runs.txt b/tests/unit/aggregation_runs.txt
index 9ea5618..ffc0e54 100644
--- a/tests/unit/aggregation_runs.txt
+++ b/tests/unit/aggregation_runs.txt
@@ -8,6 +8,7 @@
 +test=late_tree +seed=2 +tiles=8
 +test=table +seed=1 +tiles=12
 +test=table +seed=2 +tiles=12
++test=table +seed=3 +tiles=12 +rounding=0
 +test=ties +seed=1 +tiles=6
 +test=extreme +seed=1 +tiles=4
 +test=planes +seed=1 +tiles=6
@@ -21,6 +22,8 @@
 +test=case +case=tests/cases/short
 +test=case +case=tests/cases/table_switch
 +test=case +case=tests/cases/table_switch +alternate
++test=case +case=tests/cases/table_switch +rounding=0
++test=case +case=tests/cases/table_switch +alternate +rounding=0
 +test=arithmetic +seed=1
 +test=clips +seed=1 +tiles=8
 +test=clips +seed=2 +tiles=8
diff --git a/tests/unit/aggregation_tb.sv b/tests/unit/aggregation_tb.sv
index bcf6ecf..130f4cb 100644
--- a/tests/unit/aggregation_tb.sv
+++ b/tests/unit/aggregation_tb.sv
@@ -56,6 +56,7 @@ module aggregation_tb;
   logic [1:0][7:0]        core_order_addr;
   logic [1:0][31:0]       order_rdata;
   logic [255:0]           pending_table;
+  logic                   pending_rounding;
   logic                   core_busy;
   logic [1:0]             raw_cost_ce;
   logic [1:0]             raw_cost_we;
@@ -104,6 +105,7 @@ module aggregation_tb;
     .core_order_addr     (core_order_addr),
     .order_rdata         (order_rdata),
     .pending_table       (pending_table),
+    .pending_rounding    (pending_rounding),
     .core_busy           (core_busy),
     .raw_cost_ce         (raw_cost_ce),
     .raw_cost_we         (raw_cost_we),
@@ -435,8 +437,11 @@ module aggregation_tb;
     return (value > 65535) ? 65535 : value;
   endfunction
 
+  // The rounding stays fixed for a whole run, from +rounding (1 unless given), so that no two tiles in a row differ
+  int rounding;
+
   function automatic int product(input int similarity, input int value);
-    return (similarity * value + 128) / 256;
+    return (similarity * value + 128 * rounding) / 256;
   endfunction
 
   function automatic void make_expected(input int tile, input logic [255:0] entries);
@@ -528,7 +533,7 @@ module aggregation_tb;
     $readmemh({directory, "/cost.hex"}, case_cost);
     $readmemh({directory, "/tree.hex"}, case_tree);
     $readmemh({directory, alternate ? "/table_alt.hex" : "/table.hex"}, case_table);
-    $readmemh({directory, alternate ? "/disp_alt.hex" : "/disp.hex"}, case_disp);
+    $readmemh({directory, alternate ? "/disp_alt" : "/disp", rounding == 0 ? "_truncated.hex" : ".hex"}, case_disp);
     for (int t = 0; t < count; t++) begin
       bit         in_tree [512];
       logic [4:0] weight [512];
@@ -1068,6 +1073,8 @@ module aggregation_tb;
     if (!$value$plusargs("test=%s", test_name)) test_name = "random";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("tiles=%d", tiles)) tiles = 6;
+    if (!$value$plusargs("rounding=%d", rounding)) rounding = 1;
+    pending_rounding = rounding[0];
     void'($urandom(seed));
     case_checked = 1'b0;
     initial_table = reset_table();
