--- a/tb/isernia_ecc_tb.sv
+++ b/tb/isernia_ecc_tb.sv
@@ -35,6 +35,7 @@
   localparam int ERROR_LIMIT = 12;
   localparam int REG_TIMEOUT = 400;
   localparam real REG_PERIOD_NS = 10.0;
+  localparam real REG_START_NS = 3.7;
 
   // core_rst_n takes effect at this core_clk edge, counted from the first edge that samples the new level
   localparam int CORE_RESET_EDGE = 4;
@@ -54,7 +55,7 @@
   localparam logic [15:0] REG_MARK1 = 16'h1400;
   localparam logic [15:0] REG_COUNT0 = 16'h2000;
   localparam logic [15:0] REG_COUNT1 = 16'h2400;
-  localparam logic [31:0] ID_VALUE = 32'h1EC0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h1EC0_0101;
 
   // decode classes, as on cl_status
   localparam int CLEAN = 0;
@@ -98,6 +99,24 @@
   localparam int TRIAL_LEAD_FIRST = HINT_LEAD;
   localparam int TRIAL_LEAD_LAST = HINT_LEAD + 19;
 
+  // regions of the learning run's hint burst, all on subchannel 0 of rank 3
+  localparam logic [1:0] BURST_RANK = 2'd3;
+  localparam int BURST_MARKED_BANK = 20;
+  localparam logic [4:0] BURST_LEARN_BANK = 5'd27;
+  localparam logic [4:0] BURST_EVENT_BANK = 5'd26;
+  localparam int BURST_HINTS = 160;
+
+  // Edge counts of the patrol_log_first run, from the RTL. A STATUS write lands CLEAR_EDGES core edges after the
+  // first core edge that follows the second reg_clk edge of its request. A return sampled at edge n that the solvers
+  // find uncorrectable updates STATUS and PATROL_LOG at edge n + LOG_LATENCY, and an extra credit sampled at edge n
+  // sets STATUS.extra_credit at edge n + CREDIT_LATENCY.
+  localparam int CLEAR_EDGES = 3;
+  localparam int LOG_LATENCY = 23;
+  localparam int CREDIT_LATENCY = 2;
+  localparam int FAILURE_SETTLE = LOG_LATENCY + 20;
+  localparam longint EDGE_GUARD_PS = 150;
+  localparam int PARKED = 1 << 30;
+
   // ports
   logic core_clk;
   logic reg_clk;
@@ -196,6 +215,7 @@
     int gap;
     int return_cycle;
     bit returned;
+    bit parked;
 
     function new();
       index = 0;
@@ -220,6 +240,7 @@
       gap = 1;
       return_cycle = 0;
       returned = 0;
+      parked = 0;
     endfunction
   endclass
 
@@ -244,6 +265,9 @@
   int freed_at[64];
   int last_hint[2];
   int last_return = 0;
+  int hint_spacing = 2;
+  int burst_first = 0;
+  int burst_hints = 0;
   int tag_limit = 64;
   bit tag_lowest_first = 0;
   bit returns_held = 0;
@@ -294,6 +318,9 @@
   int patrol_erased = 0;
   int patrol_uncorrectable = 0;
   logic [31:0] last_patrol_log = '0;
+  bit patrol_status = 0;
+  int patrol_log_return = 0;
+  int patrol_clear_cycle = 0;
   bit pr_last = 0;
   int pr_repeat_at = -1;
   logic [38:0] pr_held;
@@ -317,6 +344,13 @@
   real figure_iterative = -1.0;
   int figure_retry_permille = -1;
 
+  // patrol log checks
+  read_item parked_lines[$];
+  bit park_failures = 0;
+  int probe_credit_at = -1;
+  longint request_ps = 0;
+  int ack_cycle = 0;
+
   // learning checks
   int count_expected[2][10];
   int trial_word[2];
@@ -553,7 +587,7 @@
       if (hint_queue.size() == 0)
         return;
       item = hint_queue[0];
-      if (item.hinted && cycle - last_hint[item.sub] < 2)
+      if (item.hinted && cycle - last_hint[item.sub] < hint_spacing)
         return;
       if (!item.patrol) begin
         if (item.fixed_tag) begin
@@ -575,11 +609,21 @@
         pins.mh_rank = item.rank;
         pins.mh_bank = item.bank;
         pins.mh_row_region = item.region;
+        if (hint_spacing == 1) begin
+          if (burst_hints == 0)
+            burst_first = cycle;
+          burst_hints++;
+        end
         last_hint[item.sub] = cycle;
         due = cycle + item.lead;
       end else begin
         due = cycle;
       end
+      if (item.parked) begin
+        item.return_cycle = PARKED;
+        return_queue.push_back(item);
+        return;
+      end
       if (due < last_return + item.gap)
         due = last_return + item.gap;
       item.return_cycle = due;
@@ -587,19 +631,25 @@
       return_queue.push_back(item);
     endfunction
 
-    // Put the next due line on rr_*
+    // Put the next due line on rr_*, passing over parked lines
     function void drive_return();
       read_item item;
+      int entry;
       pins.rr_valid = 1'b0;
       pins.rr_tag = 7'(random32());
       pins.rr_data[31:0] = random32();
       pins.rr_data[639:608] = random32();
       if (return_queue.size() == 0 || returns_held)
         return;
-      item = return_queue[0];
+      entry = 0;
+      while (entry < return_queue.size() && return_queue[entry].parked && return_queue[entry].return_cycle > cycle)
+        entry++;
+      if (entry == return_queue.size())
+        return;
+      item = return_queue[entry];
       if (item.return_cycle > cycle)
         return;
-      void'(return_queue.pop_front());
+      return_queue.delete(entry);
       pins.rr_valid = 1'b1;
       pins.rr_tag = item.tag;
       pins.rr_data = item.line;
@@ -618,6 +668,9 @@
         void'(credit_due.pop_front());
         pins.cl_credit = 1'b1;
         credit_pulses.push_back(cycle);
+      end else if (cycle == probe_credit_at) begin
+        pins.cl_credit = 1'b1;
+        credit_pulses.push_back(cycle);
       end
     endfunction
 
@@ -785,6 +838,7 @@
         item.expected = cases[entry][511:0];
         item.received = line_data(item.line);
         item.allowed = 5'b11000;
+        item.parked = park_failures;
       end
       return item;
     endfunction
@@ -878,13 +932,23 @@
         patrol_erased++;
     endfunction
 
-    // An uncorrectable patrol line that was not requested again got class 3
+    function logic [31:0] patrol_log_of(read_item item);
+      return {1'b1, item.sub, item.rank, item.bank, item.row, item.col[6:2]};
+    endfunction
+
+    // An uncorrectable patrol line that was not requested again got class 3. PATROL_LOG keeps the first such line
+    // after a clear of STATUS.patrol_uncorrectable. The bench learns of a failure late and in slot order, so an
+    // earlier return since the clear displaces the line it logged.
     function void patrol_failed(logic [5:0] slot);
       read_item item;
       item = slot_item[slot];
       slot_state[slot] = SLOT_FREE;
       patrol_uncorrectable++;
-      last_patrol_log = {1'b1, item.sub, item.rank, item.bank, item.row, item.col[6:2]};
+      if (!patrol_status || (item.return_cycle < patrol_log_return && item.return_cycle > patrol_clear_cycle)) begin
+        last_patrol_log = patrol_log_of(item);
+        patrol_log_return = item.return_cycle;
+      end
+      patrol_status = 1;
     endfunction
 
     function bit patrol_open(int slot);
@@ -1003,6 +1067,7 @@
       pins.rg_addr = address;
       pins.rg_wdata = wdata;
       pins.rg_req = 1'b1;
+      request_ps = reg_fall_ps();
       waited = 0;
       do begin
         @(negedge reg_clk);
@@ -1012,8 +1077,13 @@
           finish_run();
         end
       end while (!rg_ack);
+      ack_cycle = cycle;
       rdata = rg_rdata;
       pins.rg_req = 1'b0;
+      if (write && address[15:2] == REG_STATUS[15:2] && wdata[2]) begin
+        patrol_status = 0;
+        patrol_clear_cycle = cycle;
+      end
       pins.rg_write = random32() & 1;
       pins.rg_addr = 16'(random32());
       pins.rg_wdata = random32();
@@ -1159,6 +1229,9 @@
       patrol_uncorrectable = 0;
       patrol_reissues = 0;
       last_patrol_log = '0;
+      patrol_status = 0;
+      patrol_log_return = 0;
+      patrol_clear_cycle = cycle;
     endfunction
 
     function bit slots_busy();
@@ -1501,6 +1574,156 @@
           fail($sformatf("patrol slot %0d is not waiting with a marked read of subchannel %0d", slot, sub));
     endtask
 
+    // Take count uncorrectable patrol reads, each followed by three clean ones so that no two share a PATROL_LOG
+    // value, and park the uncorrectable returns until the bench times each one
+    task hold_failures(int count);
+      int first;
+      first = patrol_allocations;
+      patrol_kind_queue.delete();
+      repeat (count) begin
+        patrol_kind_queue.push_back(PATROL_UNCORRECTABLE);
+        repeat (3) patrol_kind_queue.push_back(PATROL_CLEAN);
+      end
+      park_failures = 1;
+      pr_ready_mode = READY_ALWAYS;
+      patrol_allocations_left = 4 * count;
+      patrol_start(PATROL_CLEAN);
+      while (patrol_allocations < first + 4 * count)
+        next_cycle();
+      park_failures = 0;
+
+      // stop allocation, so that no allocation holds the drain back in a timed cycle
+      reg_write(REG_CONTROL, 32'h0);
+      while (hint_queue.size() > 0 || return_queue.size() > count)
+        next_cycle();
+      wait_cycles(20);
+      foreach (return_queue[entry])
+        if (return_queue[entry].parked)
+          parked_lines.push_back(return_queue[entry]);
+      if (parked_lines.size() != count)
+        fail($sformatf("%0d of %0d uncorrectable patrol lines parked", parked_lines.size(), count));
+      note($sformatf("%0d uncorrectable patrol lines parked", parked_lines.size()));
+    endtask
+
+    function read_item next_parked();
+      if (parked_lines.size() == 0) begin
+        fail("bench ran out of parked uncorrectable patrol lines");
+        finish_run();
+      end
+      return parked_lines.pop_front();
+    endfunction
+
+    // Put a parked line on rr_* in the falling-edge work of core cycle drive_cycle
+    function void time_return(read_item item, int drive_cycle);
+      for (int entry = 0; entry < return_queue.size(); entry++)
+        if (return_queue[entry] == item) begin
+          return_queue.delete(entry);
+          break;
+        end
+      item.return_cycle = drive_cycle;
+      return_queue.push_front(item);
+    endfunction
+
+    // Return one parked line now and wait for its class
+    task send_failure(read_item item);
+      time_return(item, cycle + 1);
+      while (!item.returned)
+        next_cycle();
+      wait_cycles(FAILURE_SETTLE);
+      if (!patrol_open(item.slot))
+        fail($sformatf("patrol slot %0d was requested again after an uncorrectable line", item.slot));
+      else
+        patrol_failed(item.slot);
+    endtask
+
+    // Time of the reg_clk falling edge that follows rising edge reg_cycle. It is worked out from the clock's
+    // definition, because $realtime in a class method gives whole nanoseconds in Verilator.
+    function longint reg_fall_ps();
+      return longint'(REG_START_NS * 1000.0) + longint'(REG_PERIOD_NS * 1000.0) * longint'(reg_cycle);
+    endfunction
+
+    // Core edge that a time in ps falls behind: edge k is the rising edge after which cycle reads k
+    function int edge_after(longint at_ps, output longint rise_ps);
+      longint first_ps;
+      longint period_ps;
+      longint index;
+      first_ps = longint'((period_ns - core_high_ns) * 1000.0);
+      period_ps = first_ps + longint'(core_high_ns * 1000.0);
+      index = at_ps < first_ps ? 0 : (at_ps - first_ps) / period_ps + 1;
+      rise_ps = first_ps + index * period_ps;
+      return int'(index) + 1;
+    endfunction
+
+    // Write 1 to STATUS bits 1 and 2 while a parked uncorrectable line and an extra credit both reach STATUS at the
+    // clear's edge plus offset. The write is started at a reg_clk edge whose crossing is at least EDGE_GUARD_PS from
+    // any core edge, so the clear's edge follows from the request time alone.
+    task timed_clear(read_item line, int offset, output bit line_kept, output bit credit_kept);
+      longint now_ps;
+      longint start_ps;
+      longint crossing_ps;
+      longint rise_ps;
+      longint period_ps;
+      int clear_edge;
+      int event_edge;
+      int return_drive;
+      logic [31:0] log_before;
+      logic [31:0] value;
+      period_ps = longint'(period_ns * 1000.0);
+      log_before = last_patrol_log;
+      if (log_before == patrol_log_of(line))
+        fail("bench picked a timed line with the PATROL_LOG value already held");
+
+      // pick the request edge
+      @(negedge reg_clk);
+      now_ps = reg_fall_ps();
+      start_ps = now_ps;
+      do begin
+        start_ps += longint'(REG_PERIOD_NS * 1000.0);
+        crossing_ps = start_ps + longint'(REG_PERIOD_NS * 1500.0);
+        clear_edge = edge_after(crossing_ps, rise_ps) + CLEAR_EDGES;
+        event_edge = clear_edge + offset;
+        return_drive = event_edge - 1 - LOG_LATENCY;
+      end while (rise_ps - crossing_ps < EDGE_GUARD_PS || crossing_ps - (rise_ps - period_ps) < EDGE_GUARD_PS
+                 || return_drive < cycle + 4 || event_edge - 1 - CREDIT_LATENCY < cycle + 4);
+      if (credit_due.size() > 0)
+        fail("a credit is due during a timed clear");
+      time_return(line, return_drive);
+      probe_credit_at = event_edge - 1 - CREDIT_LATENCY;
+
+      // request one reg_clk period after this wait ends
+      while (reg_fall_ps() < start_ps - longint'(REG_PERIOD_NS * 1000.0))
+        @(negedge reg_clk);
+      reg_write(REG_STATUS, 32'h6);
+      if (request_ps != start_ps)
+        fail($sformatf("STATUS write requested at %0d ps, planned for %0d ps", request_ps, start_ps));
+      if (!line.returned || line.return_cycle != return_drive)
+        fail($sformatf("patrol line of slot %0d not sampled at core edge %0d", line.slot, return_drive + 1));
+      while (cycle < event_edge + FAILURE_SETTLE)
+        next_cycle();
+      probe_credit_at = -1;
+
+      // read back the sticky bits and the log
+      reg_read(REG_STATUS, value);
+      line_kept = value[2];
+      credit_kept = value[1];
+      slot_state[line.slot] = SLOT_FREE;
+      patrol_uncorrectable++;
+      if (line_kept) begin
+        last_patrol_log = patrol_log_of(line);
+        patrol_log_return = line.return_cycle;
+      end
+      patrol_status = line_kept;
+      if (credit_kept != (offset >= 0))
+        fail($sformatf("extra credit %0d edges from the STATUS clear at core edge %0d left extra_credit %0b", offset, clear_edge,
+                       credit_kept));
+      if (line_kept != credit_kept)
+        fail($sformatf("uncorrectable patrol line %0d edges from the STATUS clear left patrol_uncorrectable %0b, extra credit on its edge left extra_credit %0b",
+                       offset, line_kept, credit_kept));
+      reg_expect(REG_PATROL_LOG, line_kept ? patrol_log_of(line) : log_before,
+                 $sformatf("PATROL_LOG after a line %0d edges from the STATUS clear", offset));
+      note($sformatf("line %0d edges from the clear at core edge %0d: STATUS 0x%08h", offset, clear_edge, value));
+    endtask
+
     // tests
 
 
@@ -2108,9 +2331,95 @@
         if ((lead - TRIAL_LEAD_FIRST) % 5 == 4)
           note($sformatf("mark trials done up to a hint lead of %0d cycles", lead));
       end
+      note("hint at every edge on subchannel 0 across a learned mark write");
+      hint_burst();
       check_counters(1);
     endtask
 
+    // Send a hint at every edge on subchannel 0 while a learned mark waits for the mark table. Every burst line but a
+    // few decodes through a register mark, so a wrong or missing context changes its class.
+    task hint_burst();
+      read_item item;
+      read_item burst[$];
+      logic [31:0] word;
+      logic [31:0] learned_word;
+      int learn_device;
+      int event_devices[3];
+      int last_burst_hint;
+      int pause_cycle;
+
+      // mark four words of regions, each byte with its own device
+      for (int bank = 0; bank < 4; bank++) begin
+        for (int low = 0; low < 4; low++)
+          word[8 * low +: 8] = {1'b1, 3'b000, 4'((4 * bank + low) % 10)};
+        put_mark_word(1'b0, {BURST_RANK, 5'(BURST_MARKED_BANK + bank), 1'b0}, word);
+      end
+      check_marks(1'b0, BURST_RANK, BURST_LEARN_BANK, 1'b0);
+      check_marks(1'b0, BURST_RANK, BURST_EVENT_BANK, 1'b0);
+      learn_device = 4;
+      event_devices = '{7, 2, 9};
+
+      // plan the burst: the learning line, three event lines, marked lines and rereads of the learning region
+      for (int index = 0; index < BURST_HINTS; index++) begin
+        if (index == 0) begin
+          item = new_line(1'b0, BURST_RANK, BURST_LEARN_BANK, 3'd1);
+          fail_device(item, learn_device);
+        end else if (index == 1 || index == 14 || index == 27) begin
+          item = new_line(1'b0, BURST_RANK, BURST_EVENT_BANK, 3'(index / 13));
+          fail_device(item, event_devices[index / 13]);
+        end else if (index >= 40 && index % 12 == 4) begin
+          item = new_line(1'b0, BURST_RANK, BURST_LEARN_BANK, 3'd1);
+          fail_device(item, learn_device);
+        end else begin
+          item = new_line(1'b0, BURST_RANK, 5'(BURST_MARKED_BANK + random_below(4)), {1'b0, 2'(random_below(4))});
+          fail_device(item, mark_of(item));
+        end
+        settle(item);
+        burst.push_back(item);
+      end
+
+      // send it with no gap, then read the learning region's word while the burst still runs
+      while (hint_queue.size() > 0 || return_queue.size() > 0)
+        next_cycle();
+      wait_cycles(20);
+      burst_hints = 0;
+      hint_spacing = 1;
+      foreach (burst[index])
+        hint_queue.push_back(burst[index]);
+      wait_cycles(BURST_HINTS / 2);
+      learned_word = mark_word(1'b0, {BURST_RANK, BURST_LEARN_BANK, 1'b0});
+      learned_word[15:8] = {1'b1, 3'b000, 4'(learn_device)};
+      reg_read(mark_word_address(1'b0, {BURST_RANK, BURST_LEARN_BANK, 1'b0}), word);
+      last_burst_hint = last_hint[0];
+      if (hint_queue.size() > 0)
+        fail($sformatf("hint burst still had %0d hints to send after a MARK0 read", hint_queue.size()));
+      if (burst_hints != BURST_HINTS || last_burst_hint - burst_first != BURST_HINTS - 1)
+        fail($sformatf("%0d burst hints took core cycles %0d to %0d", burst_hints, burst_first, last_burst_hint));
+      if (ack_cycle <= last_burst_hint)
+        fail($sformatf("MARK0 read acknowledged at core cycle %0d, before the last burst hint at %0d", ack_cycle, last_burst_hint));
+      if (word !== learned_word && word !== mark_word(1'b0, {BURST_RANK, BURST_LEARN_BANK, 1'b0}))
+        fail($sformatf("MARK0 word read during a hint burst gives 0x%08h", word));
+      note($sformatf("MARK0 read during the burst acknowledged %0d cycles after its last hint", ack_cycle - last_burst_hint));
+      hint_spacing = 2;
+      drain(4000, 0);
+
+      // Only one learning event waits behind a pending mark write, so the second and third event lines are dropped
+      // and leave their regions unmarked.
+      marks[mark_index(1'b0, BURST_RANK, BURST_LEARN_BANK, 3'd1)] = learn_device;
+      marks[mark_index(1'b0, BURST_RANK, BURST_EVENT_BANK, 3'd0)] = event_devices[0];
+      check_marks(1'b0, BURST_RANK, BURST_LEARN_BANK, 1'b0);
+      check_marks(1'b0, BURST_RANK, BURST_EVENT_BANK, 1'b0);
+
+      // reread both learned regions, which must now decode through their marks
+      for (int index = 0; index < 8; index++) begin
+        item = new_line(1'b0, BURST_RANK, index % 2 == 0 ? BURST_LEARN_BANK : BURST_EVENT_BANK, index % 2 == 0 ? 3'd1 : 3'd0);
+        fail_device(item, mark_of(item));
+        settle(item);
+        feed(item);
+      end
+      drain(2000, 0);
+    endtask
+
     task test_registers();
       read_item item;
       int mark;
@@ -2276,6 +2585,92 @@
       reg_expect(REG_STATUS, 32'h1, "STATUS after clearing extra_credit");
     endtask
 
+    task test_patrol_log_first();
+      read_item first;
+      read_item second;
+      read_item third;
+      bit line_kept;
+      bit credit_kept;
+      bit kept_before;
+      int same_cycle_trials;
+      load_cases();
+      reg_expect(REG_ID, ID_VALUE, "ID");
+      reg_write(REG_PATROL_INTERVAL, 32'd8);
+
+      note("two uncorrectable patrol lines keep the first address");
+      hold_failures(18);
+      first = next_parked();
+      second = next_parked();
+      third = next_parked();
+      if (patrol_log_of(first) == patrol_log_of(second) || patrol_log_of(first) == patrol_log_of(third))
+        fail("bench parked uncorrectable patrol lines with equal PATROL_LOG values");
+      send_failure(first);
+      send_failure(second);
+      reg_expect(REG_PATROL_LOG, patrol_log_of(first), "PATROL_LOG after two uncorrectable patrol lines");
+      reg_expect(REG_UNCORRECTABLE_COUNT, 32'd2, "UNCORRECTABLE_COUNT after two uncorrectable patrol lines");
+      reg_expect(REG_STATUS, 32'h5, "STATUS after two uncorrectable patrol lines");
+
+      note("a clear of patrol_uncorrectable re-arms the log");
+      reg_write(REG_STATUS, 32'h4);
+      reg_expect(REG_STATUS, 32'h1, "STATUS after clearing patrol_uncorrectable");
+      reg_expect(REG_PATROL_LOG, patrol_log_of(first), "PATROL_LOG after clearing patrol_uncorrectable");
+      send_failure(third);
+      reg_expect(REG_PATROL_LOG, patrol_log_of(third), "PATROL_LOG after a line past the clear");
+      reg_expect(REG_UNCORRECTABLE_COUNT, 32'd3, "UNCORRECTABLE_COUNT after three uncorrectable patrol lines");
+      reg_expect(REG_STATUS, 32'h5, "STATUS after a line past the clear");
+
+      // Each trial moves the line and the credit one core edge against the clear's planned edge. Trial -1 must
+      // leave both bits clear and trial 0 must leave both set. The clear's edge is the same number of edges from
+      // the planned crossing in every trial, so those two results put trial 0's line on the clear's own edge.
+      note("uncorrectable patrol lines swept across a STATUS clear");
+      same_cycle_trials = 0;
+      for (int sweep = 0; sweep < 2; sweep++) begin
+        kept_before = 1;
+        for (int offset = -2; offset <= 2; offset++) begin
+          if (!patrol_status)
+            send_failure(next_parked());
+          probe_credit_at = cycle + 1;
+          wait_cycles(CREDIT_LATENCY + 4);
+          reg_expect(REG_STATUS, 32'h7, "STATUS before a timed clear");
+          reg_expect(REG_PATROL_LOG, last_patrol_log, "PATROL_LOG before a timed clear");
+          timed_clear(next_parked(), offset, line_kept, credit_kept);
+          if (offset == 0 && line_kept && credit_kept && !kept_before)
+            same_cycle_trials++;
+          kept_before = line_kept || credit_kept;
+        end
+      end
+      if (same_cycle_trials != 2)
+        fail($sformatf("%0d of 2 sweeps put a line on the STATUS clear's edge", same_cycle_trials));
+      reg_expect(REG_UNCORRECTABLE_COUNT, 32'(patrol_uncorrectable), "UNCORRECTABLE_COUNT after the sweeps");
+
+      note("core reset");
+      core_reset(8);
+      core_release();
+      parked_lines.delete();
+      drivers_on = 1;
+      monitors_on = 1;
+      wait_init_done();
+      reg_expect(REG_PATROL_LOG, 32'h0, "PATROL_LOG after a core reset");
+      reg_expect(REG_STATUS, 32'h1, "STATUS after a core reset");
+      reg_expect(REG_UNCORRECTABLE_COUNT, 32'h0, "UNCORRECTABLE_COUNT after a core reset");
+      reg_expect(REG_ID, ID_VALUE, "ID after a core reset");
+
+      note("two uncorrectable patrol lines after the reset");
+      reg_write(REG_PATROL_INTERVAL, 32'd8);
+      hold_failures(2);
+      first = next_parked();
+      second = next_parked();
+      if (patrol_log_of(first) == patrol_log_of(second))
+        fail("bench parked uncorrectable patrol lines with equal PATROL_LOG values");
+      send_failure(first);
+      send_failure(second);
+      reg_expect(REG_PATROL_LOG, patrol_log_of(first), "PATROL_LOG after two lines past a core reset");
+      reg_expect(REG_STATUS, 32'h5, "STATUS after two lines past a core reset");
+      patrol_quiesce(PATROL_CLEAN);
+      reg_expect(REG_PATROL_LOG, last_patrol_log, "PATROL_LOG after the patrol drained");
+      check_counters(1);
+    endtask
+
     task test_contexts();
       read_item item;
       logic sub;
@@ -2708,7 +3103,7 @@
         core_clk = 1'b0;
       end
       begin
-        #3.7;
+        #(REG_START_NS);
         forever begin
           #(REG_PERIOD_NS / 2.0);
           reg_clk = !reg_clk;
@@ -2720,6 +3115,7 @@
   always @(posedge core_clk)
     cycle <= cycle + 1;
 
+
   always @(negedge core_clk) begin
     tb.core_cycle();
     ticks++;
@@ -2763,6 +3159,7 @@
       "registers": tb.test_registers();
       "resets": tb.test_resets();
       "contexts": tb.test_contexts();
+      "patrol_log_first": tb.test_patrol_log_first();
       default: tb.fail($sformatf("no test named %s", test_name));
     endcase
     tb.finish_run();
