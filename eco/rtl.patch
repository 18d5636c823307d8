--- a/rtl/pim_ahb_slave.v
+++ b/rtl/pim_ahb_slave.v
@@ -44,7 +44,7 @@
     reg [13:0] word_addr;
 
     // address map
-    wire in_registers = (haddr[15:6] == 10'd0) & (haddr[5:2] <= 4'd11);
+    wire in_registers = (haddr[15:6] == 10'd0) & (haddr[5:2] <= 4'd13);
     wire in_coef = (haddr[15:8] == 8'h01) & ({1'b0, haddr[5:2]} < COEF_COUNT);
     wire in_refbuf = (haddr[15:13] == 3'b001) | (haddr[15:13] == 3'b010);
     wire address_ok = in_registers | in_coef | in_refbuf;
--- a/rtl/pim_canceller.v
+++ b/rtl/pim_canceller.v
@@ -172,6 +172,8 @@
     // register file
     wire        cfg_cancel_en;
     wire        cfg_clip_hold;
+    wire        cfg_errpow_en;
+    wire [1:0]  cfg_errpow_branch;
     wire        cfg_adapt_dmrs_en;
     wire        cfg_adapt_empty_en;
     wire [3:0]  cfg_step3;
@@ -188,6 +190,10 @@
     wire        ev_rx_framing;
     wire        ev_align_lost;
     wire        ev_rx_clipped;
+    wire        errpow_close;
+    wire [26:0] errpow_sum;
+    wire [11:0] errpow_count;
+    wire [1:0]  errpow_branch;
     wire        coef_rd_req;
     wire [1:0]  coef_rd_branch;
     wire [3:0]  coef_rd_index;
@@ -229,6 +235,8 @@
         .resp_data            (resp_write_data),
         .cfg_cancel_en        (cfg_cancel_en),
         .cfg_clip_hold        (cfg_clip_hold),
+        .cfg_errpow_en        (cfg_errpow_en),
+        .cfg_errpow_branch    (cfg_errpow_branch),
         .cfg_adapt_dmrs_en    (cfg_adapt_dmrs_en),
         .cfg_adapt_empty_en   (cfg_adapt_empty_en),
         .cfg_step3            (cfg_step3),
@@ -245,6 +253,10 @@
         .ev_rx_framing        (ev_rx_framing),
         .ev_align_lost        (ev_align_lost),
         .ev_rx_clipped        (ev_rx_clipped),
+        .errpow_close         (errpow_close),
+        .errpow_sum           (errpow_sum),
+        .errpow_count         (errpow_count),
+        .errpow_branch        (errpow_branch),
         .coef_rd_req          (coef_rd_req),
         .coef_rd_branch       (coef_rd_branch),
         .coef_rd_index        (coef_rd_index),
@@ -400,6 +412,10 @@
     wire         out_cancel;
     wire         out_clip_hold;
     wire         out_pilot;
+    wire         out_errpow_count;
+    wire         out_errpow_mark;
+    wire         out_errpow_measured;
+    wire [1:0]   out_errpow_branch;
     wire         sum_valid;
     wire [1:0]   sum_branch;
     wire         beat_done;
@@ -424,6 +440,8 @@
         .rx_beat_pop        (rx_beat_pop),
         .cfg_cancel_en      (cfg_cancel_en),
         .cfg_clip_hold      (cfg_clip_hold),
+        .cfg_errpow_en      (cfg_errpow_en),
+        .cfg_errpow_branch  (cfg_errpow_branch),
         .cfg_adapt_dmrs_en  (cfg_adapt_dmrs_en),
         .cfg_adapt_empty_en (cfg_adapt_empty_en),
         .cfg_step3          (cfg_step3),
@@ -461,6 +479,10 @@
         .out_cancel         (out_cancel),
         .out_clip_hold      (out_clip_hold),
         .out_pilot          (out_pilot),
+        .out_errpow_count   (out_errpow_count),
+        .out_errpow_mark    (out_errpow_mark),
+        .out_errpow_measured (out_errpow_measured),
+        .out_errpow_branch  (out_errpow_branch),
         .sum_valid          (sum_valid),
         .sum_branch         (sum_branch),
         .beat_done          (beat_done),
@@ -684,6 +706,10 @@
         .out_cancel (out_cancel),
         .out_clip_hold (out_clip_hold),
         .out_pilot  (out_pilot),
+        .out_errpow_count (out_errpow_count),
+        .out_errpow_mark (out_errpow_mark),
+        .out_errpow_measured (out_errpow_measured),
+        .out_errpow_branch (out_errpow_branch),
         .sum_valid  (sum_valid),
         .sum_branch (sum_branch),
         .acc_i_all  (acc_i_all),
@@ -696,7 +722,11 @@
         .fft_tvalid (fft_tvalid),
         .fft_tready (fft_tready),
         .beat_done  (beat_done),
-        .rx_clipped (ev_rx_clipped)
+        .rx_clipped (ev_rx_clipped),
+        .errpow_close (errpow_close),
+        .errpow_sum (errpow_sum),
+        .errpow_count (errpow_count),
+        .errpow_branch (errpow_branch)
     );
 
 endmodule
--- a/rtl/pim_output.v
+++ b/rtl/pim_output.v
@@ -12,6 +12,10 @@
     input  wire                   out_cancel,
     input  wire                   out_clip_hold,
     input  wire                   out_pilot,
+    input  wire                   out_errpow_count,
+    input  wire                   out_errpow_mark,
+    input  wire                   out_errpow_measured,
+    input  wire [1:0]             out_errpow_branch,
 
     input  wire                   sum_valid,
     input  wire [1:0]             sum_branch,
@@ -27,7 +31,12 @@
     output reg                    fft_tvalid,
     input  wire                   fft_tready,
     output reg                    beat_done,
-    output wire                   rx_clipped
+    output wire                   rx_clipped,
+
+    output wire                   errpow_close,
+    output reg  [26:0]            errpow_sum,
+    output reg  [11:0]            errpow_count,
+    output reg  [1:0]             errpow_branch
 );
 
     localparam [41:0] HALF_ESTIMATE = 42'h000_0000_4000;
@@ -42,6 +51,10 @@
     reg         beat_tlast;
     reg         beat_cancel;
     reg         beat_clip_hold;
+    reg         beat_errpow_count;
+    reg         beat_errpow_mark;
+    reg         beat_errpow_measured;
+    reg [1:0]   beat_errpow_branch;
     reg         beat_pilot;
     reg         beat_full;
 
@@ -180,6 +193,83 @@
         end
     end
 
+    // error power monitor
+    // Each sample's flags are taken with its error, because the last errors of a beat are formed after
+    // out_load has replaced the beat's copy.
+    reg        sample_add;
+    reg        sample_close;
+    reg        sample_measured;
+    reg [1:0]  sample_branch;
+    reg        square_first;
+    reg        square_valid;
+    reg [14:0] square;
+    reg        open_measured;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            sample_add <= 1'b0;
+            sample_close <= 1'b0;
+        end else begin
+            sample_add <= narrow_valid & beat_errpow_count & (sum_stage_branch == beat_errpow_branch);
+            sample_close <= narrow_valid & beat_errpow_mark & (sum_stage_branch == 2'd0);
+        end
+    end
+
+    always @(posedge clk) begin
+        if (narrow_valid) begin
+            sample_measured <= beat_errpow_measured;
+            sample_branch <= beat_errpow_branch;
+        end
+    end
+
+    // one squaring unit, err_i in the first cycle and err_q in the second
+    wire signed [7:0] square_operand = sample_add ? err_i : err_q;
+    // verilator lint_off UNUSEDSIGNAL
+    wire [15:0] square_full = square_operand * square_operand;
+    // verilator lint_on UNUSEDSIGNAL
+
+    always @(posedge clk) begin
+        if (rst) begin
+            square_first <= 1'b0;
+            square_valid <= 1'b0;
+        end else begin
+            square_first <= sample_add;
+            square_valid <= sample_add | square_first;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (sample_add | square_first) begin
+            square <= square_full[14:0];
+        end
+    end
+
+    // running sum and count, restarted at each symbol start
+    wire [27:0] sum_next = {1'b0, errpow_sum} + {13'd0, square};
+
+    assign errpow_close = sample_close & open_measured;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            errpow_sum <= 27'd0;
+            errpow_count <= 12'd0;
+            errpow_branch <= 2'd0;
+            open_measured <= 1'b0;
+        end else if (sample_close) begin
+            errpow_sum <= 27'd0;
+            errpow_count <= 12'd0;
+            errpow_branch <= sample_branch;
+            open_measured <= sample_measured;
+        end else begin
+            if (square_valid) begin
+                errpow_sum <= sum_next[27] ? 27'h7ff_ffff : sum_next[26:0];
+            end
+            if (square_first & (errpow_count != 12'hfff)) begin
+                errpow_count <= errpow_count + 12'd1;
+            end
+        end
+    end
+
     // beat assembly
     always @(posedge clk) begin
         if (out_load) begin
@@ -187,6 +277,10 @@
             beat_tlast <= out_tlast;
             beat_cancel <= out_cancel;
             beat_clip_hold <= out_clip_hold;
+            beat_errpow_count <= out_errpow_count;
+            beat_errpow_mark <= out_errpow_mark;
+            beat_errpow_measured <= out_errpow_measured;
+            beat_errpow_branch <= out_errpow_branch;
             beat_pilot <= out_pilot;
         end
     end
--- a/rtl/pim_registers.v
+++ b/rtl/pim_registers.v
@@ -15,6 +15,8 @@
 
     output reg         cfg_cancel_en,
     output reg         cfg_clip_hold,
+    output reg         cfg_errpow_en,
+    output reg  [1:0]  cfg_errpow_branch,
     output reg         cfg_adapt_dmrs_en,
     output reg         cfg_adapt_empty_en,
     output reg  [3:0]  cfg_step3,
@@ -33,6 +35,11 @@
     input  wire        ev_align_lost,
     input  wire        ev_rx_clipped,
 
+    input  wire        errpow_close,
+    input  wire [26:0] errpow_sum,
+    input  wire [11:0] errpow_count,
+    input  wire [1:0]  errpow_branch,
+
     output reg         coef_rd_req,
     output wire [1:0]  coef_rd_branch,
     output wire [3:0]  coef_rd_index,
@@ -80,6 +87,8 @@
     localparam [3:0] ADDR_REF1 = 4'd9;
     localparam [3:0] ADDR_REF_STATE = 4'd10;
     localparam [3:0] ADDR_COEF_Q = 4'd11;
+    localparam [3:0] ADDR_ERRPOW = 4'd12;
+    localparam [3:0] ADDR_ERRPOW_COUNT = 4'd13;
 
     reg        busy;
     reg [13:0] command_addr;
@@ -89,8 +98,11 @@
     reg        coef_wait;
     reg        response_valid;
     reg [31:0] response_value;
-    reg [9:0]  status;
-    reg [9:0]  irq_en;
+    reg [10:0] status;
+    reg [10:0] irq_en;
+    reg [26:0] result_sum;
+    reg [11:0] result_count;
+    reg [1:0]  result_branch;
     reg [17:0] coef_q;
     reg [31:0] read_value;
 
@@ -184,6 +196,8 @@
         if (rst) begin
             cfg_cancel_en <= 1'b0;
             cfg_clip_hold <= 1'b0;
+            cfg_errpow_en <= 1'b0;
+            cfg_errpow_branch <= 2'd0;
             cfg_adapt_dmrs_en <= 1'b0;
             cfg_adapt_empty_en <= 1'b0;
             cfg_delay <= 9'd0;
@@ -192,7 +206,7 @@
             cfg_step_ch <= 4'd0;
             cfg_gain3 <= 4'd0;
             cfg_gain5 <= 4'd0;
-            irq_en <= 10'd0;
+            irq_en <= 11'd0;
             ecc_mask <= 7'd0;
         end else begin
             if (write_ctrl) begin
@@ -200,6 +214,8 @@
                 cfg_adapt_dmrs_en <= command_data[1];
                 cfg_adapt_empty_en <= command_data[2];
                 cfg_clip_hold <= command_data[5];
+                cfg_errpow_en <= command_data[6];
+                cfg_errpow_branch <= command_data[8:7];
             end
             if (write_delay) begin
                 cfg_delay <= command_data[8:0];
@@ -214,7 +230,7 @@
                 cfg_gain5 <= command_data[7:4];
             end
             if (write_irq_en) begin
-                irq_en <= command_data[9:0];
+                irq_en <= command_data[10:0];
             end
             if (write_ecc_mask) begin
                 ecc_mask <= command_data[6:0];
@@ -222,23 +238,30 @@
         end
     end
 
-    // a new request wins over a clear that completes in the same cycle
+    // The sequencer copies the pending clear at the edge that loads a symbol's shadow and reports its completion
+    // one cycle later. A request taken at the copying edge belongs to the next symbol, so the completion keeps it,
+    // and a new request in the cycle of the completion wins over it.
+    reg        coef_clear_taken;
+
     always @(posedge clk) begin
         if (rst) begin
             coef_clear_pending <= 1'b0;
+            coef_clear_taken <= 1'b0;
             resync_req <= 1'b0;
         end else begin
             if (write_ctrl & command_data[3]) begin
                 coef_clear_pending <= 1'b1;
             end else if (coef_clear_done) begin
-                coef_clear_pending <= 1'b0;
+                coef_clear_pending <= coef_clear_taken;
             end
+            coef_clear_taken <= write_ctrl & command_data[3];
             resync_req <= write_ctrl & command_data[4];
         end
     end
 
     // sticky status, an event wins over its clear
-    wire [9:0] status_events = {
+    wire [10:0] status_events = {
+        errpow_close,
         ev_rx_clipped,
         ev_align_lost,
         ev_rx_framing,
@@ -250,11 +273,11 @@
         ev_tx_underrun,
         ev_tx_overrun
     };
-    wire [9:0] status_clear = write_status ? command_data[9:0] : 10'd0;
+    wire [10:0] status_clear = write_status ? command_data[10:0] : 11'd0;
 
     always @(posedge clk) begin
         if (rst) begin
-            status <= 10'd0;
+            status <= 11'd0;
             irq <= 1'b0;
         end else begin
             status <= (status & ~status_clear) | status_events;
@@ -262,23 +285,38 @@
         end
     end
 
+    // error power of the last measured symbol, taken at its close
+    always @(posedge clk) begin
+        if (rst) begin
+            result_sum <= 27'd0;
+            result_count <= 12'd0;
+            result_branch <= 2'd0;
+        end else if (errpow_close) begin
+            result_sum <= errpow_sum;
+            result_count <= errpow_count;
+            result_branch <= errpow_branch;
+        end
+    end
+
     // read data
     always @(*) begin
         read_value = 32'd0;
         if (in_registers) begin
             case (command_addr[3:0])
                 ADDR_ID: read_value = ID_VALUE;
-                ADDR_CTRL: read_value = {26'd0, cfg_clip_hold, 1'b0, coef_clear_pending, cfg_adapt_empty_en, cfg_adapt_dmrs_en, cfg_cancel_en};
+                ADDR_CTRL: read_value = {23'd0, cfg_errpow_branch, cfg_errpow_en, cfg_clip_hold, 1'b0, coef_clear_pending, cfg_adapt_empty_en, cfg_adapt_dmrs_en, cfg_cancel_en};
                 ADDR_DELAY: read_value = {23'd0, cfg_delay};
                 ADDR_STEP: read_value = {20'd0, cfg_step_ch, cfg_step5, cfg_step3};
                 ADDR_GAIN: read_value = {24'd0, cfg_gain5, cfg_gain3};
-                ADDR_STATUS: read_value = {22'd0, status};
-                ADDR_IRQ_EN: read_value = {22'd0, irq_en};
+                ADDR_STATUS: read_value = {21'd0, status};
+                ADDR_IRQ_EN: read_value = {21'd0, irq_en};
                 ADDR_ECC_MASK: read_value = {25'd0, ecc_mask};
                 ADDR_REF0: read_value = {ref_ready[0], 15'd0, ref_number0};
                 ADDR_REF1: read_value = {ref_ready[1], 15'd0, ref_number1};
                 ADDR_REF_STATE: read_value = {dmrs_count, 15'd0, ref_active};
                 ADDR_COEF_Q: read_value = {{14{coef_q[17]}}, coef_q};
+                ADDR_ERRPOW: read_value = {5'd0, result_sum};
+                ADDR_ERRPOW_COUNT: read_value = {14'd0, result_branch, 4'd0, result_count};
                 default: read_value = 32'd0;
             endcase
         end
--- a/rtl/pim_sequencer.v
+++ b/rtl/pim_sequencer.v
@@ -12,6 +12,8 @@
 
     input  wire         cfg_cancel_en,
     input  wire         cfg_clip_hold,
+    input  wire         cfg_errpow_en,
+    input  wire [1:0]   cfg_errpow_branch,
     input  wire         cfg_adapt_dmrs_en,
     input  wire         cfg_adapt_empty_en,
     input  wire [3:0]   cfg_step3,
@@ -55,6 +57,10 @@
     output wire         out_cancel,
     output wire         out_clip_hold,
     output wire         out_pilot,
+    output wire         out_errpow_count,
+    output wire         out_errpow_mark,
+    output wire         out_errpow_measured,
+    output wire [1:0]   out_errpow_branch,
     output wire         sum_valid,
     output wire [1:0]   sum_branch,
     input  wire         beat_done,
@@ -79,6 +85,8 @@
     // shadow configuration
     reg       shadow_cancel_en;
     reg       shadow_clip_hold;
+    reg       shadow_errpow_en;
+    reg [1:0] shadow_errpow_branch;
     reg       shadow_adapt_dmrs_en;
     reg       shadow_adapt_empty_en;
     reg [3:0] shadow_step3;
@@ -112,6 +120,10 @@
     // beat descriptor from c0
     reg         beat_cancel;
     reg         beat_clip_hold;
+    reg         beat_errpow_count;
+    reg         beat_errpow_mark;
+    reg         beat_errpow_measured;
+    reg [1:0]   beat_errpow_branch;
     reg         beat_pilot;
     reg         beat_upd_pim;
     reg         beat_upd_ch;
@@ -193,6 +205,8 @@
         if (rst) begin
             shadow_cancel_en <= 1'b0;
             shadow_clip_hold <= 1'b0;
+            shadow_errpow_en <= 1'b0;
+            shadow_errpow_branch <= 2'd0;
             shadow_adapt_dmrs_en <= 1'b0;
             shadow_adapt_empty_en <= 1'b0;
             shadow_step3 <= 4'd0;
@@ -204,6 +218,8 @@
         end else begin
             shadow_cancel_en <= cfg_cancel_en;
             shadow_clip_hold <= cfg_clip_hold;
+            shadow_errpow_en <= cfg_errpow_en;
+            shadow_errpow_branch <= cfg_errpow_branch;
             shadow_adapt_dmrs_en <= cfg_adapt_dmrs_en;
             shadow_adapt_empty_en <= cfg_adapt_empty_en;
             shadow_step3 <= cfg_step3;
@@ -295,6 +311,10 @@
     always @(posedge beat_gated_clk) begin
         beat_cancel <= shadow_cancel_en & rd_aligned;
         beat_clip_hold <= shadow_clip_hold;
+        beat_errpow_count <= rd_aligned & body_dmrs & shadow_errpow_en;
+        beat_errpow_mark <= pend_cp & (cp_count == 3'd1);
+        beat_errpow_measured <= pend_dmrs & shadow_errpow_en;
+        beat_errpow_branch <= shadow_errpow_branch;
         beat_pilot <= body_dmrs;
         beat_upd_pim <= rd_aligned & ~pend_cp & ((pend_dmrs & ref_good & shadow_adapt_dmrs_en) | (~pend_dmrs & shadow_adapt_empty_en));
         beat_upd_ch <= rd_aligned & body_dmrs & shadow_adapt_dmrs_en;
@@ -390,6 +410,10 @@
     assign out_cancel = beat_cancel;
     assign out_clip_hold = beat_clip_hold;
     assign out_pilot = beat_pilot;
+    assign out_errpow_count = beat_errpow_count;
+    assign out_errpow_mark = beat_errpow_mark;
+    assign out_errpow_measured = beat_errpow_measured;
+    assign out_errpow_branch = beat_errpow_branch;
 
     always @(posedge clk) begin
         if (out_load) begin
