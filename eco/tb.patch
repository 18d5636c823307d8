--- a/tb/pim_canceller_tb.sv
+++ b/tb/pim_canceller_tb.sv
@@ -2,7 +2,7 @@
 
 module pim_canceller_tb;
 
-  localparam int TX_MAX = 32768;
+  localparam int TX_MAX = 65536;
   localparam int RX_MAX = 65536;
   localparam int HOST_MAX = 32768;
   localparam int EVENT_MAX = 1024;
@@ -27,6 +27,13 @@
   localparam int EVENT_RESET_CLK = 4;
   localparam int EVENT_HELD_WRITE = 5;
   localparam int EVENT_RESET_WRITE = 6;
+  localparam int EVENT_SLOW_OUTPUT = 8;
+  localparam int EVENT_CLIP_RACE = 9;
+  localparam int EVENT_START_RACE = 10;
+
+  // release 1.1: a write placed against the start of a receive beat reaches the register file at the 5th rising
+  // clk edge after its data phase
+  localparam int WRITE_EDGES = 5;
 
   localparam int EXPECT_OKAY = 0;
   localparam int EXPECT_ERROR = 1;
@@ -225,6 +232,7 @@
   logic [31:0] event_mask [EVENT_MAX];
   int event_count [EVENT_MAX];
   int event_offset [EVENT_MAX];
+  int event_mode [EVENT_MAX];
   int event_line [EVENT_MAX];
   string phase_label [PHASE_MAX];
   int phase_ready [PHASE_MAX];
@@ -253,6 +261,9 @@
   int rx_pause_at = FOREVER;
   logic rx_pause_reset = 1'b0;
   int out_hold_at = FOREVER;
+  int slow_from = FOREVER;
+  int slow_to = FOREVER;
+  int slow_period = 2;
   int ready_hold_until = 0;
   logic [31:0] seed = 32'd1;
 
@@ -417,6 +428,18 @@
           out_cycle_mem[rx_total] = -1;
           rx_total = rx_total + 1;
         end
+      end else if (word == "V") begin
+        // counted transmit beats of the same data as Y, presented from the phase start, with the marker on the first
+        if (phase_host_split[phase] < 0)
+          phase_host_split[phase] = host_total;
+        count = $sscanf(line, "%s %d %d", word, number1, number2);
+        if (count != 3 || number1 < 1 || tx_total + number1 > TX_MAX) break;
+        for (index = 0; index < number1; index = index + 1) begin
+          tx_data_mem[tx_total] = repeat_beat(index);
+          tx_marker_mem[tx_total] = index == 0 && number2 != 0;
+          tx_after_mem[tx_total] = -1;
+          tx_total = tx_total + 1;
+        end
       end else if (word == "W" || word == "R" || word == "E" || word == "I" || word == "N") begin
         if (host_total >= HOST_MAX) break;
         host_line[host_total] = line_number;
@@ -460,7 +483,8 @@
           host_count[host_total] = number1;
         end
         host_total = host_total + 1;
-      end else if (word == "@" || word == "~" || word == "rsthclk" || word == "rstclk" || word == "rstwrite" || word == "B") begin
+      end else if (word == "@" || word == "~" || word == "rsthclk" || word == "rstclk" || word == "rstwrite" || word == "B"
+                   || word == "H" || word == "K" || word == "S") begin
         if (event_total >= EVENT_MAX) break;
         event_line[event_total] = line_number;
         event_addr[event_total] = '0;
@@ -468,7 +492,35 @@
         event_mask[event_total] = '1;
         event_count[event_total] = 0;
         event_offset[event_total] = 0;
-        if (word == "rstwrite") begin
+        event_mode[event_total] = 0;
+        if (word == "S") begin
+          // S rx offset addr data: a write that lands so that receive beat rx starts offset clk cycles after the
+          // cycle that follows the register update
+          count = $sscanf(line, "%s %d %d %h %h", word, relative, number1, value1, value2);
+          if (count != 5) break;
+          event_kind[event_total] = EVENT_START_RACE;
+          event_offset[event_total] = number1;
+          event_addr[event_total] = value1[15:0];
+          event_data[event_total] = value2[31:0];
+        end else if (word == "H") begin
+          // H rx count period: from output beat rx on, the fft takes one beat each period cycles, count beats in all
+          count = $sscanf(line, "%s %d %d %d", word, relative, number1, number2);
+          if (count != 4 || number1 < 1 || number2 < 2) break;
+          event_kind[event_total] = EVENT_SLOW_OUTPUT;
+          event_count[event_total] = number1;
+          event_offset[event_total] = number2;
+        end else if (word == "K") begin
+          // K rx mode offset addr data: the phase's train with its last clip event in beat rx, and the clear written
+          // after the event to calibrate (mode 0) or landing offset clk cycles after it (mode 1)
+          count = $sscanf(line, "%s %d %d %d %h %h", word, relative, number1, number2, value1, value2);
+          if (count != 6) break;
+          event_kind[event_total] = EVENT_CLIP_RACE;
+          event_mode[event_total] = number1;
+          event_offset[event_total] = number2;
+          event_count[event_total] = phase_rx_first[phase];
+          event_addr[event_total] = value1[15:0];
+          event_data[event_total] = value2[31:0];
+        end else if (word == "rstwrite") begin
           count = $sscanf(line, "%s %d %d %d %h %h", word, relative, number1, number2, value1, value2);
           if (count != 6) break;
           event_kind[event_total] = EVENT_RESET_WRITE;
@@ -622,6 +674,7 @@
   int rx_tx_now;
   int rx_gap_left;
   logic rx_halt;
+  realtime rx_take_at = 0.0;
 
   always @(posedge clk) begin
     rx_saw_tx = tx_tvalid && tx_tready;
@@ -637,8 +690,10 @@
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
@@ -671,15 +726,22 @@
   logic [31:0] ready_random = 32'd0;
   int ready_low = 0;
   int ready_phase = -1;
+  int slow_wait = 0;
+  int out_next;
 
   always @(posedge clk) begin
+    out_next = out_index + (fft_tvalid === 1'b1 && fft_tready === 1'b1 ? 1 : 0);
     if (ready_phase != phase_id || phase_id < 0) begin
       ready_phase <= phase_id;
       ready_random <= next_random(seed ^ 32'h0f0f_a5a5);
       ready_low <= 0;
+      slow_wait <= 0;
       fft_tready_next <= 1'b1;
     end else if (out_index + (fft_tvalid === 1'b1 && fft_tready === 1'b1 ? 1 : 0) >= out_hold_at) begin
       fft_tready_next <= 1'b0;
+    end else if (out_next >= slow_from && out_next < slow_to) begin
+      fft_tready_next <= slow_wait + 1 >= slow_period;
+      slow_wait <= (slow_wait + 1 >= slow_period) ? 0 : slow_wait + 1;
     end else if (clk_cycle < ready_hold_until) begin
       fft_tready_next <= 1'b0;
     end else begin
@@ -711,6 +773,10 @@
                                fft_tdata, fft_tuser, fft_tlast));
       end else begin
         out_cycle_mem[out_index] <= clk_cycle;
+        // a full RX input buffer at each beat that the slow fft takes puts the next start, and the load of that
+        // beat into the canceller output, in the time that fft_tready is low
+        if (out_index >= slow_from && out_index < slow_to && rx_tready !== 1'b0)
+          report_error($sformatf("slow output: RX input buffer not full when output beat %0d was taken", out_index));
         if (fft_tuser !== rx_user_mem[out_index] || fft_tlast !== rx_last_mem[out_index]
             || !(expect_any_mem[out_index] || fft_tdata === expect_mem[out_index]
                  || (alt_valid_mem[out_index] && fft_tdata === alt_mem[out_index])))
@@ -847,6 +913,7 @@
   logic last_error = 1'b0;
   logic [31:0] last_rdata = '0;
   logic write_unsettled = 1'b0;
+  realtime transfer_done_at = 0.0;
   int data_wait = 0;
   logic bus_request;
   int head_slot;
@@ -899,6 +966,7 @@
       if (data_phase) begin
         if (ahb_hreadyout === 1'b1) begin
           complete_transfer(data_slot, ahb_hresp, ahb_hrdata);
+          transfer_done_at <= $realtime;
           last_error <= ahb_hresp;
           last_rdata <= ahb_hrdata;
           if (!queue_write[data_slot] && ahb_hresp === 1'b0 && queue_push == queue_done + 1)
@@ -1113,7 +1181,8 @@
   function automatic int next_pause(input int from, input int last);
     for (int index = from; index < last; index = index + 1)
       if (event_kind[index] == EVENT_PAUSE_WRITE || event_kind[index] == EVENT_PAUSE_READ
-          || event_kind[index] == EVENT_RESET_CLK || event_kind[index] == EVENT_RESET_WRITE)
+          || event_kind[index] == EVENT_RESET_CLK || event_kind[index] == EVENT_RESET_WRITE
+          || event_kind[index] == EVENT_CLIP_RACE || event_kind[index] == EVENT_START_RACE)
         return index;
     return -1;
   endfunction
@@ -1125,17 +1194,32 @@
     return -1;
   endfunction
 
+  function automatic int next_slow(input int from, input int last);
+    for (int index = from; index < last; index = index + 1)
+      if (event_kind[index] == EVENT_SLOW_OUTPUT)
+        return index;
+    return -1;
+  endfunction
+
   // a held write stops the output two beats before its receive beat, so that three beats are in
   // flight and two wait in the RX input buffer when the write lands
   task automatic set_pause(input int from, input int last);
     int index;
     int hold;
+    int slow;
     index = next_pause(from, last);
     hold = next_hold(from, last);
+    slow = next_slow(from, last);
     @(negedge clk);
-    rx_pause_at = (index < 0) ? FOREVER : event_rx[index];
+    rx_pause_at = (index < 0) ? FOREVER
+                  : (event_kind[index] == EVENT_CLIP_RACE) ? event_count[index] - 1
+                  : (event_kind[index] == EVENT_START_RACE) ? event_rx[index] - 1
+                  : event_rx[index];
     rx_pause_reset = (index >= 0) && (event_kind[index] == EVENT_RESET_CLK || event_kind[index] == EVENT_RESET_WRITE);
     out_hold_at = (hold < 0) ? FOREVER : event_rx[hold] - 2;
+    slow_from = (slow < 0) ? FOREVER : event_rx[slow];
+    slow_to = (slow < 0) ? FOREVER : event_rx[slow] + event_count[slow];
+    slow_period = (slow < 0) ? 2 : event_offset[slow];
   endtask
 
   // a write still queued in the command fifo would be lost by either reset
@@ -1201,6 +1285,307 @@
     main_waiting = 1'b0;
   endtask
 
+  // release 1.1: rx_clipped races timed from irq
+  // The edges at which a clip event sets STATUS[9] and a clear lands are measured, not assumed. Calibration trains
+  // place each edge against a port edge (the output transfer of the clipped beat, the end of the write's data phase)
+  // from the rise and fall of irq. irq passes one clk flop and three hclk flops, so each change leaves two or three
+  // candidate edges, and trains at other clock phases narrow them to one. The outcome of a race follows from the
+  // order of the two edges as measured in that race.
+  localparam int CANDIDATE_BIAS = 64;
+
+  logic [127:0] event_candidates [4];
+  logic [127:0] clear_candidates = '1;
+  int event_trials [4];
+  int clear_trials = 0;
+  int train_latency = -1;
+  int race_total = 0;
+  logic [2:0] race_seen = '0;
+  realtime irq_rose_at = 0.0;
+  realtime irq_fell_at = 0.0;
+
+  initial
+    for (int branch = 0; branch < 4; branch = branch + 1) begin
+      event_candidates[branch] = '1;
+      event_trials[branch] = 0;
+    end
+
+  logic irq_before = 1'b0;
+
+  // irq changes only at a rising hclk edge, so a change seen at the falling edge happened at the last rising one
+  always @(negedge hclk) begin
+    if (irq === 1'b1 && irq_before === 1'b0)
+      irq_rose_at = hclk_edge_at;
+    if (irq === 1'b0 && irq_before === 1'b1)
+      irq_fell_at = hclk_edge_at;
+    irq_before = irq;
+  end
+
+  function automatic logic clipped_half(input logic [15:0] value);
+    return value == 16'h8000 || value == 16'h7fff;
+  endfunction
+
+  function automatic logic clipped_sample(input logic [127:0] beat, input int branch);
+    return clipped_half(beat[32 * branch +: 16]) || clipped_half(beat[32 * branch + 16 +: 16]);
+  endfunction
+
+  function automatic longint to_ps(input realtime value);
+    return longint'($floor(value * 1000.0 + 0.5));
+  endfunction
+
+  function automatic longint clk_edge_ps(input longint index);
+    return clk_low_ps + index * (clk_low_ps + clk_high_ps);
+  endfunction
+
+  // index of the first rising clk edge after a time, the first edge being 0
+  function automatic longint clk_edge_after(input longint time_ps);
+    if (time_ps < clk_low_ps)
+      return 0;
+    return (time_ps - clk_low_ps) / (clk_low_ps + clk_high_ps) + 1;
+  endfunction
+
+  // edges at which STATUS may have changed for an irq change at changed_ps, relative to a reference edge
+  function automatic logic [127:0] irq_window(input longint changed_ps, input longint reference);
+    logic [127:0] mask;
+    longint hclk_ps;
+    longint index;
+    longint offset;
+    mask = '0;
+    hclk_ps = hclk_low_ps + hclk_high_ps;
+    for (index = clk_edge_after(changed_ps - 3 * hclk_ps - 1); clk_edge_ps(index) <= changed_ps - 2 * hclk_ps;
+         index = index + 1) begin
+      offset = index - 1 - reference + CANDIDATE_BIAS;
+      if (offset >= 0 && offset < 128)
+        mask[offset] = 1'b1;
+    end
+    return mask;
+  endfunction
+
+  function automatic int candidate(input logic [127:0] mask);
+    if (!$onehot(mask))
+      return -1000;
+    for (int offset = 0; offset < 128; offset = offset + 1)
+      if (mask[offset])
+        return offset - CANDIDATE_BIAS;
+    return -1000;
+  endfunction
+
+  function automatic longint phase_distance(input longint phase, input longint target, input longint period);
+    longint distance;
+    distance = (phase - target) % period;
+    if (distance < 0)
+      distance = distance + period;
+    return (distance > period - distance) ? period - distance : distance;
+  endfunction
+
+  // the receive driver decides at the rising edge before the transfer and drives at the falling edge after it
+  task automatic release_train(input longint transfer_ps, input int first);
+    longint clk_ps;
+    clk_ps = clk_low_ps + clk_high_ps;
+    while (to_ps($realtime) + clk_low_ps < transfer_ps - clk_ps)
+      @(negedge clk);
+    rx_pause_at = FOREVER;
+    wait (rx_done > first);
+    if (to_ps(rx_take_at) != transfer_ps)
+      report_error($sformatf("clip race: train transferred at %0d ps, not %0d", to_ps(rx_take_at), transfer_ps));
+  endtask
+
+  // queues a write at a falling hclk edge and returns the end of its data phase
+  task automatic timed_write(input longint queue_ps, input int index, output longint ended_ps);
+    while (to_ps($realtime) < queue_ps)
+      @(negedge hclk);
+    if (queue_push != queue_done || bus_gap != 0 || cancel_next)
+      report_error($sformatf("clip race (case line %0d): the bus is not idle", event_line[index]));
+    bus_put(event_addr[index], 1'b1, 2, event_data[index], '1, EXPECT_OKAY, 1'b0, event_line[index]);
+    bus_drain();
+    ended_ps = to_ps(transfer_done_at);
+    if (ended_ps != queue_ps + hclk_low_ps + hclk_low_ps + hclk_high_ps)
+      report_error($sformatf("clip race (case line %0d): write ended at %0d ps", event_line[index], ended_ps));
+  endtask
+
+  task automatic clip_race(input int index);
+    int r;
+    int first;
+    int branch;
+    int clipped_count;
+    int event_offset_found;
+    int clear_offset_found;
+    int offset;
+    longint clk_ps;
+    longint hclk_ps;
+    longint now;
+    longint start_edge;
+    longint best;
+    longint target;
+    longint queue_ps;
+    longint ended_ps;
+    longint landing;
+    longint clip_edge;
+    r = event_rx[index];
+    first = event_count[index];
+    clk_ps = clk_low_ps + clk_high_ps;
+    hclk_ps = hclk_low_ps + hclk_high_ps;
+
+    branch = -1;
+    clipped_count = 0;
+    for (int b = 0; b < 4; b = b + 1)
+      if (clipped_sample(rx_data_mem[r], b)) begin
+        branch = b;
+        clipped_count = clipped_count + 1;
+      end
+    for (int later = r + 1; later < phase_rx_end[phase_id]; later = later + 1)
+      for (int b = 0; b < 4; b = b + 1)
+        if (clipped_sample(rx_data_mem[later], b))
+          branch = -1;
+    if (branch < 0 || (event_mode[index] == 0 && clipped_count != 1)) begin
+      report_error($sformatf("clip race (case line %0d): beat %0d is not the only clipped beat of its train",
+                             event_line[index], r));
+      branch = 0;
+    end
+
+    wait (out_index >= first);
+    bus_drain();
+    main_waiting = 1'b1;
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    @(negedge clk);
+    now = to_ps($realtime);
+    main_waiting = 1'b0;
+
+    if (event_mode[index] == 0) begin
+      // calibration: three phases of the clip event against hclk, a third of an hclk period apart
+      if (irq !== 1'b0)
+        report_error($sformatf("clip race (case line %0d): irq is high before the calibration train", event_line[index]));
+      target = ((2 * (event_trials[branch] % 3) + 1) * hclk_ps) / 6;
+      best = -1;
+      for (start_edge = clk_edge_after(now) + 2; start_edge < clk_edge_after(now) + 10; start_edge = start_edge + 1)
+        if (best < 0 || phase_distance(clk_edge_ps(start_edge) - to_ps(hclk_edge_at), target, hclk_ps)
+                        < phase_distance(clk_edge_ps(best) - to_ps(hclk_edge_at), target, hclk_ps))
+          best = start_edge;
+      release_train(clk_edge_ps(best), first);
+      wait (out_index > r);
+      repeat (64) @(posedge hclk);
+      if (irq !== 1'b1)
+        report_error($sformatf("clip race (case line %0d): irq did not rise", event_line[index]));
+      event_candidates[branch] &= irq_window(to_ps(irq_rose_at), out_cycle_mem[r]);
+      event_trials[branch] = event_trials[branch] + 1;
+      if (train_latency < 0)
+        train_latency = out_cycle_mem[r] - int'(best);
+      else if (train_latency != out_cycle_mem[r] - int'(best))
+        report_error($sformatf("clip race (case line %0d): beat %0d of the train left %0d cycles after its start, not %0d",
+                               event_line[index], r - first, out_cycle_mem[r] - int'(best), train_latency));
+
+      // then the clear, at a phase of the clk edges against its data phase that steps by a quarter clk period
+      wait (out_index >= phase_rx_end[phase_id]);
+      repeat (SETTLE_CYCLES) @(posedge clk);
+      target = ((2 * (clear_trials % 4) + 1) * clk_ps) / 8;
+      queue_ps = to_ps(hclk_edge_at) + hclk_high_ps;
+      best = -1;
+      for (longint queue = queue_ps + hclk_ps; queue < queue_ps + 9 * hclk_ps; queue = queue + hclk_ps) begin
+        ended_ps = queue + hclk_low_ps + hclk_ps;
+        if ((ended_ps - clk_low_ps) % clk_ps != 0
+            && (best < 0 || phase_distance(clk_edge_ps(clk_edge_after(ended_ps)) - ended_ps, target, clk_ps)
+                            < phase_distance(clk_edge_ps(clk_edge_after(best + hclk_low_ps + hclk_ps))
+                                             - (best + hclk_low_ps + hclk_ps), target, clk_ps)))
+          best = queue;
+      end
+      timed_write(best, index, ended_ps);
+      repeat (64) @(posedge hclk);
+      if (irq !== 1'b0)
+        report_error($sformatf("clip race (case line %0d): irq did not fall after the clear", event_line[index]));
+      clear_candidates &= irq_window(to_ps(irq_fell_at), clk_edge_after(ended_ps));
+      clear_trials = clear_trials + 1;
+      $display("clip race (case line %0d): calibration of branch %0d, event %b, clear %b", event_line[index], branch,
+               event_candidates[branch][CANDIDATE_BIAS - 32 +: 40], clear_candidates[CANDIDATE_BIAS - 8 +: 24]);
+      return;
+    end
+
+    // race: the first write and train release that put the clear offset cycles after the last clip event
+    event_offset_found = candidate(event_candidates[branch]);
+    clear_offset_found = candidate(clear_candidates);
+    if (event_offset_found == -1000 || clear_offset_found == -1000 || train_latency < 0) begin
+      report_error($sformatf("clip race (case line %0d): calibration of branch %0d not settled (event %b, clear %b)",
+                             event_line[index], branch, event_candidates[branch][CANDIDATE_BIAS - 32 +: 40],
+                             clear_candidates[CANDIDATE_BIAS - 8 +: 24]));
+      release_train(clk_edge_ps(clk_edge_after(now) + 2), first);
+      return;
+    end
+    queue_ps = to_ps(hclk_edge_at) + hclk_high_ps;
+    best = -1;
+    while (best < 0) begin
+      queue_ps = queue_ps + hclk_ps;
+      ended_ps = queue_ps + hclk_low_ps + hclk_ps;
+      start_edge = clk_edge_after(ended_ps) + clear_offset_found - event_offset[index] - event_offset_found - train_latency;
+      if ((ended_ps - clk_low_ps) % clk_ps != 0 && clk_edge_ps(start_edge) >= now + 4 * clk_ps)
+        best = start_edge;
+    end
+    if (clk_edge_ps(best) >= queue_ps)
+      report_error($sformatf("clip race (case line %0d): the clear would be queued before its train", event_line[index]));
+    release_train(clk_edge_ps(best), first);
+    timed_write(queue_ps, index, ended_ps);
+    wait (out_index > r);
+    clip_edge = out_cycle_mem[r] + event_offset_found;
+    landing = clk_edge_after(ended_ps) + clear_offset_found;
+    offset = int'(landing - clip_edge);
+    if (offset >= -1 && offset <= 1)
+      race_seen[offset + 1] = 1'b1;
+    race_total = race_total + 1;
+    $display("clip race (case line %0d): clear lands %0d cycles after the clip event of branch %0d (aimed at %0d)",
+             event_line[index], offset, branch, event_offset[index]);
+    bus_push(16'h0014, 1'b0, 2, (offset <= 0) ? 32'h200 : 32'h0, 32'h200, EXPECT_OKAY, 1'b1, event_line[index]);
+    bus_drain();
+  endtask
+
+  // an S event: the write of event index lands at the 5th rising clk edge after its data phase, l, and receive beat r
+  // waits until the pipeline is idle and is then transferred at edge l + offset, so that it starts offset cycles after
+  // the cycle that follows l (the resync cycle of a CTRL write with resync set)
+  task automatic start_race(input int index);
+    int r;
+    longint clk_ps;
+    longint hclk_ps;
+    longint clk_at;
+    longint now;
+    longint t0;
+    longint h;
+    longint l;
+    longint t;
+    r = event_rx[index];
+    wait (out_index >= r);
+    bus_drain();
+    main_waiting = 1'b1;
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    @(negedge clk);
+    clk_ps = clk_low_ps + clk_high_ps;
+    hclk_ps = hclk_low_ps + hclk_high_ps;
+    clk_at = to_ps(clk_edge_at);
+    now = to_ps($realtime);
+    t0 = to_ps(hclk_edge_at) + hclk_high_ps;
+    forever begin
+      h = t0 + hclk_low_ps + hclk_ps;
+      l = clk_at + ((h - clk_at) / clk_ps + WRITE_EDGES) * clk_ps;
+      t = l + event_offset[index] * clk_ps;
+      if ((h - clk_at) % clk_ps != 0 && t0 > now && t - clk_ps - clk_low_ps > t0)
+        break;
+      t0 = t0 + hclk_ps;
+    end
+    while (to_ps($realtime) < t0)
+      @(negedge hclk);
+    if (queue_push != queue_done || bus_gap != 0 || cancel_next)
+      report_error($sformatf("start race (case line %0d): the bus is not idle", event_line[index]));
+    bus_put(event_addr[index], 1'b1, 2, event_data[index], '1, EXPECT_OKAY, 1'b0, event_line[index]);
+    // the receive driver decides at the rising edge before t and drives at the falling edge after it
+    while (to_ps($realtime) + clk_low_ps < t - clk_ps)
+      @(negedge clk);
+    rx_pause_at = r;
+    wait (rx_done > r);
+    bus_drain();
+    main_waiting = 1'b0;
+    if (to_ps(rx_take_at) != t || to_ps(transfer_done_at) != h)
+      report_error($sformatf("start race (case line %0d): beat transferred at %0d ps, not %0d; write ended at %0d ps, not %0d",
+                             event_line[index], to_ps(rx_take_at), t, to_ps(transfer_done_at), h));
+    else
+      $display("start race (case line %0d): receive beat starts %0d cycles after the cycle that follows the update",
+               event_line[index], event_offset[index]);
+  endtask
+
   // sustained throughput
   int measure_first = -1;
   int measure_last = -1;
@@ -1219,7 +1604,7 @@
       for (index = phase_event_first[phase]; index <= phase_event_end[phase]; index = index + 1) begin
         if (index < phase_event_end[phase] && event_kind[index] != EVENT_PAUSE_WRITE
             && event_kind[index] != EVENT_PAUSE_READ && event_kind[index] != EVENT_RESET_CLK
-            && event_kind[index] != EVENT_RESET_WRITE)
+            && event_kind[index] != EVENT_RESET_WRITE && event_kind[index] != EVENT_CLIP_RACE)
           continue;
         stop = (index < phase_event_end[phase]) ? event_rx[index] + 1 : phase_rx_end[phase];
         if (stop - start > best) begin
@@ -1267,6 +1652,7 @@
     int taps;
     logic after_reset;
     string path;
+    string cases;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
@@ -1276,6 +1662,9 @@
       error_limit = 8;
     if (!$value$plusargs("period_ns=%f", clk_period_ns))
       clk_period_ns = 0.941;
+    // release 1.1: the patched cases stand in the copy of the sources that make eco-sources builds
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "build/eco/src/tests/cases";
     $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns, hclk_period_ns);
     if (test_name == "")
       finish_fail("no +test given");
@@ -1293,11 +1682,11 @@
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
@@ -1324,7 +1713,12 @@
       streams_on = 1'b1;
 
       for (index = phase_event_first[phase]; index < phase_event_end[phase] && !after_reset; index = index + 1) begin
-        wait (rx_done > event_rx[index]);
+        if (event_kind[index] == EVENT_CLIP_RACE)
+          wait (rx_done >= event_count[index]);
+        else if (event_kind[index] == EVENT_START_RACE)
+          wait (rx_done >= event_rx[index]);
+        else
+          wait (rx_done > event_rx[index]);
         case (event_kind[index])
           EVENT_PAUSE_WRITE: begin
             bus_push(event_addr[index], 1'b1, 2, event_data[index], '1, EXPECT_OKAY, 1'b0, event_line[index]);
@@ -1354,6 +1748,18 @@
             bus_drain();
             set_pause(index + 1, phase_event_end[phase]);
           end
+          EVENT_SLOW_OUTPUT: begin
+            wait (out_index >= slow_to);
+            set_pause(index + 1, phase_event_end[phase]);
+          end
+          EVENT_CLIP_RACE: begin
+            clip_race(index);
+            set_pause(index + 1, phase_event_end[phase]);
+          end
+          EVENT_START_RACE: begin
+            start_race(index);
+            set_pause(index + 1, phase_event_end[phase]);
+          end
           EVENT_RESET_HCLK:
             reset_hclk(event_count[index]);
           EVENT_RESET_WRITE: begin
@@ -1392,6 +1798,9 @@
       main_waiting = 1'b0;
     end
 
+    if (race_total > 0 && race_seen != 3'b111)
+      report_error($sformatf("the clip races landed one cycle before, in and after the event %b, not all three", race_seen));
+
     if (test_name == "workload")
       report_throughput();
 
