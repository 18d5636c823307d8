--- a/tb/pim_canceller_tb.sv
+++ b/tb/pim_canceller_tb.sv
@@ -27,6 +27,13 @@
   localparam int EVENT_RESET_CLK = 4;
   localparam int EVENT_HELD_WRITE = 5;
   localparam int EVENT_RESET_WRITE = 6;
+  localparam int EVENT_CLEAR_RACE = 7;
+
+  // release 1.1: a STATUS write timed against the clip event of a receive beat. With the pipeline idle, the clip
+  // flag of branch b of a beat reaches STATUS at the rising clk edge RACE_EVENT_EDGES + 4b after the edge that
+  // transferred the beat, and a write reaches the register file at the 5th rising clk edge after its data phase.
+  localparam int RACE_EVENT_EDGES = 22;
+  localparam int WRITE_EDGES = 5;
 
   localparam int EXPECT_OKAY = 0;
   localparam int EXPECT_ERROR = 1;
@@ -460,7 +467,8 @@
           host_count[host_total] = number1;
         end
         host_total = host_total + 1;
-      end else if (word == "@" || word == "~" || word == "rsthclk" || word == "rstclk" || word == "rstwrite" || word == "B") begin
+      end else if (word == "@" || word == "~" || word == "rsthclk" || word == "rstclk" || word == "rstwrite" || word == "B"
+                   || word == "Z") begin
         if (event_total >= EVENT_MAX) break;
         event_line[event_total] = line_number;
         event_addr[event_total] = '0;
@@ -468,7 +476,15 @@
         event_mask[event_total] = '1;
         event_count[event_total] = 0;
         event_offset[event_total] = 0;
-        if (word == "rstwrite") begin
+        if (word == "Z") begin
+          // Z rx offset addr data: a write that lands offset clk cycles after the last clip event of receive beat rx
+          count = $sscanf(line, "%s %d %d %h %h", word, relative, number1, value1, value2);
+          if (count != 5) break;
+          event_kind[event_total] = EVENT_CLEAR_RACE;
+          event_offset[event_total] = number1;
+          event_addr[event_total] = value1[15:0];
+          event_data[event_total] = value2[31:0];
+        end else if (word == "rstwrite") begin
           count = $sscanf(line, "%s %d %d %d %h %h", word, relative, number1, number2, value1, value2);
           if (count != 6) break;
           event_kind[event_total] = EVENT_RESET_WRITE;
@@ -622,6 +638,7 @@
   int rx_tx_now;
   int rx_gap_left;
   logic rx_halt;
+  realtime rx_take_at = 0.0;
 
   always @(posedge clk) begin
     rx_saw_tx = tx_tvalid && tx_tready;
@@ -637,8 +654,10 @@
     end else if (phase_id >= 0) begin
       rx_next = rx_done + (rx_take ? 1 : 0);
       rx_tx_now = tx_done + (rx_saw_tx ? 1 : 0);
-      if (rx_take)
+      if (rx_take) begin
         rx_done <= rx_next;
+        rx_take_at <= $realtime;
+      end
       rx_halt = rx_stopped || (rx_take && rx_pause_reset && rx_done == rx_pause_at);
       if (rx_halt)
         rx_stopped <= 1'b1;
@@ -847,6 +866,7 @@
   logic last_error = 1'b0;
   logic [31:0] last_rdata = '0;
   logic write_unsettled = 1'b0;
+  realtime transfer_done_at = 0.0;
   int data_wait = 0;
   logic bus_request;
   int head_slot;
@@ -899,6 +919,7 @@
       if (data_phase) begin
         if (ahb_hreadyout === 1'b1) begin
           complete_transfer(data_slot, ahb_hresp, ahb_hrdata);
+          transfer_done_at <= $realtime;
           last_error <= ahb_hresp;
           last_rdata <= ahb_hrdata;
           if (!queue_write[data_slot] && ahb_hresp === 1'b0 && queue_push == queue_done + 1)
@@ -1113,7 +1134,8 @@
   function automatic int next_pause(input int from, input int last);
     for (int index = from; index < last; index = index + 1)
       if (event_kind[index] == EVENT_PAUSE_WRITE || event_kind[index] == EVENT_PAUSE_READ
-          || event_kind[index] == EVENT_RESET_CLK || event_kind[index] == EVENT_RESET_WRITE)
+          || event_kind[index] == EVENT_RESET_CLK || event_kind[index] == EVENT_RESET_WRITE
+          || event_kind[index] == EVENT_CLEAR_RACE)
         return index;
     return -1;
   endfunction
@@ -1133,7 +1155,7 @@
     index = next_pause(from, last);
     hold = next_hold(from, last);
     @(negedge clk);
-    rx_pause_at = (index < 0) ? FOREVER : event_rx[index];
+    rx_pause_at = (index < 0) ? FOREVER : (event_kind[index] == EVENT_CLEAR_RACE) ? event_rx[index] - 1 : event_rx[index];
     rx_pause_reset = (index >= 0) && (event_kind[index] == EVENT_RESET_CLK || event_kind[index] == EVENT_RESET_WRITE);
     out_hold_at = (hold < 0) ? FOREVER : event_rx[hold] - 2;
   endtask
@@ -1201,6 +1223,77 @@
     main_waiting = 1'b0;
   endtask
 
+  // release 1.1: the STATUS write of a Z event lands at a chosen clk edge against the clip event of receive beat r,
+  // which waits until the pipeline is idle and is then transferred at the edge that puts its event there
+  function automatic logic clipped_half(input logic [15:0] value);
+    return value == 16'h8000 || value == 16'h7fff;
+  endfunction
+
+  function automatic longint to_ps(input realtime value);
+    return longint'($floor(value * 1000.0 + 0.5));
+  endfunction
+
+  task automatic clear_race(input int index);
+    int r;
+    int branch;
+    int edges;
+    longint clk_ps;
+    longint hclk_ps;
+    longint clk_at;
+    longint now;
+    longint t0;
+    longint h;
+    longint l;
+    longint t;
+    r = event_rx[index];
+    branch = -1;
+    for (int b = 0; b < 4; b = b + 1)
+      if (clipped_half(rx_data_mem[r][32 * b +: 16]) || clipped_half(rx_data_mem[r][32 * b + 16 +: 16]))
+        branch = b;
+    if (branch < 0) begin
+      report_error($sformatf("race (case line %0d): receive beat %0d has no clipped sample", event_line[index], r));
+      return;
+    end
+    wait (out_index >= r);
+    bus_drain();
+    main_waiting = 1'b1;
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    @(negedge clk);
+    clk_ps = clk_low_ps + clk_high_ps;
+    hclk_ps = hclk_low_ps + hclk_high_ps;
+    clk_at = to_ps(clk_edge_at);
+    now = to_ps($realtime);
+    edges = RACE_EVENT_EDGES + 4 * branch + event_offset[index];
+    // t0: the falling hclk edge that queues the write; h: the end of its data phase, two rising hclk edges on;
+    // l: the edge at which the register file takes it; t: the edge that transfers the receive beat
+    t0 = to_ps(hclk_edge_at) + hclk_high_ps;
+    forever begin
+      h = t0 + hclk_low_ps + hclk_ps;
+      l = clk_at + ((h - clk_at) / clk_ps + WRITE_EDGES) * clk_ps;
+      t = l - edges * clk_ps;
+      if ((h - clk_at) % clk_ps != 0 && t >= now + 4 * clk_ps && t < t0)
+        break;
+      t0 = t0 + hclk_ps;
+    end
+    // the receive driver decides at the rising edge before t and drives at the falling edge after it
+    while (to_ps($realtime) + clk_low_ps < t - clk_ps)
+      @(negedge clk);
+    rx_pause_at = r;
+    while (to_ps($realtime) < t0)
+      @(negedge hclk);
+    if (queue_push != queue_done || bus_gap != 0 || cancel_next)
+      report_error($sformatf("race (case line %0d): the bus is not idle", event_line[index]));
+    bus_put(event_addr[index], 1'b1, 2, event_data[index], '1, EXPECT_OKAY, 1'b0, event_line[index]);
+    bus_drain();
+    main_waiting = 1'b0;
+    if (to_ps(rx_take_at) != t || to_ps(transfer_done_at) != h)
+      report_error($sformatf("race (case line %0d): beat transferred at %0d ps, not %0d; write ended at %0d ps, not %0d",
+                             event_line[index], to_ps(rx_take_at), t, to_ps(transfer_done_at), h));
+    else
+      $display("race (case line %0d): write lands %0d cycles after the clip event of branch %0d", event_line[index],
+               event_offset[index], branch);
+  endtask
+
   // sustained throughput
   int measure_first = -1;
   int measure_last = -1;
@@ -1219,7 +1312,7 @@
       for (index = phase_event_first[phase]; index <= phase_event_end[phase]; index = index + 1) begin
         if (index < phase_event_end[phase] && event_kind[index] != EVENT_PAUSE_WRITE
             && event_kind[index] != EVENT_PAUSE_READ && event_kind[index] != EVENT_RESET_CLK
-            && event_kind[index] != EVENT_RESET_WRITE)
+            && event_kind[index] != EVENT_RESET_WRITE && event_kind[index] != EVENT_CLEAR_RACE)
           continue;
         stop = (index < phase_event_end[phase]) ? event_rx[index] + 1 : phase_rx_end[phase];
         if (stop - start > best) begin
@@ -1267,6 +1360,7 @@
     int taps;
     logic after_reset;
     string path;
+    string cases;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
@@ -1276,6 +1370,9 @@
       error_limit = 8;
     if (!$value$plusargs("period_ns=%f", clk_period_ns))
       clk_period_ns = 0.941;
+    // release 1.1: the patched cases stand in the copy of the sources that make eco-sources builds
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "build/eco/src/tests/cases";
     $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns, hclk_period_ns);
     if (test_name == "")
       finish_fail("no +test given");
@@ -1293,11 +1390,11 @@
       finish_fail($sformatf("ID register reads %h", last_rdata));
 
     if (test_name == "taps")
-      path = $sformatf("tests/cases/taps%0d/taps.case", taps);
+      path = $sformatf("%s/taps%0d/taps.case", cases, taps);
     else if (taps == 4)
-      path = $sformatf("tests/cases/%s.case", test_name);
+      path = $sformatf("%s/%s.case", cases, test_name);
     else
-      path = $sformatf("tests/cases/taps%0d/%s.case", taps, test_name);
+      path = $sformatf("%s/taps%0d/%s.case", cases, taps, test_name);
     load_case(path, ok);
     if (ok == 0)
       finish_fail($sformatf("case %s not read", path));
@@ -1324,7 +1421,10 @@
       streams_on = 1'b1;
 
       for (index = phase_event_first[phase]; index < phase_event_end[phase] && !after_reset; index = index + 1) begin
-        wait (rx_done > event_rx[index]);
+        if (event_kind[index] == EVENT_CLEAR_RACE)
+          wait (rx_done >= event_rx[index]);
+        else
+          wait (rx_done > event_rx[index]);
         case (event_kind[index])
           EVENT_PAUSE_WRITE: begin
             bus_push(event_addr[index], 1'b1, 2, event_data[index], '1, EXPECT_OKAY, 1'b0, event_line[index]);
@@ -1354,6 +1454,10 @@
             bus_drain();
             set_pause(index + 1, phase_event_end[phase]);
           end
+          EVENT_CLEAR_RACE: begin
+            clear_race(index);
+            set_pause(index + 1, phase_event_end[phase]);
+          end
           EVENT_RESET_HCLK:
             reset_hclk(event_count[index]);
           EVENT_RESET_WRITE: begin
