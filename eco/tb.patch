--- a/tb/pim_canceller_tb.sv
+++ b/tb/pim_canceller_tb.sv
@@ -32,6 +32,15 @@
   localparam int EVENT_SLOW_OUTPUT = 8;
   localparam int EVENT_CLIP_RACE = 9;
   localparam int EVENT_START_RACE = 10;
+  localparam int EVENT_ERRPOW_CHECK = 11;
+  localparam int EVENT_PAIR_READ = 12;
+  localparam int EVENT_CLOSE_RACE = 13;
+
+  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
+  localparam logic [15:0] ADDRESS_STATUS = 16'h0014;
+  localparam logic [15:0] ADDRESS_ERRPOW = 16'h0030;
+  localparam logic [15:0] ADDRESS_ERRPOW_COUNT = 16'h0034;
+  localparam logic [31:0] ERRPOW_DONE = 32'h0000_0400;
 
   // a write placed against the start of a receive beat reaches the register file at the 5th rising
   // clk edge after its data phase
@@ -242,6 +251,11 @@
   int event_offset [EVENT_MAX];
   int event_mode [EVENT_MAX];
   int event_line [EVENT_MAX];
+  // results of the error power monitor: expected ERRPOW and ERRPOW_COUNT and another correct pair, or the pair
+  // before and after a close
+  logic [31:0] event_result [EVENT_MAX][4];
+  logic event_alt [EVENT_MAX];
+  logic event_first [EVENT_MAX];
   string phase_label [PHASE_MAX];
   int phase_ready [PHASE_MAX];
   int phase_hold [PHASE_MAX];
@@ -321,6 +335,7 @@
     logic [127:0] value1;
     logic [127:0] value2;
     logic [127:0] value3;
+    logic [127:0] value4;
     int number1;
     int number2;
     int number3;
@@ -504,7 +519,7 @@
         end
         host_total = host_total + 1;
       end else if (word == "@" || word == "~" || word == "rsthclk" || word == "rstclk" || word == "rstwrite" || word == "B"
-                   || word == "H" || word == "K" || word == "S") begin
+                   || word == "H" || word == "K" || word == "S" || word == "P" || word == "Q" || word == "C") begin
         if (event_total >= EVENT_MAX) break;
         event_line[event_total] = line_number;
         event_addr[event_total] = '0;
@@ -513,7 +528,53 @@
         event_count[event_total] = 0;
         event_offset[event_total] = 0;
         event_mode[event_total] = 0;
-        if (word == "S") begin
+        event_alt[event_total] = 1'b0;
+        event_first[event_total] = 1'b0;
+        for (int item = 0; item < 4; item = item + 1)
+          event_result[event_total][item] = '0;
+        if (word == "P") begin
+          // P rx errpow count alt_errpow alt_count: the results read while the receive stream waits after beat rx,
+          // with another correct pair or - -
+          count = $sscanf(line, "%s %d %h %h %s %s", word, relative, value1, value2, field1, field2);
+          if (count != 6) break;
+          event_kind[event_total] = EVENT_ERRPOW_CHECK;
+          event_result[event_total][0] = value1[31:0];
+          event_result[event_total][1] = value2[31:0];
+          if (field1 != "-") begin
+            if (parse_hex(field1, value3) != 1 || parse_hex(field2, value4) != 1) break;
+            event_alt[event_total] = 1'b1;
+            event_result[event_total][2] = value3[31:0];
+            event_result[event_total][3] = value4[31:0];
+          end
+        end else if (word == "Q") begin
+          // Q rx errpow count errpow count: the host's reading of the pair from beat rx on, with the pair before and
+          // after the close that may come in between
+          count = $sscanf(line, "%s %d %h %h %h %h", word, relative, value1, value2, value3, value4);
+          if (count != 6) break;
+          event_kind[event_total] = EVENT_PAIR_READ;
+          event_result[event_total][0] = value1[31:0];
+          event_result[event_total][1] = value2[31:0];
+          event_result[event_total][2] = value3[31:0];
+          event_result[event_total][3] = value4[31:0];
+        end else if (word == "C") begin
+          // C rx mode offset errpow count errpow count: the phase's train, whose beat rx closes a measured dmrs
+          // symbol, with the pair before and after. Mode 0 calibrates the close and a STATUS clear, 1 lands the clear
+          // offset cycles after the close, 2 calibrates a read against it, and 3 and 4 land a read of ERRPOW and
+          // of ERRPOW_COUNT offset cycles after it.
+          count = $sscanf(line, "%s %d %d %d %h %h %h %h", word, relative, number1, number2, value1, value2, value3,
+                          value4);
+          if (count != 8 || number1 < 0 || number1 > 4) break;
+          event_kind[event_total] = EVENT_CLOSE_RACE;
+          event_mode[event_total] = number1;
+          event_offset[event_total] = number2;
+          event_count[event_total] = phase_rx_first[phase];
+          event_addr[event_total] = (number1 == 3) ? ADDRESS_ERRPOW : (number1 == 4) ? ADDRESS_ERRPOW_COUNT : ADDRESS_STATUS;
+          event_data[event_total] = ERRPOW_DONE;
+          event_result[event_total][0] = value1[31:0];
+          event_result[event_total][1] = value2[31:0];
+          event_result[event_total][2] = value3[31:0];
+          event_result[event_total][3] = value4[31:0];
+        end else if (word == "S") begin
           // S rx offset addr data: a write that lands so that receive beat rx starts offset clk cycles after the
           // cycle that follows the register update
           count = $sscanf(line, "%s %d %d %h %h", word, relative, number1, value1, value2);
@@ -557,12 +618,19 @@
           event_data[event_total] = value2[31:0];
         end else if (word == "rsthclk" || word == "rstclk") begin
           // rsthclk rx cycles 1: the first transfer after the reset is sampled at the second rising hclk edge
+          // rsthclk rx cycles mode addr data: the first access after the reset reads addr
           count = $sscanf(line, "%s %d %d", word, relative, number1);
           if (count != 3) break;
           event_kind[event_total] = (word == "rstclk") ? EVENT_RESET_CLK : EVENT_RESET_HCLK;
           event_count[event_total] = number1;
           if (word == "rsthclk" && $sscanf(line, "%s %d %d %d", word, relative, number1, number2) == 4)
             event_mode[event_total] = number2;
+          if (word == "rsthclk" && $sscanf(line, "%s %d %d %d %h %h", word, relative, number1, number2, value1, value2) == 6)
+          begin
+            event_first[event_total] = 1'b1;
+            event_addr[event_total] = value1[15:0];
+            event_data[event_total] = value2[31:0];
+          end
         end else begin
           count = $sscanf(line, "%s %d %s", word, relative, field1);
           if (count != 3) break;
@@ -992,6 +1060,7 @@
   logic [31:0] last_rdata = '0;
   logic write_unsettled = 1'b0;
   realtime transfer_done_at = 0.0;
+  realtime transfer_started_at = 0.0;
   int data_wait = 0;
   logic bus_request;
   int head_slot;
@@ -1089,6 +1158,7 @@
           data_slot <= head_slot;
         end
         queue_pop <= queue_pop + 1;
+        transfer_started_at <= $realtime;
         hwdata_reg <= queue_wdata[head_slot];
         if (phase_id >= 0 && phase_gaps[phase_id] != 0) begin
           bus_random <= next_random(bus_random ^ seed);
@@ -1302,7 +1372,8 @@
     for (int index = from; index < last; index = index + 1)
       if (event_kind[index] == EVENT_PAUSE_WRITE || event_kind[index] == EVENT_PAUSE_READ
           || event_kind[index] == EVENT_RESET_CLK || event_kind[index] == EVENT_RESET_WRITE
-          || event_kind[index] == EVENT_CLIP_RACE || event_kind[index] == EVENT_START_RACE)
+          || event_kind[index] == EVENT_CLIP_RACE || event_kind[index] == EVENT_START_RACE
+          || event_kind[index] == EVENT_ERRPOW_CHECK || event_kind[index] == EVENT_CLOSE_RACE)
         return index;
     return -1;
   endfunction
@@ -1332,7 +1403,7 @@
     slow = next_slow(from, last);
     @(negedge clk);
     rx_pause_at = (index < 0) ? FOREVER
-                  : (event_kind[index] == EVENT_CLIP_RACE) ? event_count[index] - 1
+                  : (event_kind[index] == EVENT_CLIP_RACE || event_kind[index] == EVENT_CLOSE_RACE) ? event_count[index] - 1
                   : (event_kind[index] == EVENT_START_RACE) ? event_rx[index] - 1
                   : event_rx[index];
     rx_pause_reset = (index >= 0) && (event_kind[index] == EVENT_RESET_CLK || event_kind[index] == EVENT_RESET_WRITE);
@@ -1351,7 +1422,8 @@
     end
   endtask
 
-  task automatic reset_hclk(input int cycles, input int late_access);
+  task automatic reset_hclk(input int cycles, input int late_access, input logic [15:0] first_addr,
+                           input logic [31:0] first_data, input int line);
     settle_writes();
     center_hclk();
     @(negedge hclk);
@@ -1365,7 +1437,7 @@
       bus_put(16'h0000, 1'b0, 2, '0, '0, EXPECT_ERROR, 1'b0, 0);
       bus_drain();
     end
-    access_with_retry(16'h0000, 1'b0, ID_BASE + case_taps, '1, 1'b1, 0, 1'b1);
+    access_with_retry(first_addr, 1'b0, first_data, '1, 1'b1, line, 1'b1);
     main_waiting = 1'b0;
   endtask
 
@@ -1555,12 +1627,42 @@
     while (to_ps($realtime) < queue_ps)
       @(negedge hclk);
     if (queue_push != queue_done || bus_gap != 0 || cancel_next)
-      report_error($sformatf("clip race (case line %0d): the bus is not idle", event_line[index]));
+      report_error($sformatf("race (case line %0d): the bus is not idle", event_line[index]));
     bus_put(event_addr[index], 1'b1, 2, event_data[index], '1, EXPECT_OKAY, 1'b0, event_line[index]);
     bus_drain();
     ended_ps = to_ps(transfer_done_at);
     if (ended_ps != queue_ps + hclk_low_ps + hclk_low_ps + hclk_high_ps)
-      report_error($sformatf("clip race (case line %0d): write ended at %0d ps", event_line[index], ended_ps));
+      report_error($sformatf("race (case line %0d): write ended at %0d ps", event_line[index], ended_ps));
+  endtask
+
+  // Then the clear of a calibration. Its data phase ends half a clk period before a clk edge, and the low phase
+  // after it is stretched by a step of an eighth of an hclk period, so that the hclk edges that take irq across meet
+  // the landing edge at every phase. Without the stretch they keep the phase of the data phase against clk, and with
+  // an hclk period of three clk periods or more the window of three edges never narrows.
+  task automatic calibrate_clear(input int index, input string what);
+    longint clk_ps;
+    longint hclk_ps;
+    longint target;
+    longint queue_ps;
+    longint ended_ps;
+    clk_ps = clk_low_ps + clk_high_ps;
+    hclk_ps = hclk_low_ps + hclk_high_ps;
+    wait (out_index >= phase_rx_end[phase_id]);
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    target = clk_ps / 2;
+    shift_hclk(clk_low_ps - target - 2 * hclk_ps, clk_ps);
+    queue_ps = to_ps($realtime) + hclk_high_ps;
+    hclk_stretch_from_ps = queue_ps + hclk_low_ps + hclk_ps;
+    hclk_stretch_ps = ((2 * (clear_trials % 8) + 1) * hclk_ps) / 16;
+    timed_write(queue_ps, index, ended_ps);
+    if (clk_edge_ps(clk_edge_after(ended_ps)) - ended_ps != target)
+      report_error($sformatf("%s (case line %0d): write ended %0d ps before a clk edge, not %0d", what, event_line[index],
+                             clk_edge_ps(clk_edge_after(ended_ps)) - ended_ps, target));
+    repeat (64) @(posedge hclk);
+    if (irq !== 1'b0)
+      report_error($sformatf("%s (case line %0d): irq did not fall after the clear", what, event_line[index]));
+    clear_candidates &= irq_window(irq_fell_window, clk_edge_after(ended_ps));
+    clear_trials = clear_trials + 1;
   endtask
 
   task automatic clip_race(input int index);
@@ -1640,26 +1742,7 @@
         report_error($sformatf("clip race (case line %0d): beat %0d of the train left %0d cycles after its start, not %0d",
                                event_line[index], r - first, out_cycle_mem[r] - int'(best), train_latency));
 
-      // Then the clear. Its data phase ends half a clk period before a clk edge, and the low phase after it is
-      // stretched by a step of an eighth of an hclk period, so that the hclk edges that take irq across meet the
-      // landing edge at every phase. Without the stretch they keep the phase of the data phase against clk, and
-      // with an hclk period of three clk periods or more the window of three edges never narrows.
-      wait (out_index >= phase_rx_end[phase_id]);
-      repeat (SETTLE_CYCLES) @(posedge clk);
-      target = clk_ps / 2;
-      shift_hclk(clk_low_ps - target - 2 * hclk_ps, clk_ps);
-      queue_ps = to_ps($realtime) + hclk_high_ps;
-      hclk_stretch_from_ps = queue_ps + hclk_low_ps + hclk_ps;
-      hclk_stretch_ps = ((2 * (clear_trials % 8) + 1) * hclk_ps) / 16;
-      timed_write(queue_ps, index, ended_ps);
-      if (clk_edge_ps(clk_edge_after(ended_ps)) - ended_ps != target)
-        report_error($sformatf("clip race (case line %0d): write ended %0d ps before a clk edge, not %0d", event_line[index],
-                               clk_edge_ps(clk_edge_after(ended_ps)) - ended_ps, target));
-      repeat (64) @(posedge hclk);
-      if (irq !== 1'b0)
-        report_error($sformatf("clip race (case line %0d): irq did not fall after the clear", event_line[index]));
-      clear_candidates &= irq_window(irq_fell_window, clk_edge_after(ended_ps));
-      clear_trials = clear_trials + 1;
+      calibrate_clear(index, "clip race");
       $display("clip race (case line %0d): calibration of branch %0d, event %b, clear %b", event_line[index], branch,
                event_candidates[branch][CANDIDATE_BIAS - 32 +: 40], clear_candidates[CANDIDATE_BIAS - 8 +: 24]);
       return;
@@ -1756,6 +1839,344 @@
                event_line[index], event_offset[index]);
   endtask
 
+  // error power monitor
+  int errpow_checks = 0;
+  int pair_readings = 0;
+  int pair_repeated = 0;
+
+  task automatic read_register(input logic [15:0] addr, input int line, output logic [31:0] data);
+    bus_push(addr, 1'b0, 2, '0, '0, EXPECT_OKAY, 1'b0, line);
+    bus_drain();
+    data = last_rdata;
+  endtask
+
+  task automatic read_results(input int line, output logic [31:0] errpow, output logic [31:0] count);
+    read_register(ADDRESS_ERRPOW, line, errpow);
+    read_register(ADDRESS_ERRPOW_COUNT, line, count);
+  endtask
+
+  // a P event: the results of the dmrs symbol that closed before beat rx, while the receive stream waits
+  task automatic errpow_check(input int index);
+    logic [31:0] errpow;
+    logic [31:0] count;
+    read_results(event_line[index], errpow, count);
+    if (!({errpow, count} === {event_result[index][0], event_result[index][1]}
+          || (event_alt[index] && {errpow, count} === {event_result[index][2], event_result[index][3]})))
+      report_error($sformatf("ERRPOW %h ERRPOW_COUNT %h (case line %0d), expected %h %h%s", errpow, count,
+                             event_line[index], event_result[index][0], event_result[index][1],
+                             event_alt[index] ? $sformatf(" or %h %h", event_result[index][2], event_result[index][3]) : ""));
+    errpow_checks = errpow_checks + 1;
+  endtask
+
+  // A Q event: the host's reading of the pair (PIM canceller interface, section Error power monitor). It clears
+  // errpow_done, reads ERRPOW and ERRPOW_COUNT and then STATUS, and reads again while errpow_done is set. The pair
+  // that it keeps is the one before or the one after the close that the case places near it.
+  task automatic pair_protocol(input int index);
+    logic [31:0] errpow;
+    logic [31:0] count;
+    logic [31:0] status;
+    logic [63:0] first_pair;
+    int attempt;
+    status = ERRPOW_DONE;
+    for (attempt = 0; attempt < 4 && status[10] !== 1'b0; attempt = attempt + 1) begin
+      bus_push(ADDRESS_STATUS, 1'b1, 2, ERRPOW_DONE, '1, EXPECT_OKAY, 1'b0, event_line[index]);
+      read_results(event_line[index], errpow, count);
+      read_register(ADDRESS_STATUS, event_line[index], status);
+      if (attempt == 0)
+        first_pair = {errpow, count};
+    end
+    if (status[10] !== 1'b0)
+      report_error($sformatf("pair reading (case line %0d): errpow_done still set after %0d readings", event_line[index],
+                             attempt));
+    else if ({errpow, count} !== {event_result[index][0], event_result[index][1]}
+             && {errpow, count} !== {event_result[index][2], event_result[index][3]})
+      report_error($sformatf("pair reading (case line %0d): ERRPOW %h ERRPOW_COUNT %h, expected %h %h or %h %h",
+                             event_line[index], errpow, count, event_result[index][0], event_result[index][1],
+                             event_result[index][2], event_result[index][3]));
+    $display("pair reading (case line %0d): %0d readings, first %h %h, kept %h %h", event_line[index], attempt,
+             first_pair[63:32], first_pair[31:0], errpow, count);
+    pair_readings = pair_readings + 1;
+    if (attempt > 1)
+      pair_repeated = pair_repeated + 1;
+  endtask
+
+  // Close races timed from irq. The close of a train's measured dmrs symbol is placed against the output transfer of
+  // the beat that closes it from the rise of irq, as a clip event is, and a STATUS clear from its fall. A STATUS
+  // read then places the cycle in which a read takes the registers against the end of its address phase, because
+  // errpow_done reads as set only from the cycle after the close. Each read starts its address phase half a clk
+  // period before a clk edge, in calibration and race alike, so that its crossing takes the same clk edges.
+  localparam int READ_SPAN = 64;
+  // The close sets errpow_done at the 23rd rising clk edge after the closing beat is transferred with the pipeline
+  // idle, and the beat's fft_tvalid rises at the 34th (PIM canceller interface, section Latencies), so with the fft
+  // ready the close lies 12 edges before the beat's output transfer, whatever the beat's start.
+  localparam int CLOSE_BEFORE_OUTPUT = 12;
+
+  logic [127:0] close_candidates = '1;
+  logic [READ_SPAN - 1:0] read_candidates = '1;
+  int close_trials = 0;
+  int read_trials = 0;
+  int close_latency = -1;
+  logic [2:0] close_seen [3] = '{3'b000, 3'b000, 3'b000};
+  logic [2:0] close_raced = '0;
+
+  // a read offset after which a trial splits the remaining read candidates, or around the only one left
+  function automatic int read_split(input logic [READ_SPAN - 1:0] mask, input int trial);
+    int count;
+    int seen;
+    count = $countones(mask);
+    seen = 0;
+    for (int offset = 0; offset < READ_SPAN; offset = offset + 1)
+      if (mask[offset]) begin
+        seen = seen + 1;
+        if (count == 1)
+          return (trial % 2 == 0) ? offset : offset - 1;
+        if (seen == count / 2)
+          return offset;
+      end
+    return -1000;
+  endfunction
+
+  function automatic int read_candidate(input logic [READ_SPAN - 1:0] mask);
+    if (!$onehot(mask))
+      return -1000;
+    for (int offset = 0; offset < READ_SPAN; offset = offset + 1)
+      if (mask[offset])
+        return offset;
+    return -1000;
+  endfunction
+
+  task automatic close_race(input int index);
+    int r;
+    int first;
+    int mode;
+    int close_offset_found;
+    int clear_offset_found;
+    int read_offset;
+    int split;
+    int offset;
+    int aim;
+    longint clk_ps;
+    longint hclk_ps;
+    longint now;
+    longint best;
+    longint target;
+    longint queue_ps;
+    longint ended_ps;
+    longint address_ps;
+    longint landing;
+    longint close_cycle;
+    longint periods;
+    logic [31:0] data;
+    logic [31:0] errpow;
+    logic [31:0] count;
+    logic [31:0] expected;
+    r = event_rx[index];
+    first = event_count[index];
+    mode = event_mode[index];
+    clk_ps = clk_low_ps + clk_high_ps;
+    hclk_ps = hclk_low_ps + hclk_high_ps;
+
+    wait (out_index >= first);
+    bus_drain();
+    main_waiting = 1'b1;
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    @(negedge clk);
+    now = to_ps($realtime);
+    main_waiting = 1'b0;
+    close_offset_found = candidate(close_candidates);
+    clear_offset_found = candidate(clear_candidates);
+    read_offset = read_candidate(read_candidates);
+
+    if (mode == 0) begin
+      // calibration of the close, then of the clear, as for a clip event
+      if (irq !== 1'b0)
+        report_error($sformatf("close race (case line %0d): irq is high before the calibration train", event_line[index]));
+      best = clk_edge_after(now + 3 * hclk_ps) + 2;
+      split = split_candidate(close_candidates);
+      if (close_latency >= 0 && split != -1000)
+        shift_hclk(clk_edge_ps(best + close_latency + split + 1) + clk_ps / 2, hclk_ps);
+      else begin
+        target = ((2 * (close_trials % 3) + 1) * hclk_ps) / 6;
+        shift_hclk(clk_edge_ps(best) - target, hclk_ps);
+      end
+      release_train(clk_edge_ps(best), first);
+      wait (out_index > r);
+      repeat (64) @(posedge hclk);
+      if (irq !== 1'b1)
+        report_error($sformatf("close race (case line %0d): irq did not rise at the close", event_line[index]));
+      close_candidates &= irq_window(irq_rose_window, out_cycle_mem[r]);
+      close_trials = close_trials + 1;
+      if (close_latency < 0)
+        close_latency = out_cycle_mem[r] - int'(best);
+      else if (close_latency != out_cycle_mem[r] - int'(best))
+        report_error($sformatf("close race (case line %0d): the closing beat left %0d cycles after the train started, not %0d",
+                               event_line[index], out_cycle_mem[r] - int'(best), close_latency));
+      if ($onehot(close_candidates) && candidate(close_candidates) != -CLOSE_BEFORE_OUTPUT)
+        report_error($sformatf("close race (case line %0d): errpow_done set %0d edges before the output transfer, not %0d",
+                               event_line[index], -candidate(close_candidates), CLOSE_BEFORE_OUTPUT));
+      calibrate_clear(index, "close race");
+      $display("close race (case line %0d): calibration, close %b, clear %b", event_line[index],
+               close_candidates[CANDIDATE_BIAS - 32 +: 40], clear_candidates[CANDIDATE_BIAS - 8 +: 24]);
+    end else if (close_offset_found == -1000 || close_latency < 0 || (mode == 1 && clear_offset_found == -1000)
+                 || (mode >= 3 && read_offset == -1000)) begin
+      report_error($sformatf("close race (case line %0d): calibration not settled (close %b, clear %b, read %b)",
+                             event_line[index], close_candidates[CANDIDATE_BIAS - 32 +: 40],
+                             clear_candidates[CANDIDATE_BIAS - 8 +: 24], read_candidates));
+      release_train(clk_edge_ps(clk_edge_after(now) + 2), first);
+    end else if (mode == 1) begin
+      // the clear lands offset cycles after the close
+      center_hclk();
+      now = to_ps($realtime);
+      queue_ps = now + hclk_high_ps - hclk_ps;
+      best = -1;
+      while (best < 0) begin
+        queue_ps = queue_ps + hclk_ps;
+        ended_ps = queue_ps + hclk_low_ps + hclk_ps;
+        target = clk_edge_after(ended_ps) + clear_offset_found - event_offset[index] - close_offset_found - close_latency;
+        if ((ended_ps - clk_low_ps) % clk_ps != 0 && clk_edge_ps(target) >= now + 4 * clk_ps)
+          best = target;
+      end
+      release_train(clk_edge_ps(best), first);
+      timed_write(queue_ps, index, ended_ps);
+      wait (out_index > r);
+      close_cycle = out_cycle_mem[r] + close_offset_found;
+      landing = clk_edge_after(ended_ps) + clear_offset_found;
+      offset = int'(landing - close_cycle);
+      if (offset >= -1 && offset <= 1)
+        close_seen[0][offset + 1] = 1'b1;
+      close_raced[0] = 1'b1;
+      $display("close race (case line %0d): clear lands %0d cycles after the close (aimed at %0d)", event_line[index],
+               offset, event_offset[index]);
+      bus_push(ADDRESS_STATUS, 1'b0, 2, (offset <= 0) ? ERRPOW_DONE : 32'h0, ERRPOW_DONE, EXPECT_OKAY, 1'b1,
+               event_line[index]);
+      bus_drain();
+    end else begin
+      // A read whose address phase ends at address_ps, half a clk period before a clk edge, n hclk periods after a
+      // shift of hclk, and a train released so that the close falls aim cycles after the edge that follows it
+      aim = (mode == 2) ? read_split(read_candidates, read_trials) : read_offset - event_offset[index];
+      periods = ((close_latency + close_offset_found - aim + 16) * clk_ps) / hclk_ps + 4;
+      shift_hclk(clk_low_ps - clk_ps / 2 - periods * hclk_ps, clk_ps);
+      address_ps = to_ps($realtime) + periods * hclk_ps;
+      best = clk_edge_after(address_ps) + aim - close_offset_found - close_latency;
+      if (clk_edge_ps(best) < to_ps($realtime) + 3 * clk_ps)
+        report_error($sformatf("close race (case line %0d): the train would start before it is released", event_line[index]));
+      release_train(clk_edge_ps(best), first);
+      while (to_ps($realtime) < address_ps - hclk_low_ps)
+        @(negedge hclk);
+      if (queue_push != queue_done || bus_gap != 0 || cancel_next)
+        report_error($sformatf("close race (case line %0d): the bus is not idle", event_line[index]));
+      bus_put(event_addr[index], 1'b0, 2, '0, '0, EXPECT_OKAY, 1'b0, event_line[index]);
+      bus_drain();
+      data = last_rdata;
+      if (to_ps(transfer_started_at) != address_ps)
+        report_error($sformatf("close race (case line %0d): read address phase ended at %0d ps, not %0d", event_line[index],
+                               to_ps(transfer_started_at), address_ps));
+      wait (out_index > r);
+      close_cycle = out_cycle_mem[r] + close_offset_found;
+      offset = int'(close_cycle - clk_edge_after(address_ps));
+      if (mode == 2) begin
+        // errpow_done set: the read took STATUS in a cycle after the close, so its offset is above the close's
+        for (int candidate_offset = 0; candidate_offset < READ_SPAN; candidate_offset = candidate_offset + 1)
+          if ((data[10] === 1'b1) != (candidate_offset > offset))
+            read_candidates[candidate_offset] = 1'b0;
+        read_trials = read_trials + 1;
+        if (read_candidates == '0)
+          report_error($sformatf("close race (case line %0d): the read calibration contradicts itself", event_line[index]));
+        $display("close race (case line %0d): read calibration, close %0d cycles after the address phase, errpow_done %b, read %b",
+                 event_line[index], offset, data[10], read_candidates);
+      end else begin
+        offset = read_offset - offset;
+        expected = event_result[index][(offset <= 0) ? mode - 3 : mode - 1];
+        if (offset >= -1 && offset <= 1)
+          close_seen[mode - 2][offset + 1] = 1'b1;
+        close_raced[mode - 2] = 1'b1;
+        $display("close race (case line %0d): read of 0x%04h %0d cycles after the close (aimed at %0d) returns %h",
+                 event_line[index], event_addr[index], offset, event_offset[index], data);
+        if (data !== expected)
+          report_error($sformatf("close race (case line %0d): read of 0x%04h %0d cycles after the close returned %h, expected %h",
+                                 event_line[index], event_addr[index], offset, data, expected));
+      end
+    end
+
+    // the results of the train's close
+    wait (out_index >= phase_rx_end[phase_id]);
+    read_results(event_line[index], errpow, count);
+    if ({errpow, count} !== {event_result[index][2], event_result[index][3]})
+      report_error($sformatf("close race (case line %0d): ERRPOW %h ERRPOW_COUNT %h after the train, expected %h %h",
+                             event_line[index], errpow, count, event_result[index][2], event_result[index][3]));
+    errpow_checks = errpow_checks + 1;
+  endtask
+
+  // Every dmrs symbol that closes once the case has enabled the monitor is followed by a check of its results: a
+  // P event after the close and before the next one, the close race of its train, or reads after the stream when no
+  // other close follows in the phase.
+  task automatic check_errpow_coverage(input string path);
+    int monitor_from;
+    int phase;
+    int index;
+    int last;
+    logic reset;
+    logic previous_cp;
+    int open;
+    int next_close;
+    logic covered;
+    int closes [$];
+    monitor_from = FOREVER;
+    for (phase = 0; phase < phase_total && monitor_from == FOREVER; phase = phase + 1) begin
+      for (index = phase_host_first[phase]; index < phase_host_end[phase]; index = index + 1)
+        if ((host_kind[index] == HOST_WRITE || host_kind[index] == HOST_NO_WAIT) && host_addr[index] == ADDRESS_CTRL
+            && host_data[index][6] && monitor_from == FOREVER)
+          monitor_from = (index < phase_host_split[phase]) ? phase_rx_first[phase] : phase_rx_end[phase];
+      for (index = phase_event_first[phase]; index < phase_event_end[phase]; index = index + 1)
+        if ((event_kind[index] == EVENT_PAUSE_WRITE || event_kind[index] == EVENT_RACE_WRITE
+             || event_kind[index] == EVENT_HELD_WRITE || event_kind[index] == EVENT_START_RACE)
+            && event_addr[index] == ADDRESS_CTRL && event_data[index][6] && event_rx[index] + 1 < monitor_from)
+          monitor_from = event_rx[index] + 1;
+    end
+
+    previous_cp = 1'b0;
+    open = 0;
+    for (phase = 0; phase < phase_total; phase = phase + 1) begin
+      last = phase_rx_end[phase];
+      reset = 1'b0;
+      for (index = phase_event_first[phase]; index < phase_event_end[phase]; index = index + 1)
+        if (event_kind[index] == EVENT_RESET_CLK || event_kind[index] == EVENT_RESET_WRITE) begin
+          last = event_rx[index] + 1;
+          reset = 1'b1;
+        end
+      closes.delete();
+      for (index = phase_rx_first[phase]; index < last; index = index + 1) begin
+        if (rx_user_mem[index][0] && !previous_cp) begin
+          if (open == 2)
+            closes.push_back(index);
+          open = rx_user_mem[index][1] ? 2 : 1;
+        end
+        previous_cp = rx_user_mem[index][0];
+      end
+      for (int close = 0; close < closes.size(); close = close + 1) begin
+        if (closes[close] < monitor_from)
+          continue;
+        next_close = (close + 1 < closes.size()) ? closes[close + 1] : FOREVER;
+        covered = 1'b0;
+        for (index = phase_event_first[phase]; index < phase_event_end[phase]; index = index + 1)
+          if ((event_kind[index] == EVENT_ERRPOW_CHECK && event_rx[index] >= closes[close] + 4 && event_rx[index] < next_close)
+              || (event_kind[index] == EVENT_CLOSE_RACE && event_rx[index] == closes[close]))
+            covered = 1'b1;
+        if (next_close == FOREVER && !reset)
+          for (index = phase_host_split[phase]; index < phase_host_end[phase]; index = index + 1)
+            if (host_kind[index] == HOST_READ && host_addr[index] == ADDRESS_ERRPOW)
+              covered = 1'b1;
+        if (!covered)
+          report_error($sformatf("%s: the dmrs symbol that closes at beat %0d of phase %s is not checked", path,
+                                 closes[close] - phase_rx_first[phase], phase_label[phase]));
+      end
+      if (reset) begin
+        previous_cp = 1'b0;
+        open = 0;
+      end
+    end
+  endtask
+
   // sustained throughput
   int measure_first = -1;
   int measure_last = -1;
@@ -1774,7 +2195,8 @@
       for (index = phase_event_first[phase]; index <= phase_event_end[phase]; index = index + 1) begin
         if (index < phase_event_end[phase] && event_kind[index] != EVENT_PAUSE_WRITE
             && event_kind[index] != EVENT_PAUSE_READ && event_kind[index] != EVENT_RESET_CLK
-            && event_kind[index] != EVENT_RESET_WRITE && event_kind[index] != EVENT_CLIP_RACE)
+            && event_kind[index] != EVENT_RESET_WRITE && event_kind[index] != EVENT_CLIP_RACE
+            && event_kind[index] != EVENT_ERRPOW_CHECK && event_kind[index] != EVENT_CLOSE_RACE)
           continue;
         stop = (index < phase_event_end[phase]) ? event_rx[index] + 1 : phase_rx_end[phase];
         if (stop - start > best) begin
@@ -1862,6 +2284,7 @@
       finish_fail($sformatf("case %s not read", path));
     if (case_taps != taps)
       finish_fail($sformatf("case %s is for TAPS %0d, the design has TAPS %0d", path, case_taps, taps));
+    check_errpow_coverage(path);
     $display("case %s: %0d phases, %0d tx, %0d rx, %0d host commands, %0d events",
              path, phase_total, tx_total, rx_total, host_total, event_total);
 
@@ -1883,7 +2306,7 @@
       streams_on = 1'b1;
 
       for (index = phase_event_first[phase]; index < phase_event_end[phase] && !after_reset; index = index + 1) begin
-        if (event_kind[index] == EVENT_CLIP_RACE)
+        if (event_kind[index] == EVENT_CLIP_RACE || event_kind[index] == EVENT_CLOSE_RACE)
           wait (rx_done >= event_count[index]);
         else if (event_kind[index] == EVENT_START_RACE)
           wait (rx_done >= event_rx[index]);
@@ -1930,8 +2353,21 @@
             start_race(index);
             set_pause(index + 1, phase_event_end[phase]);
           end
+          EVENT_ERRPOW_CHECK: begin
+            errpow_check(index);
+            set_pause(index + 1, phase_event_end[phase]);
+          end
+          EVENT_PAIR_READ:
+            pair_protocol(index);
+          EVENT_CLOSE_RACE: begin
+            close_race(index);
+            set_pause(index + 1, phase_event_end[phase]);
+          end
           EVENT_RESET_HCLK:
-            reset_hclk(event_count[index], event_mode[index]);
+            if (event_first[index])
+              reset_hclk(event_count[index], event_mode[index], event_addr[index], event_data[index], event_line[index]);
+            else
+              reset_hclk(event_count[index], event_mode[index], 16'h0000, ID_BASE + case_taps, 0);
           EVENT_RESET_WRITE: begin
             reset_clk_after_write(event_count[index], event_offset[index], event_addr[index], event_data[index],
                                   event_line[index]);
@@ -1970,6 +2406,15 @@
 
     if (race_total > 0 && race_seen != 3'b111)
       report_error($sformatf("the clip races landed one cycle before, in and after the event %b, not all three", race_seen));
+    for (int kind = 0; kind < 3; kind = kind + 1)
+      if (close_raced[kind] && close_seen[kind] != 3'b111)
+        report_error($sformatf("the %s landed one cycle before, in and after the close %b, not all three",
+                               (kind == 0) ? "clears" : (kind == 1) ? "reads of ERRPOW" : "reads of ERRPOW_COUNT",
+                               close_seen[kind]));
+    if (pair_readings > 0 && (pair_repeated == 0 || pair_repeated == pair_readings))
+      report_error($sformatf("%0d of %0d readings of the pair met a close, not some of them", pair_repeated, pair_readings));
+    if (errpow_checks > 0)
+      $display("error power monitor: %0d checks of the results, %0d readings of the pair", errpow_checks, pair_readings);
 
     if (test_name == "workload")
       report_throughput();
