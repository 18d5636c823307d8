diff -ru a/rtl/pim_canceller.v b/rtl/pim_canceller.v
--- a/rtl/pim_canceller.v	2026-12-20 22:22:31.977435240 +0000
+++ b/rtl/pim_canceller.v	2026-12-20 22:22:38.556392703 +0000
@@ -168,6 +168,7 @@
 
     // register file
     wire        cfg_cancel_en;
+    wire        cfg_clip_hold;
     wire        cfg_adapt_dmrs_en;
     wire        cfg_adapt_empty_en;
     wire [3:0]  cfg_step3;
@@ -183,6 +184,7 @@
     wire        ev_tx_underrun;
     wire        ev_rx_framing;
     wire        ev_align_lost;
+    wire        ev_rx_clipped;
     wire        coef_rd_req;
     wire [1:0]  coef_rd_branch;
     wire [3:0]  coef_rd_index;
@@ -222,6 +224,7 @@
         .resp_push            (resp_push),
         .resp_data            (resp_write_data),
         .cfg_cancel_en        (cfg_cancel_en),
+        .cfg_clip_hold        (cfg_clip_hold),
         .cfg_adapt_dmrs_en    (cfg_adapt_dmrs_en),
         .cfg_adapt_empty_en   (cfg_adapt_empty_en),
         .cfg_step3            (cfg_step3),
@@ -237,6 +240,7 @@
         .ev_tx_underrun       (ev_tx_underrun),
         .ev_rx_framing        (ev_rx_framing),
         .ev_align_lost        (ev_align_lost),
+        .ev_rx_clipped        (ev_rx_clipped),
         .coef_rd_req          (coef_rd_req),
         .coef_rd_branch       (coef_rd_branch),
         .coef_rd_index        (coef_rd_index),
@@ -386,6 +390,7 @@
     wire [1:0]   out_tuser;
     wire         out_tlast;
     wire         out_cancel;
+    wire         out_clip_hold;
     wire         out_pilot;
     wire         sum_valid;
     wire [1:0]   sum_branch;
@@ -409,6 +414,7 @@
         .rx_beat_last       (rx_beat_last),
         .rx_beat_pop        (rx_beat_pop),
         .cfg_cancel_en      (cfg_cancel_en),
+        .cfg_clip_hold      (cfg_clip_hold),
         .cfg_adapt_dmrs_en  (cfg_adapt_dmrs_en),
         .cfg_adapt_empty_en (cfg_adapt_empty_en),
         .cfg_step3          (cfg_step3),
@@ -444,6 +450,7 @@
         .out_tuser          (out_tuser),
         .out_tlast          (out_tlast),
         .out_cancel         (out_cancel),
+        .out_clip_hold      (out_clip_hold),
         .out_pilot          (out_pilot),
         .sum_valid          (sum_valid),
         .sum_branch         (sum_branch),
@@ -664,6 +671,7 @@
         .out_tuser  (out_tuser),
         .out_tlast  (out_tlast),
         .out_cancel (out_cancel),
+        .out_clip_hold (out_clip_hold),
         .out_pilot  (out_pilot),
         .sum_valid  (sum_valid),
         .sum_branch (sum_branch),
@@ -676,7 +684,8 @@
         .fft_tlast  (fft_tlast),
         .fft_tvalid (fft_tvalid),
         .fft_tready (fft_tready),
-        .beat_done  (beat_done)
+        .beat_done  (beat_done),
+        .rx_clipped (ev_rx_clipped)
     );
 
 endmodule
diff -ru a/rtl/pim_output.v b/rtl/pim_output.v
--- a/rtl/pim_output.v	2026-12-20 22:22:31.977552179 +0000
+++ b/rtl/pim_output.v	2026-12-20 22:22:32.127265888 +0000
@@ -9,6 +9,7 @@
     input  wire [1:0]             out_tuser,
     input  wire                   out_tlast,
     input  wire                   out_cancel,
+    input  wire                   out_clip_hold,
     input  wire                   out_pilot,
 
     input  wire                   sum_valid,
@@ -24,7 +25,8 @@
     output reg                    fft_tlast,
     output reg                    fft_tvalid,
     input  wire                   fft_tready,
-    output reg                    beat_done
+    output reg                    beat_done,
+    output wire                   rx_clipped
 );
 
     localparam [41:0] HALF_ESTIMATE = 42'h000_0000_4000;
@@ -35,6 +37,7 @@
     reg [1:0]   beat_tuser;
     reg         beat_tlast;
     reg         beat_cancel;
+    reg         beat_clip_hold;
     reg         beat_pilot;
     reg         beat_full;
 
@@ -115,7 +118,12 @@
     wire [15:0] sample_i = beat_cancel ? cancelled_i : y_i;
     wire [15:0] sample_q = beat_cancel ? cancelled_q : y_q;
 
+    // full-scale receive sample, before cancellation
+    wire clipped_i = (y_i == 16'h8000) | (y_i == 16'h7fff);
+    wire clipped_q = (y_q == 16'h8000) | (y_q == 16'h7fff);
+
     reg        narrow_valid;
+    reg        narrow_clipped;
     reg [15:0] narrow_cancelled_i;
     reg [15:0] narrow_cancelled_q;
     reg [41:0] narrow_pilot_i;
@@ -128,14 +136,20 @@
         narrow_pilot_q <= sum_pilot_q;
     end
 
+    assign rx_clipped = narrow_clipped;
+
     // error for the update
+    // A clipped sample under the beat's hold gives a zero error, so no coefficient of the branch moves.
+    // The hold joins the synchronous clear to keep every gate off the adder's path.
+    wire error_hold = narrow_clipped & beat_clip_hold;
+
     // verilator lint_off UNUSEDSIGNAL
     wire [41:0] error_i_wide = {{11{narrow_cancelled_i[15]}}, narrow_cancelled_i, 15'd0} + narrow_pilot_i;
     wire [41:0] error_q_wide = {{11{narrow_cancelled_q[15]}}, narrow_cancelled_q, 15'd0} + narrow_pilot_q;
     // verilator lint_on UNUSEDSIGNAL
 
     always @(posedge clk) begin
-        if (rst) begin
+        if (rst | error_hold) begin
             err_i <= 8'd0;
             err_q <= 8'd0;
         end else if (narrow_valid) begin
@@ -150,6 +164,7 @@
             beat_tuser <= out_tuser;
             beat_tlast <= out_tlast;
             beat_cancel <= out_cancel;
+            beat_clip_hold <= out_clip_hold;
             beat_pilot <= out_pilot;
         end
     end
@@ -185,9 +200,11 @@
             beat_done <= 1'b0;
             sum_stage_valid <= 1'b0;
             narrow_valid <= 1'b0;
+            narrow_clipped <= 1'b0;
         end else begin
             sum_stage_valid <= sum_valid;
             narrow_valid <= sum_stage_valid;
+            narrow_clipped <= sum_stage_valid & (clipped_i | clipped_q);
             beat_done <= pop;
             if (sum_stage_valid & (sum_stage_branch == 2'd3)) begin
                 beat_full <= 1'b1;
diff -ru a/rtl/pim_registers.v b/rtl/pim_registers.v
--- a/rtl/pim_registers.v	2026-12-20 22:22:31.977606100 +0000
+++ b/rtl/pim_registers.v	2026-12-20 22:22:32.122556542 +0000
@@ -13,6 +13,7 @@
     output wire [31:0] resp_data,
 
     output reg         cfg_cancel_en,
+    output reg         cfg_clip_hold,
     output reg         cfg_adapt_dmrs_en,
     output reg         cfg_adapt_empty_en,
     output reg  [3:0]  cfg_step3,
@@ -29,6 +30,7 @@
     input  wire        ev_tx_underrun,
     input  wire        ev_rx_framing,
     input  wire        ev_align_lost,
+    input  wire        ev_rx_clipped,
 
     output reg         coef_rd_req,
     output wire [1:0]  coef_rd_branch,
@@ -86,8 +88,8 @@
     reg        coef_wait;
     reg        response_valid;
     reg [31:0] response_value;
-    reg [8:0]  status;
-    reg [8:0]  irq_en;
+    reg [9:0]  status;
+    reg [9:0]  irq_en;
     reg [17:0] coef_q;
     reg [31:0] read_value;
 
@@ -171,6 +173,7 @@
     always @(posedge clk) begin
         if (rst) begin
             cfg_cancel_en <= 1'b0;
+            cfg_clip_hold <= 1'b0;
             cfg_adapt_dmrs_en <= 1'b0;
             cfg_adapt_empty_en <= 1'b0;
             cfg_delay <= 9'd0;
@@ -179,13 +182,14 @@
             cfg_step_ch <= 4'd0;
             cfg_gain3 <= 4'd0;
             cfg_gain5 <= 4'd0;
-            irq_en <= 9'd0;
+            irq_en <= 10'd0;
             ecc_mask <= 7'd0;
         end else begin
             if (write_ctrl) begin
                 cfg_cancel_en <= command_data[0];
                 cfg_adapt_dmrs_en <= command_data[1];
                 cfg_adapt_empty_en <= command_data[2];
+                cfg_clip_hold <= command_data[5];
             end
             if (write_delay) begin
                 cfg_delay <= command_data[8:0];
@@ -200,7 +204,7 @@
                 cfg_gain5 <= command_data[7:4];
             end
             if (write_irq_en) begin
-                irq_en <= command_data[8:0];
+                irq_en <= command_data[9:0];
             end
             if (write_ecc_mask) begin
                 ecc_mask <= command_data[6:0];
@@ -224,7 +228,8 @@
     end
 
     // sticky status, an event wins over its clear
-    wire [8:0] status_events = {
+    wire [9:0] status_events = {
+        ev_rx_clipped,
         ev_align_lost,
         ev_rx_framing,
         ev_ecc_uncorrectable,
@@ -235,11 +240,11 @@
         ev_tx_underrun,
         ev_tx_overrun
     };
-    wire [8:0] status_clear = write_status ? command_data[8:0] : 9'd0;
+    wire [9:0] status_clear = write_status ? command_data[9:0] : 10'd0;
 
     always @(posedge clk) begin
         if (rst) begin
-            status <= 9'd0;
+            status <= 10'd0;
             irq <= 1'b0;
         end else begin
             status <= (status & ~status_clear) | status_events;
@@ -253,12 +258,12 @@
         if (in_registers) begin
             case (command_addr[3:0])
                 ADDR_ID: read_value = ID_VALUE;
-                ADDR_CTRL: read_value = {27'd0, 1'b0, coef_clear_pending, cfg_adapt_empty_en, cfg_adapt_dmrs_en, cfg_cancel_en};
+                ADDR_CTRL: read_value = {26'd0, cfg_clip_hold, 1'b0, coef_clear_pending, cfg_adapt_empty_en, cfg_adapt_dmrs_en, cfg_cancel_en};
                 ADDR_DELAY: read_value = {23'd0, cfg_delay};
                 ADDR_STEP: read_value = {20'd0, cfg_step_ch, cfg_step5, cfg_step3};
                 ADDR_GAIN: read_value = {24'd0, cfg_gain5, cfg_gain3};
-                ADDR_STATUS: read_value = {23'd0, status};
-                ADDR_IRQ_EN: read_value = {23'd0, irq_en};
+                ADDR_STATUS: read_value = {22'd0, status};
+                ADDR_IRQ_EN: read_value = {22'd0, irq_en};
                 ADDR_ECC_MASK: read_value = {25'd0, ecc_mask};
                 ADDR_REF0: read_value = {ref_ready[0], 15'd0, ref_number0};
                 ADDR_REF1: read_value = {ref_ready[1], 15'd0, ref_number1};
diff -ru a/rtl/pim_sequencer.v b/rtl/pim_sequencer.v
--- a/rtl/pim_sequencer.v	2026-12-20 22:22:31.977677413 +0000
+++ b/rtl/pim_sequencer.v	2026-12-20 22:22:32.125050150 +0000
@@ -10,6 +10,7 @@
     output wire         rx_beat_pop,
 
     input  wire         cfg_cancel_en,
+    input  wire         cfg_clip_hold,
     input  wire         cfg_adapt_dmrs_en,
     input  wire         cfg_adapt_empty_en,
     input  wire [3:0]   cfg_step3,
@@ -51,6 +52,7 @@
     output wire [1:0]   out_tuser,
     output wire         out_tlast,
     output wire         out_cancel,
+    output wire         out_clip_hold,
     output wire         out_pilot,
     output wire         sum_valid,
     output wire [1:0]   sum_branch,
@@ -75,6 +77,7 @@
 
     // shadow configuration
     reg       shadow_cancel_en;
+    reg       shadow_clip_hold;
     reg       shadow_adapt_dmrs_en;
     reg       shadow_adapt_empty_en;
     reg [3:0] shadow_step3;
@@ -107,6 +110,7 @@
 
     // beat descriptor from c0
     reg         beat_cancel;
+    reg         beat_clip_hold;
     reg         beat_pilot;
     reg         beat_upd_pim;
     reg         beat_upd_ch;
@@ -178,6 +182,7 @@
     always @(posedge clk) begin
         if (rst) begin
             shadow_cancel_en <= 1'b0;
+            shadow_clip_hold <= 1'b0;
             shadow_adapt_dmrs_en <= 1'b0;
             shadow_adapt_empty_en <= 1'b0;
             shadow_step3 <= 4'd0;
@@ -188,6 +193,7 @@
             shadow_delay <= 9'd0;
         end else if (start & symbol_start) begin
             shadow_cancel_en <= cfg_cancel_en;
+            shadow_clip_hold <= cfg_clip_hold;
             shadow_adapt_dmrs_en <= cfg_adapt_dmrs_en;
             shadow_adapt_empty_en <= cfg_adapt_empty_en;
             shadow_step3 <= cfg_step3;
@@ -270,6 +276,7 @@
     always @(posedge clk) begin
         if (rd_valid) begin
             beat_cancel <= shadow_cancel_en & rd_aligned;
+            beat_clip_hold <= shadow_clip_hold;
             beat_pilot <= body_dmrs;
             beat_upd_pim <= rd_aligned & ~pend_cp & ((pend_dmrs & ref_good & shadow_adapt_dmrs_en) | (~pend_dmrs & shadow_adapt_empty_en));
             beat_upd_ch <= rd_aligned & body_dmrs & shadow_adapt_dmrs_en;
@@ -364,6 +371,7 @@
     assign out_tuser = beat_tuser;
     assign out_tlast = beat_tlast;
     assign out_cancel = beat_cancel;
+    assign out_clip_hold = beat_clip_hold;
     assign out_pilot = beat_pilot;
 
     always @(posedge clk) begin
