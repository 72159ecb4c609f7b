ECO 1: clipped-code event, bench and model changes against release 1.0

--- a/model/dpd_model_pkg.sv
+++ b/model/dpd_model_pkg.sv
@@ -135,15 +135,28 @@
            + longint'(fr) * (((n10 - n00) <<< 10) + longint'(fc) * (n11 - n10 - n01 + n00));
   endfunction
 
-  function automatic bit [13:0] correct(dpd_table tbl, bit [13:0] prev, bit [13:0] cur);
+  // Round to a whole code before saturation
+  function automatic longint corrected_sum(dpd_table tbl, bit [13:0] prev, bit [13:0] cur);
     longint total;
     total = (longint'(cur) <<< 24) + interpolation_sum(tbl, prev, cur) + (longint'(1) <<< 23);
-    total = total >>> 24;
+    return total >>> 24;
+  endfunction
+
+  function automatic bit [13:0] correct(dpd_table tbl, bit [13:0] prev, bit [13:0] cur);
+    longint total;
+    total = corrected_sum(tbl, prev, cur);
     if (total < 0) return 14'd0;
     if (total > longint'(CODE_MAX)) return 14'(CODE_MAX);
     return 14'(total);
   endfunction
 
+  // A sum of exactly 0 or CODE_MAX is not clipped.
+  function automatic bit clipped(dpd_table tbl, bit [13:0] prev, bit [13:0] cur);
+    longint total;
+    total = corrected_sum(tbl, prev, cur);
+    return total < 0 || total > longint'(CODE_MAX);
+  endfunction
+
   // Correct a word of lanes
   function automatic bit [13:0] lane_code(bit [127:0] data, int lane);
     return data[16 * lane +: 14];
@@ -181,6 +194,28 @@
     return correct_word(tbl, data, last_code, lanes);
   endfunction
 
+  // Flag the lanes of a word that clip, as correct_word forms them
+  function automatic bit [MAX_LANES-1:0] clipped_lanes(dpd_table tbl, bit [127:0] data,
+                                                      bit [13:0] last_code, int lanes = MAX_LANES);
+    bit [MAX_LANES-1:0] result;
+    bit [13:0] prev;
+    result = '0;
+    prev = last_code;
+    for (int lane = 0; lane < lanes; lane++) begin
+      result[lane] = clipped(tbl, prev, lane_code(data, lane));
+      prev = lane_code(data, lane);
+    end
+    return result;
+  endfunction
+
+  // Only a word that dac_word corrects can clip.
+  function automatic bit [MAX_LANES-1:0] dac_clipped_lanes(dpd_table tbl, bit [127:0] data, bit valid,
+                                                          bit hold, bit corr_en, bit [13:0] last_code,
+                                                          int lanes = MAX_LANES);
+    if (!valid || hold || !corr_en) return '0;
+    return clipped_lanes(tbl, data, last_code, lanes);
+  endfunction
+
   // Hold the accumulator macros
   bit [63:0] accumulator [ACC_MACROS][ACC_WORDS];
 
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -200,6 +200,8 @@
     localparam int CAP_REALIGNED = 0;
     localparam int DRST_SEEN = 1;
     localparam int BLOCK_DONE = 2;
+    localparam int CODE_CLIPPED = 3;
+    localparam bit [31:0] CLIPPED_BIT = 32'h1 << CODE_CLIPPED;
 
     // Timing of the bench
     localparam int LATENCY = 11;
@@ -210,12 +212,14 @@
     localparam longint HCLK_HALF_PS = 1250;
     localparam longint HCLK_START_PS = 1414;
     localparam longint ADC_LAG = 64;
+    localparam longint CLIP_BOUND_PS = 20 * HCLK_HALF_PS;
     // Keep more history than a block, its solve (up to 32 us) and its apply take together
     localparam int HISTORY = 1048576;
     localparam int SLOTS = 65536;
 
     // Run state
     string test_name = "workload";
+    bit clip_run = 1'b0;
     bit finished = 1'b0;
     int lanes = 8;
     longint samples_checked = 0;
@@ -434,6 +438,8 @@
       bit reverse;
       bit direct;
       bit [127:0] direct_expected;
+      bit clip_expected;
+      bit clip_alternate;
     } expectation_t;
 
     expectation_t in_flight [$];
@@ -467,6 +473,75 @@
       return int'(sample & (HISTORY - 1));
     endfunction
 
+    // Expected CODE_CLIPPED, with times in ps
+    // A clip can reach EVENTS from the dclk edge that shows it on dac_data until the first hclk edge
+    // CLIP_BOUND_PS after that edge. Only the clip phases require the bit to be set, because the
+    // released runs must also pass on release 1.0, which has no such bit.
+    longint clip_clear_ps = 0;
+    longint clip_sure_ps = -1;
+    longint clip_open_ps = -1;
+    longint clip_last_ps = -1;
+    longint drst_fall_ps = -1;
+    longint clip_words = 0;
+    bit clip_set_checked = 1'b0;
+    longint drst_exit_ps = -1;
+
+    // Read $realtime into a variable before scaling it, because Verilator 5.046 was seen to scale
+    // it as a whole number of ns.
+    function longint now_ps();
+      realtime moment;
+      moment = $realtime;
+      return longint'(moment * 1000.0);
+    endfunction
+
+    // First hclk rising edge at or after a time
+    function longint hclk_edge_from(longint time_ps);
+      longint period;
+      period = 2 * HCLK_HALF_PS;
+      return HCLK_START_PS + period * ((time_ps - HCLK_START_PS + period - 1) / period);
+    endfunction
+
+    function void note_clip(longint appear, bit sure);
+      clip_words++;
+      if (sure && appear > clip_clear_ps && drst_fall_ps < appear && clip_sure_ps < 0) clip_sure_ps = appear;
+      if (hclk_edge_from(appear + CLIP_BOUND_PS) >= clip_clear_ps && clip_open_ps < 0) clip_open_ps = appear;
+      clip_last_ps = appear;
+    endfunction
+
+    // A word in a commit window clips for sure only if both CORR_EN values clip it
+    function void note_clip_word(expectation_t entry, bit took_alternate);
+      bit sure;
+      bit possible;
+      sure = entry.clip_expected && entry.clip_alternate;
+      possible = entry.clip_expected || entry.clip_alternate;
+      if (entry.ambiguous) sure = took_alternate ? entry.clip_alternate : entry.clip_expected;
+      if (entry.ambiguous) possible = sure;
+      if (possible) note_clip(now_ps() - dclk_half_ps, sure);
+    endfunction
+
+    // A write of 1 or the end of an hclk reset clears the bit, which a recent clip may set again
+    function void clear_clip(longint at);
+      clip_clear_ps = at;
+      clip_sure_ps = -1;
+      clip_open_ps = (clip_last_ps >= 0 && hclk_edge_from(clip_last_ps + CLIP_BOUND_PS) >= at) ? at - 1 : -1;
+    endfunction
+
+    function void drst_falls(longint at);
+      drst_fall_ps = at;
+      if (clip_sure_ps >= 0 && clip_sure_ps + CLIP_BOUND_PS > at) clip_sure_ps = -1;
+    endfunction
+
+    function void check_clip_read(longint address_time, bit value);
+      bit may_be_set;
+      bit must_be_set;
+      may_be_set = clip_open_ps >= 0 && clip_open_ps < address_time;
+      must_be_set = clip_set_checked && clip_sure_ps >= 0 && address_time >= clip_sure_ps + CLIP_BOUND_PS;
+      if (value && !may_be_set) fail("CODE_CLIPPED set with no clipped code that could have set it");
+      if (!value && must_be_set) begin
+        fail($sformatf("CODE_CLIPPED clear %0d ps after a clipped code reached dac_data", address_time - clip_sure_ps));
+      end
+    endfunction
+
     function void flush_pipeline();
       in_flight.delete();
       last_code = '0;
@@ -481,6 +556,7 @@
     function void accept_word();
       expectation_t entry;
       bit [1:0] flag;
+      bit [MAX_LANES-1:0] clips;
       longint sample;
       flag = (vif.wave_valid && !vif.wave_hold && active_corr) ? 2'd1 : 2'd0;
       if (vif.wave_valid && !vif.wave_hold && corr_window && corr_next != active_corr) flag = 2'd2;
@@ -496,9 +572,14 @@
       entry.alternate = entry.expected;
       entry.window = commit_windows;
       entry.reverse = corr_reverse;
+      clips = (active_corr || corr_window) ? dac_clipped_lanes(table_model, vif.wave_data, 1'b1, vif.wave_hold, 1'b1,
+                                                               last_code, lanes) : '0;
+      entry.clip_expected = active_corr && clips != '0;
+      entry.clip_alternate = entry.clip_expected;
       if (corr_window && corr_next != active_corr) begin
         entry.alternate = dac_word(table_model, vif.wave_data, 1'b1, vif.wave_hold, corr_next, last_code, lanes);
         entry.ambiguous = entry.alternate != entry.expected;
+        entry.clip_alternate = corr_next && clips != '0;
       end
       entry.direct = direct_pending.checked;
       entry.direct_expected = direct_pending.expected;
@@ -515,6 +596,7 @@
 
         // Note the release and the first word that the domain takes after it
         release_cycle = (drst_edges == 1) ? dcycle : release_cycle;
+        drst_exit_ps = (drst_edges == 2) ? now_ps() : drst_exit_ps;
         first_word_cycle = (drst_edges == 3) ? (vif.wave_valid ? dcycle : -1) : first_word_cycle;
         first_word_out = (drst_edges == 3) ? 1'b0 : first_word_out;
 
@@ -578,6 +660,7 @@
           fail($sformatf("directed word of cycle %0d is %h, expected %h", entry.cycle, seen,
                          entry.direct_expected));
         end
+        note_clip_word(entry, match_alternate);
         samples_checked++;
         valid_words_out++;
         first_word_out = first_word_out || entry.cycle == first_word_cycle;
@@ -682,6 +765,8 @@
 
     bit read_phase_open = 1'b0;
     int address_wait = 0;
+    longint address_ps = 0;
+    longint end_ps = 0;
     bit data_phase_started = 1'b0;
     longint transfers = 0;
 
@@ -699,6 +784,14 @@
         if (!vif.hresetn) hrst_edges = 0;
         else if (hrst_edges < 1000) hrst_edges++;
         hclk_in_reset = !vif.hresetn || hrst_edges <= 2;
+        if (hrst_edges == 3) clear_clip(now_ps());
+      end
+    endtask
+
+    task drst_watch_loop();
+      forever begin
+        @(negedge vif.drst_n);
+        drst_falls(now_ps());
       end
     endtask
 
@@ -765,6 +858,7 @@
         #((HCLK_HALF_PS - 100) * 1ps);
         ready = vif.hreadyout;
         @(posedge vif.hclk);
+        address_ps = now_ps();
         if (waited > TRANSFER_LIMIT) fail($sformatf("address phase to %h not taken", address));
         taken = vif.hresetn && ready === 1'b1;
         waited++;
@@ -808,6 +902,15 @@
       end
       read_phase_open = 1'b0;
       data_phase_started = 1'b0;
+      end_ps = now_ps();
+
+      // Hold CODE_CLIPPED to what the clipped codes allow
+      if (result == AHB_OKAY && address == EVENTS_ADDRESS && write && write_data[CODE_CLIPPED]) begin
+        clear_clip(end_ps);
+      end
+      if (result == AHB_OKAY && address == EVENTS_ADDRESS && !write) begin
+        check_clip_read(address_ps, read_data[CODE_CLIPPED]);
+      end
     endtask
 
     task write_register(bit [11:0] address, bit [31:0] data);
@@ -2440,6 +2543,657 @@
       write_register(CTRL_ADDRESS, '0);
       write_register(COMMIT_ADDRESS, 32'hFFFF_FFFF);
       expect_register(COMMIT_ADDRESS, 32'hFFFF_FFFF, '0, "COMMIT after a write");
+      if (clip_run) clip_phases();
+      pass();
+    endtask
+
+    // Clipped codes
+    // Every row has the same nodes in columns 0 to 2 and 28 to 31, so there only the current code
+    // decides a clip. Codes from MID_LOW to MID_HIGH read columns 2 to 28 alone and never clip.
+    localparam int MID_LOW = 1200;
+    localparam int MID_HIGH = 15200;
+    localparam int PROBE_LEAD = 8;
+    localparam int PROBE_TAIL = 8;
+    localparam int PAUSE_TAIL = 120;
+    localparam int PLAIN_WORDS = 2000;
+    localparam longint SILENCE_PS = 2000000;
+
+    localparam int WORD_RANDOM = 0;
+    localparam int WORD_ZERO = 1;
+    localparam int WORD_FULL = 2;
+    localparam int WORD_ALTERNATE = 3;
+    localparam int WORD_LOW = 4;
+    localparam int WORD_HIGH = 5;
+
+    int phase_cycles = 625;
+    longint read_last_clear = -1;
+    longint read_first_set = -1;
+    bit [31:0] events_seen = '0;
+    longint clip_delay_max = 0;
+    int exact_zero = 0;
+    int exact_full = 0;
+    int plain_clips = 0;
+
+    // Plain ends never clip. Code 0 sums to exactly 0, codes up to 528 round to 0, and code 16383
+    // sums to 2^-13 LSB below 16384. Clipping ends add -200 and +200 LSB, so codes below 200 and
+    // above 16183 clip.
+    function node_t end_node(int column, bit clipping);
+      case (column)
+        0: return clipping ? node_t'(-3200) : node_t'(-8);
+        1: return clipping ? node_t'(-3200) : node_t'(-8456);
+        30: return clipping ? node_t'(3200) : node_t'(7);
+        31: return clipping ? node_t'(3200) : node_t'(8);
+        default: return node_t'(0);
+      endcase
+    endfunction
+
+    task load_plain_table();
+      node_table_t nodes;
+      dpd_table image;
+      note("loading a table with plain ends and nodes within +-400 between them");
+      foreach (nodes[row, column]) begin
+        nodes[row][column] = (column >= 3 && column <= 27) ? node_t'(random_range(0, -400, 400)) :
+                             end_node(column, 1'b0);
+      end
+      image = from_nodes(nodes);
+      for (int bank = 0; bank < 2; bank++) begin
+        for (int address = 0; address < BANK_WORDS; address++) begin
+          if (address_column(address) < COLUMNS - 1) table_write_ok(bank, address, word(image, bank, address));
+        end
+      end
+    endtask
+
+    function bit [31:0] node_pair(node_t low, node_t high);
+      return {16'(high), 16'(low)};
+    endfunction
+
+    // Rewrite the words that hold the end nodes of every row
+    task write_ends(bit clipping);
+      int bank;
+      note(clipping ? "table ends that clip codes below 200 and above 16183" : "table ends that never clip");
+      for (int row = 0; row < ROWS; row++) begin
+        bank = node_bank(row);
+        table_write_ok(bank, node_address(row, 0), node_pair(end_node(0, clipping), end_node(1, clipping)));
+        table_write_ok(bank, node_address(row, 1), node_pair(end_node(1, clipping), node(table_model, row, 2)));
+        table_write_ok(bank, node_address(row, 29), node_pair(node(table_model, row, 29), end_node(30, clipping)));
+        table_write_ok(bank, node_address(row, 30), node_pair(end_node(30, clipping), end_node(31, clipping)));
+      end
+    endtask
+
+    // Waveform words
+    function bit [127:0] mid_word();
+      bit [127:0] data;
+      for (int lane = 0; lane < 8; lane++) begin
+        data[16 * lane +: 16] = {2'(random_word(1)), 14'(random_range(1, MID_LOW, MID_HIGH))};
+      end
+      return data;
+    endfunction
+
+    function bit [127:0] set_code(bit [127:0] data, int lane, bit [13:0] code);
+      bit [127:0] result;
+      result = data;
+      result[16 * lane +: 14] = code;
+      return result;
+    endfunction
+
+    function bit [127:0] plain_word(int kind);
+      bit [127:0] data;
+      data = mid_word();
+      for (int lane = 0; lane < 8; lane++) begin
+        case (kind)
+          WORD_RANDOM: data[16 * lane +: 14] = 14'(random_word(1));
+          WORD_ZERO: data[16 * lane +: 14] = 14'd0;
+          WORD_FULL: data[16 * lane +: 14] = 14'd16383;
+          WORD_ALTERNATE: data[16 * lane +: 14] = (lane % 2 == 0) ? 14'd0 : 14'd16383;
+          WORD_LOW: data[16 * lane +: 14] = 14'(random_range(1, 0, 600));
+          default: data[16 * lane +: 14] = 14'(random_range(1, 16000, 16383));
+        endcase
+      end
+      return data;
+    endfunction
+
+    function direct_word_t wave_item(bit [127:0] data, bit valid, bit hold);
+      direct_word_t item;
+      item.data = data;
+      item.valid = valid;
+      item.hold = hold;
+      item.checked = 1'b0;
+      item.expected = '0;
+      return item;
+    endfunction
+
+    // Count the exact sums of 0 and 16383 that the model gives a corrected word
+    function void count_exact(bit [127:0] data, bit [13:0] last);
+      bit [13:0] previous;
+      longint total;
+      previous = last;
+      for (int lane = 0; lane < lanes; lane++) begin
+        total = corrected_sum(table_model, previous, lane_code(data, lane));
+        exact_zero += (total == 0) ? 1 : 0;
+        exact_full += (total == CODE_MAX) ? 1 : 0;
+        plain_clips += (total < 0 || total > CODE_MAX) ? 1 : 0;
+        previous = lane_code(data, lane);
+      end
+    endfunction
+
+    task wait_words_sent();
+      while (direct_words.size() > 0) @(posedge vif.dclk);
+      wait_dclk(4);
+    endtask
+
+    // Read EVENTS, checked against the clipped codes, and note the last clear and first set reads.
+    // With a time, the read's address phase is sampled on the hclk edge at that time.
+    task read_events(longint address_time);
+      while (address_time > 0 && now_ps() < address_time - 2 * HCLK_HALF_PS) @(posedge vif.hclk);
+      read_register(EVENTS_ADDRESS, events_seen);
+      if (address_time > 0 && address_ps != address_time) fail("EVENTS read missed its hclk edge");
+      if (events_seen[CODE_CLIPPED] && read_first_set < 0) read_first_set = address_ps;
+      if (!events_seen[CODE_CLIPPED] && read_first_set < 0) read_last_clear = address_ps;
+    endtask
+
+    task poll_events(longint stop_ps);
+      while (now_ps() < stop_ps) read_events(0);
+    endtask
+
+    // Read EVENTS while the queued words drain, and until the last of them could have set the bit
+    task poll_while_sending();
+      while (direct_words.size() > 0) read_events(0);
+      poll_events(now_ps() + (LATENCY + 2) * 2 * dclk_half_ps + CLIP_BOUND_PS + 4 * HCLK_HALF_PS);
+    endtask
+
+    // Wait until the traffic has clipped a code long enough ago that the bit must be set
+    task wait_clip_sure(int limit);
+      int waited;
+      waited = 0;
+      while (!(clip_sure_ps >= 0 && now_ps() >= clip_sure_ps + CLIP_BOUND_PS) && waited < limit) begin
+        @(posedge vif.dclk);
+        waited++;
+      end
+      if (waited >= limit) fail("the traffic clipped no code");
+    endtask
+
+    function longint common_divisor(longint a, longint b);
+      longint x;
+      longint y;
+      longint rest;
+      x = a;
+      y = b;
+      while (y != 0) begin
+        rest = x % y;
+        x = y;
+        y = rest;
+      end
+      return x;
+    endfunction
+
+    // Start on a dclk edge at a fixed phase of hclk, so that trials repeat edge for edge
+    task wait_phase();
+      @(posedge vif.dclk);
+      while (((now_ps() - dclk_half_ps) / (2 * dclk_half_ps)) % phase_cycles != 0) @(posedge vif.dclk);
+    endtask
+
+    // Send a probe word between mid-range words and give the edge that puts it on dac_data.
+    // With zero_before, the word ahead of the probe ends in code 0, the previous code of lane 0.
+    // The words are queued before the mode changes, so that no idle word follows the traffic before
+    // them.
+    task send_probe(bit [127:0] probe, bit aligned, bit zero_before, output longint appear,
+                    input int tail = PROBE_TAIL);
+      bit [127:0] data;
+      while (direct_words.size() > 0) @(posedge vif.dclk);
+      if (aligned) wait_phase();
+      else @(posedge vif.dclk);
+      for (int k = 0; k < PROBE_LEAD - 1; k++) direct_words.push_back(wave_item(mid_word(), 1'b1, 1'b0));
+      data = zero_before ? set_code(mid_word(), lanes - 1, 14'd0) : mid_word();
+      direct_words.push_back(wave_item(data, 1'b1, 1'b0));
+      direct_words.push_back(wave_item(probe, 1'b1, 1'b0));
+      for (int k = 0; k < tail; k++) direct_words.push_back(wave_item(mid_word(), 1'b1, 1'b0));
+      wave_mode = WAVE_DIRECT;
+      appear = now_ps() + (LATENCY + PROBE_LEAD) * 2 * dclk_half_ps;
+    endtask
+
+    // One clipped word: the bit stays clear until the word shows and is set within the bound. One
+    // read is sampled on the last hclk edge at or before the edge that shows the word, and one on the
+    // first hclk edge of the bound.
+    task clip_trial(bit [127:0] probe, bit zero_before, bit clear_after, string what, int tail = PROBE_TAIL);
+      longint appear;
+      longint early_edge;
+      longint bound_edge;
+      longint words_before;
+      words_before = clip_words;
+      read_last_clear = -1;
+      read_first_set = -1;
+      send_probe(probe, 1'b0, zero_before, appear, tail);
+      early_edge = hclk_edge_from(appear - 2 * HCLK_HALF_PS + 1);
+      bound_edge = hclk_edge_from(appear + CLIP_BOUND_PS);
+      poll_events(early_edge - 6 * HCLK_HALF_PS);
+      read_events(early_edge);
+      poll_events(bound_edge - 6 * HCLK_HALF_PS);
+      read_events(bound_edge);
+      read_events(0);
+      if (clip_words != words_before + 1 || clip_last_ps != appear) fail($sformatf("%s: the model clipped %0d words",
+                                                                                what, clip_words - words_before));
+      if (read_first_set < 0) fail($sformatf("%s: CODE_CLIPPED never set", what));
+      clip_delay_max = (read_first_set - appear > clip_delay_max) ? read_first_set - appear : clip_delay_max;
+      note($sformatf("%s: last read clear at %0d ps and first read set at %0d ps after the word shows", what,
+                     read_last_clear - appear, read_first_set - appear));
+      if (clear_after) begin
+        write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+        expect_register(EVENTS_ADDRESS, CLIPPED_BIT, '0, $sformatf("%s: CODE_CLIPPED after clearing", what));
+      end
+    endtask
+
+    // A probe that the model does not clip leaves the bit clear
+    task quiet_trial(bit [127:0] probe, bit zero_before, string what);
+      longint appear;
+      longint words_before;
+      words_before = clip_words;
+      send_probe(probe, 1'b0, zero_before, appear);
+      poll_events(appear + CLIP_BOUND_PS + 4 * HCLK_HALF_PS);
+      if (clip_words != words_before) fail($sformatf("%s: the model clipped the probe", what));
+      note($sformatf("%s: CODE_CLIPPED stayed clear", what));
+    endtask
+
+    // Sustained traffic that never clips, with codes 0 and 16383 corrected and passed on
+    task plain_traffic();
+      bit [127:0] data;
+      bit [13:0] last;
+      bit hold;
+      int pick;
+      longint words_before;
+      note($sformatf("%0d words on the plain table, the last 400 with hold toggling", PLAIN_WORDS));
+      words_before = clip_words;
+      wait_words_sent();
+      wave_mode = WAVE_DIRECT;
+
+      // Start from a held word of zeros, so that the model knows lane 0's previous code
+      direct_words.push_back(wave_item('0, 1'b1, 1'b1));
+      last = '0;
+      for (int k = 0; k < PLAIN_WORDS; k++) begin
+        pick = random_range(0, 0, 9);
+        data = plain_word((pick < 5) ? WORD_RANDOM : pick - 4);
+        hold = (k >= PLAIN_WORDS - 400) && chance(0, 30);
+        if (!hold) count_exact(data, last);
+        direct_words.push_back(wave_item(data, 1'b1, hold));
+        last = lane_code(data, lanes - 1);
+      end
+      poll_while_sending();
+      if (plain_clips > 0) fail($sformatf("the plain table clips %0d codes of the traffic", plain_clips));
+      note($sformatf("the model corrected %0d codes to exactly 0 and %0d to exactly 16383", exact_zero, exact_full));
+      if (exact_zero == 0 || exact_full == 0) fail("the traffic reached neither 0 nor 16383 exactly");
+
+      note("codes 0 and 16383 with correction disabled");
+      set_shadow(control(1'b0, 1'b0, 1'b0, 0, 0), 32'd16, '0, '0);
+      commit();
+      for (int k = 0; k < 200; k++) direct_words.push_back(wave_item(plain_word(WORD_ZERO + k % 5), 1'b1, 1'b0));
+      poll_while_sending();
+      configure(control(1'b1, 1'b0, 1'b0, 0, 0));
+      if (clip_words != words_before) fail("the model clipped words of the plain traffic");
+      expect_register(EVENTS_ADDRESS, CLIPPED_BIT, '0, "CODE_CLIPPED after the plain traffic");
+    endtask
+
+    // Sums just past 0 and 16383 saturate to the same codes as the exact sums before them
+    task boundary_trials();
+      bit [127:0] probe;
+      int lane;
+      lane = random_range(0, 0, lanes - 1);
+      probe = set_code(mid_word(), lane, 14'd0);
+      if (lane > 0) probe = set_code(probe, lane - 1, 14'd0);
+      quiet_trial(probe, lane == 0, $sformatf("code 0 after code 0 in lane %0d, sum exactly 0", lane));
+
+      // Node (0,0) of -9/16 LSB makes code 0 after code 0 sum to -1/16 LSB
+      wait_words_sent();
+      table_write_ok(0, node_address(0, 0), node_pair(node_t'(-9), end_node(1, 1'b0)));
+      clip_trial(probe, lane == 0, 1'b1, $sformatf("code 0 after code 0 in lane %0d, sum -1/16 LSB", lane));
+      wait_words_sent();
+      table_write_ok(0, node_address(0, 0), node_pair(end_node(0, 1'b0), end_node(1, 1'b0)));
+
+      lane = random_range(0, 0, lanes - 1);
+      probe = set_code(mid_word(), lane, 14'd16383);
+      if (lane > 0) probe = set_code(probe, lane - 1, 14'd0);
+      quiet_trial(probe, lane == 0, $sformatf("code 16383 after code 0 in lane %0d, sum 2^-13 LSB below 16384",
+                                              lane));
+
+      // Node (0,30) of 8/16 LSB makes code 16383 after code 0 sum to exactly 16384
+      wait_words_sent();
+      table_write_ok(0, node_address(0, 30), node_pair(node_t'(8), end_node(31, 1'b0)));
+      clip_trial(probe, lane == 0, 1'b1, $sformatf("code 16383 after code 0 in lane %0d, sum exactly 16384", lane));
+      wait_words_sent();
+      table_write_ok(0, node_address(0, 30), node_pair(end_node(30, 1'b0), end_node(31, 1'b0)));
+    endtask
+
+    // Codes that would clip if corrected: held, in invalid words and with correction disabled
+    task uncorrected_extremes();
+      note("codes at both ends held, invalid and with correction disabled");
+      wait_words_sent();
+      for (int k = 0; k < 60; k++) direct_words.push_back(wave_item(plain_word(WORD_ZERO + k % 5), 1'b1, 1'b1));
+      for (int k = 0; k < 60; k++) direct_words.push_back(wave_item(plain_word(WORD_ZERO + k % 5), 1'b0, 1'b0));
+      poll_while_sending();
+      set_shadow(control(1'b0, 1'b0, 1'b0, 0, 0), 32'd16, '0, '0);
+      commit();
+      for (int k = 0; k < 60; k++) direct_words.push_back(wave_item(plain_word(WORD_ZERO + k % 5), 1'b1, 1'b0));
+      poll_while_sending();
+      configure(control(1'b1, 1'b0, 1'b0, 0, 0));
+      expect_register(EVENTS_ADDRESS, CLIPPED_BIT, '0, "CODE_CLIPPED after uncorrected codes");
+    endtask
+
+    // Clips in consecutive cycles and lanes set the bit once: after one clear it stays clear
+    task clip_burst();
+      note("40 words clipped in every lane");
+      wait_words_sent();
+      for (int k = 0; k < 40; k++) direct_words.push_back(wave_item(plain_word(WORD_ALTERNATE), 1'b1, 1'b0));
+      for (int k = 0; k < 40; k++) direct_words.push_back(wave_item(mid_word(), 1'b1, 1'b0));
+      poll_while_sending();
+      expect_register(EVENTS_ADDRESS, CLIPPED_BIT, CLIPPED_BIT, "CODE_CLIPPED after the burst");
+      write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+      read_first_set = -1;
+      poll_events(now_ps() + 200000);
+      if (read_first_set >= 0) fail("CODE_CLIPPED set again after the burst was cleared");
+    endtask
+
+    // Writes of 0 and 1 beside the other events, which the dclk resets before have left with DRST_SEEN set
+    task clip_write_rules();
+      bit [127:0] probe;
+      bit [31:0] others;
+      note("writes of 0 and 1 to CODE_CLIPPED beside the other events");
+      configure(control(1'b1, 1'b0, 1'b0, 0, 0));
+      probe = set_code(mid_word(), 0, 14'd50);
+      read_events(0);
+      others = events_seen & 32'h7;
+      if (events_seen != others || !others[DRST_SEEN]) fail($sformatf("EVENTS reads %h before the write checks",
+                                                                      events_seen));
+      clip_trial(probe, 1'b0, 1'b0, "clip for the write checks");
+      expect_register(EVENTS_ADDRESS, 32'hFFFF_FFFF, CLIPPED_BIT | others, "EVENTS with CODE_CLIPPED set");
+      write_register(EVENTS_ADDRESS, 32'h0);
+      expect_register(EVENTS_ADDRESS, 32'hFFFF_FFFF, CLIPPED_BIT | others, "EVENTS after writing zeros");
+      write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+      expect_register(EVENTS_ADDRESS, 32'hFFFF_FFFF, others, "EVENTS after clearing CODE_CLIPPED");
+      clip_trial(probe, 1'b0, 1'b0, "second clip for the write checks");
+      write_register(EVENTS_ADDRESS, ~CLIPPED_BIT);
+      expect_register(EVENTS_ADDRESS, 32'hFFFF_FFFF, CLIPPED_BIT, "EVENTS after writing ones to the other bits");
+      write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+      expect_register(EVENTS_ADDRESS, 32'hFFFF_FFFF, '0, "EVENTS after clearing every bit");
+    endtask
+
+    // The flag of the last word in flight must not keep the event toggle flipping once the lanes stop.
+    // The clipped word is the last valid one, and after a clear the bit stays clear for SILENCE_PS.
+    task clip_then_silence();
+      for (int hold = 1; hold >= 0; hold--) begin
+        note($sformatf("clipped word followed by no valid word, hold %0s, then %0d ns of reads",
+                       hold ? "high" : "low", SILENCE_PS / 1000));
+        idle_word.hold = 1'(hold);
+        clip_trial(set_code(mid_word(), random_range(0, 0, lanes - 1), 14'd16300), 1'b0, 1'b1,
+                   "last valid word clipped", 0);
+        read_first_set = -1;
+        poll_events(now_ps() + SILENCE_PS);
+        if (read_first_set >= 0) fail("CODE_CLIPPED set again with no valid word after the clear");
+      end
+      idle_word.hold = 1'b1;
+    endtask
+
+    // Find the hclk edge at which a clip sets the bit, from reads on even and odd edges, then end a
+    // write of 1 on that edge and on each side of it. A write on the edge must leave the bit set.
+    task clip_write_race();
+      bit [127:0] probe;
+      bit [31:0] data;
+      longint appear;
+      longint after_clear;
+      longint set_by;
+      longint target;
+      bit exact;
+      after_clear = -1000000;
+      set_by = 1000000;
+      probe = set_code(mid_word(), lanes - 1, 14'd16300);
+      note($sformatf("write of 1 against a clip, probes every %0d dclk cycles", phase_cycles));
+      for (int pass = 0; pass < 2; pass++) begin
+        read_last_clear = -1;
+        read_first_set = -1;
+        send_probe(probe, 1'b1, 1'b0, appear);
+        if (pass == 1) @(negedge vif.hclk);
+        poll_events(appear + CLIP_BOUND_PS + 4 * HCLK_HALF_PS);
+        after_clear = (read_last_clear - appear > after_clear) ? read_last_clear - appear : after_clear;
+        set_by = (read_first_set - appear < set_by) ? read_first_set - appear : set_by;
+        write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+      end
+      exact = set_by - after_clear == 2 * HCLK_HALF_PS;
+      note($sformatf("the bit is set at the hclk edge %0d ps after the probe shows%0s", set_by,
+                     exact ? "" : ", not pinned to one edge: only the allowed outcomes are checked"));
+      for (int offset = -1; offset <= 1; offset++) begin
+        send_probe(probe, 1'b1, 1'b0, appear);
+        target = appear + set_by + offset * 2 * HCLK_HALF_PS;
+        while (now_ps() < target - 4 * HCLK_HALF_PS) @(posedge vif.hclk);
+        write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+        if (end_ps != target) fail($sformatf("write of 1 ended %0d ps off its edge", end_ps - target));
+        while (now_ps() < appear + CLIP_BOUND_PS) @(posedge vif.hclk);
+        read_register(EVENTS_ADDRESS, data);
+        note($sformatf("write of 1 ending %0d hclk cycles from the setting edge leaves CODE_CLIPPED %0d", offset,
+                       data[CODE_CLIPPED]));
+        if (exact && data[CODE_CLIPPED] != (offset <= 0)) fail("CODE_CLIPPED wrong after a write of 1 by a clip");
+        write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+      end
+    endtask
+
+    // Stop the traffic and wait until its last clipped code is past the bound
+    task stop_traffic();
+      wave_mode = WAVE_DIRECT;
+      wait_dclk(LATENCY + 2);
+      while (now_ps() < clip_last_ps + CLIP_BOUND_PS + 2 * HCLK_HALF_PS) @(posedge vif.hclk);
+    endtask
+
+    // Pull drst_n low a quarter period after this dclk edge, for exactly its minimum length
+    task drst_minimum(output longint fall);
+      #((dclk_half_ps / 2) * 1ps);
+      vif.drst_n = 1'b0;
+      fall = now_ps();
+      fork
+        begin
+          wait_dclk(DRST_MIN_CYCLES);
+          #((dclk_half_ps / 2) * 1ps);
+          vif.drst_n = 1'b1;
+        end
+      join_none
+    endtask
+
+    // Sample a read of EVENTS on the first hclk edge after exit edge 2 of that reset
+    task read_after_drst(longint fall);
+      longint domain_free;
+      domain_free = fall - dclk_half_ps / 2 + (DRST_MIN_CYCLES + 2) * 2 * dclk_half_ps;
+      read_events(hclk_edge_from(domain_free + 1));
+      if (address_ps != hclk_edge_from(drst_exit_ps + 1)) fail("the first EVENTS read after the dclk reset missed its edge");
+    endtask
+
+    // A dclk reset at its minimum length in clipping traffic keeps the bit. The reset's own change of the
+    // event toggle must set nothing, so a clear in the reset holds until correction is committed again.
+    task drst_in_clipping();
+      longint fall;
+      for (int clear_in_reset = 0; clear_in_reset < 2; clear_in_reset++) begin
+        note(clear_in_reset ? "dclk reset at its minimum length in clipping traffic, CODE_CLIPPED cleared in it" :
+                              "dclk reset at its minimum length in clipping traffic");
+        configure(control(1'b1, 1'b0, 1'b0, 0, 0));
+        hold_level = 1'b0;
+        valid_percent = 100;
+        wave_mode = WAVE_RANDOM;
+        wait_clip_sure(400);
+        write_register(EVENTS_ADDRESS, 32'h1 << DRST_SEEN);
+        expect_register(EVENTS_ADDRESS, CLIPPED_BIT | (32'h1 << DRST_SEEN), CLIPPED_BIT, "EVENTS in clipping traffic");
+
+        // Clear only once the clips before the reset are past their bound
+        @(posedge vif.dclk);
+        drst_minimum(fall);
+        while (now_ps() < fall + CLIP_BOUND_PS) @(posedge vif.hclk);
+        expect_register(EVENTS_ADDRESS, CLIPPED_BIT | (32'h1 << DRST_SEEN), CLIPPED_BIT | (32'h1 << DRST_SEEN),
+                        "EVENTS in the dclk reset");
+        if (clear_in_reset) write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+        read_after_drst(fall);
+        if (events_seen[CODE_CLIPPED] == clear_in_reset[0] || !events_seen[DRST_SEEN]) begin
+          fail($sformatf("EVENTS reads %h in the first hclk cycle after the dclk reset", events_seen));
+        end
+
+        // Words after the reset pass uncorrected until the commit
+        poll_events(now_ps() + 2 * CLIP_BOUND_PS);
+        configure(control(1'b1, 1'b0, 1'b0, 0, 0));
+        wait_clip_sure(400);
+        expect_register(EVENTS_ADDRESS, CLIPPED_BIT, CLIPPED_BIT, "CODE_CLIPPED after correction is committed again");
+      end
+      stop_traffic();
+      write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+      expect_register(EVENTS_ADDRESS, CLIPPED_BIT, '0, "CODE_CLIPPED after clearing");
+    endtask
+
+    // Clipped words that are in the lanes when drst_n falls never leave and never set the bit
+    task drst_with_clips_in_lanes();
+      longint fall;
+      note("dclk reset at its minimum length with clipped words in the lanes");
+      configure(control(1'b1, 1'b0, 1'b0, 0, 0));
+      write_register(EVENTS_ADDRESS, 32'h1 << DRST_SEEN);
+      wait_words_sent();
+      for (int k = 0; k < PROBE_LEAD; k++) direct_words.push_back(wave_item(mid_word(), 1'b1, 1'b0));
+      for (int k = 0; k < 30; k++) direct_words.push_back(wave_item(plain_word(WORD_ALTERNATE), 1'b1, 1'b0));
+      for (int k = 0; k < 40; k++) direct_words.push_back(wave_item(mid_word(), 1'b1, 1'b0));
+
+      // The first clipped word is taken PROBE_LEAD + 1 edges after the queue fills, and drst_n falls
+      // three edges later, so four clipped words are in the lanes
+      wait_dclk(PROBE_LEAD + 4);
+      drst_minimum(fall);
+      read_after_drst(fall);
+      if ((events_seen & (CLIPPED_BIT | (32'h1 << DRST_SEEN))) != (32'h1 << DRST_SEEN)) begin
+        fail($sformatf("EVENTS reads %h in the first hclk cycle after a dclk reset with clipped words in the lanes",
+                       events_seen));
+      end
+      poll_events(now_ps() + 2 * CLIP_BOUND_PS);
+    endtask
+
+    // One clip since the last dclk reset has flipped the event toggle, so this reset flips it back
+    task drst_after_one_clip();
+      longint fall;
+      configure(control(1'b1, 1'b0, 1'b0, 0, 0));
+      clip_trial(set_code(mid_word(), 0, 14'd16383), 1'b0, 1'b1, "one clipped word after the dclk reset");
+      note("dclk reset at its minimum length with no clipped code in flight");
+      @(posedge vif.dclk);
+      drst_minimum(fall);
+      read_after_drst(fall);
+      if (events_seen[CODE_CLIPPED]) fail("CODE_CLIPPED set in the first hclk cycle after a dclk reset with no clip");
+      poll_events(now_ps() + 2 * CLIP_BOUND_PS);
+    endtask
+
+    // An hclk reset at its minimum length clears the bit, and a clip whose event reaches hclk in the
+    // reset is lost. With the traffic stopped as the reset starts, every event falls in the reset.
+    // The first read after the reset is sampled on exit edge 3.
+    task hrst_in_clipping();
+      for (int traffic_on = 0; traffic_on < 2; traffic_on++) begin
+        note(traffic_on ? "hclk reset at its minimum length in clipping traffic" :
+                          "hclk reset at its minimum length, clipping traffic stopping as it starts");
+        configure(control(1'b1, 1'b0, 1'b0, 0, 0));
+        hold_level = 1'b0;
+        valid_percent = 100;
+        wave_mode = WAVE_RANDOM;
+        wait_clip_sure(400);
+        expect_register(EVENTS_ADDRESS, CLIPPED_BIT, CLIPPED_BIT, "CODE_CLIPPED before the hclk reset");
+        fork
+          pulse_hrst(HRST_MIN_CYCLES);
+          begin
+            @(negedge vif.hresetn);
+            wave_mode = traffic_on ? WAVE_RANDOM : WAVE_DIRECT;
+          end
+        join
+        reset_shadow_mirror();
+        wait_hclk(2);
+        read_events(0);
+        if (address_wait != 0) fail("the first EVENTS read after the hclk reset was not taken on exit edge 3");
+        if (!events_seen[DRST_SEEN] || (!traffic_on && events_seen[3:0] != 4'h2)) begin
+          fail($sformatf("EVENTS reads %h in the first hclk cycle after the hclk reset", events_seen));
+        end
+        if (traffic_on) wait_clip_sure(400);
+        else poll_events(now_ps() + 2 * CLIP_BOUND_PS);
+        expect_register(EVENTS_ADDRESS, CLIPPED_BIT, traffic_on ? CLIPPED_BIT : '0, "CODE_CLIPPED after the hclk reset");
+      end
+
+      note("oclk reset with CODE_CLIPPED set");
+      stop_traffic();
+      pulse_orst(ORST_MIN_CYCLES + 4);
+      wait_hclk(8);
+      expect_register(EVENTS_ADDRESS, CLIPPED_BIT, CLIPPED_BIT, "CODE_CLIPPED after an oclk reset");
+      write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+      expect_register(EVENTS_ADDRESS, CLIPPED_BIT, '0, "CODE_CLIPPED after clearing");
+    endtask
+
+    // The event needs no capture clock and no register write. With CAP_EN 0 and no transfer from before
+    // the clip until the bound, one read of EVENTS on the first edge of the bound finds the bit set.
+    task clip_with_bus_silent();
+      longint appear;
+      note("clipped word with capture disabled and no transfer until the bound");
+      expect_register(STATUS_ADDRESS, 32'h1 << CAP_RUN, '0, "CAP_RUN with capture disabled");
+      wait_hclk(20);
+      send_probe(set_code(mid_word(), random_range(0, 0, lanes - 1), 14'd40), 1'b0, 1'b0, appear);
+      read_events(hclk_edge_from(appear + CLIP_BOUND_PS));
+      if (!events_seen[CODE_CLIPPED]) fail("CODE_CLIPPED clear on the first edge of the bound with the bus silent");
+      write_register(EVENTS_ADDRESS, CLIPPED_BIT);
+      expect_register(EVENTS_ADDRESS, CLIPPED_BIT, '0, "CODE_CLIPPED after clearing");
+    endtask
+
+    // The lanes correct with the partly updated table while an apply is paused, and those clips count.
+    // STEP_MAX 0 makes every step zero, so the table stays as the bench knows it. The run ends before
+    // the apply does.
+    task clip_in_paused_apply();
+      note("clipped word while an apply is paused");
+      wait_words_sent();
+      wave_mode = WAVE_CONSTANT;
+      constant_code = 14'd8000;
+      hold_on();
+      adc_mode = ADC_NOISE;
+      adc_rebase = 1'b1;
+      configure(control(1'b1, 1'b1, 1'b0, 0, 0), capture_config(16, 0), '0, '0);
+      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN");
+      set_shadow(control(1'b1, 1'b1, 1'b1, 0, 0), capture_config(16, 0), '0, '0);
+      commit();
+      wait_status(FIT_ACCUM, 1'b1, 400, "FIT_ACCUM");
+      hold_off();
+      wait_status(FIT_ACCUM, 1'b0, 2000, "the block to fill");
+      wait_status(TBL_MID_UPDATE, 1'b1, 2000, "apply to wait for hold");
+      expect_register(EVENTS_ADDRESS, CLIPPED_BIT, '0, "CODE_CLIPPED before the clip in the paused apply");
+      clip_trial(plain_word(WORD_ALTERNATE), 1'b0, 1'b0, "every lane clipped with the apply paused", PAUSE_TAIL);
+      if (direct_words.size() == 0) fail("the words ran out before TBL_MID_UPDATE was read");
+      expect_register(STATUS_ADDRESS, 32'h1 << TBL_MID_UPDATE, 32'h1 << TBL_MID_UPDATE, "TBL_MID_UPDATE after the clip");
+    endtask
+
+    // Clipped codes, at the end of the registers run with +clip or after power-up in the clip run
+    task clip_phases();
+      clip_set_checked = 1'b1;
+      phase_cycles = int'(2 * HCLK_HALF_PS / common_divisor(2 * dclk_half_ps, 2 * HCLK_HALF_PS));
+      wave_mode = WAVE_DIRECT;
+      load_plain_table();
+      configure(control(1'b1, 1'b0, 1'b0, 0, 0));
+      plain_traffic();
+      boundary_trials();
+
+      write_ends(1'b1);
+      uncorrected_extremes();
+      note("one clipped code in each lane, below 200 and above 16183");
+      for (int lane = 0; lane < lanes; lane++) begin
+        clip_trial(set_code(mid_word(), lane, 14'(random_range(0, 0, 150))), 1'b0, 1'b1,
+                   $sformatf("low code in lane %0d", lane));
+        clip_trial(set_code(mid_word(), lane, 14'(random_range(0, 16250, 16383))), 1'b0, 1'b1,
+                   $sformatf("high code in lane %0d", lane));
+      end
+      clip_burst();
+      clip_then_silence();
+      clip_write_race();
+
+      drst_in_clipping();
+      drst_with_clips_in_lanes();
+      drst_after_one_clip();
+      clip_write_rules();
+      hrst_in_clipping();
+      clip_with_bus_silent();
+      clip_in_paused_apply();
+
+      note($sformatf("CODE_CLIPPED read set at most %0d ps after a clipped code reached dac_data", clip_delay_max));
+      $display("FIGURE clip_event_hclk_cycles %0d", (clip_delay_max + 2 * HCLK_HALF_PS - 1) / (2 * HCLK_HALF_PS));
+    endtask
+
+    // Clip run: power-up, then the clipped-code phases
+    task run_clip();
+      start_up();
+      clip_phases();
       pass();
     endtask
 
@@ -2454,6 +3208,7 @@
       longint seed;
       longint limit_us;
       if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+      clip_run = $test$plusargs("clip");
       if (!$value$plusargs("seed=%d", seed)) seed = 1;
       if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6757;
       dclk_half_ps = longint'(period_ns * 500.0 + 0.5);
@@ -2481,6 +3236,7 @@
         hclk_rise_loop();
         oclk_rise_loop();
         hclk_monitor_loop();
+        drst_watch_loop();
         watchdog(limit_us);
       join_none
       case (test_name)
@@ -2496,6 +3252,7 @@
         "commit_idle": run_commit_idle();
         "energy": run_energy();
         "registers": run_registers();
+        "clip": run_clip();
         default: fail($sformatf("no run named %s", test_name));
       endcase
     endtask
