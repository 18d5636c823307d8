module pim_sequencer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         rx_beat_valid,
    input  wire [127:0] rx_beat_data,
    input  wire         rx_beat_cp,
    input  wire         rx_beat_dmrs,
    input  wire         rx_beat_last,
    output wire         rx_beat_pop,

    input  wire         cfg_cancel_en,
    input  wire         cfg_clip_hold,
    input  wire         cfg_adapt_dmrs_en,
    input  wire         cfg_adapt_empty_en,
    input  wire [3:0]   cfg_step3,
    input  wire [3:0]   cfg_step5,
    input  wire [3:0]   cfg_step_ch,
    input  wire [3:0]   cfg_gain3,
    input  wire [3:0]   cfg_gain5,
    input  wire [8:0]   cfg_delay,
    input  wire         coef_clear_pending,
    output reg          coef_clear_done,
    input  wire         resync_req,
    output reg          ev_rx_framing,

    output reg          rd_req,
    output reg          rd_symbol_start,
    output wire [8:0]   rd_delay,
    input  wire         rd_valid,
    input  wire         rd_aligned,

    output reg          dmrs_start,
    input  wire         ref_ok,
    output reg          ref_rd_req,
    output reg  [10:0]  ref_rd_addr,
    output reg          ref_shift,

    output wire [3:0]   gain3,
    output wire [3:0]   gain5,

    output wire         clear_valid,
    output wire [1:0]   clear_branch,
    output wire [1:0]   clear_slot,

    output reg          mac_valid,
    output reg  [1:0]   mac_branch,
    output reg  [1:0]   mac_slot,

    output reg          out_load,
    output wire [127:0] out_data,
    output wire [1:0]   out_tuser,
    output wire         out_tlast,
    output wire         out_cancel,
    output wire         out_clip_hold,
    output wire         out_pilot,
    output wire         sum_valid,
    output wire [1:0]   sum_branch,
    input  wire         beat_done,

    output wire         upd_valid,
    output wire [1:0]   upd_branch,
    output wire [1:0]   upd_slot,
    output reg          upd_pim,
    output reg          upd_ch,
    output reg  [3:0]   upd_step3,
    output reg  [3:0]   upd_step5,
    output reg  [3:0]   upd_step_ch
);

    // stage offsets from rd_valid, with the first mac read 9 cycles after it
    localparam REF_READ_DELAY = 7;
    localparam CLEAR_DELAY = 8;
    localparam OUT_DELAY = 15;
    localparam UPDATE_DELAY = 19;
    localparam [1:0] CREDITS = 2'd3;

    // shadow configuration
    reg       shadow_cancel_en;
    reg       shadow_clip_hold;
    reg       shadow_adapt_dmrs_en;
    reg       shadow_adapt_empty_en;
    reg [3:0] shadow_step3;
    reg [3:0] shadow_step5;
    reg [3:0] shadow_step_ch;
    reg [3:0] shadow_gain3;
    reg [3:0] shadow_gain5;
    reg [8:0] shadow_delay;

    // symbol state
    reg        prev_cp;
    reg        prev_last;
    reg        first_symbol;
    reg        symbol_dmrs;
    reg [2:0]  cp_count;
    reg [10:0] body_count;
    reg        short_cp;

    // beat start control
    reg [3:0] spacing;
    reg [1:0] reserved;

    // beat captured at start
    reg        pend_cp;
    reg        pend_dmrs;
    reg        pend_short;
    reg        pend_clear;
    reg        pend_ref_use;
    reg [10:0] pend_ref_index;

    // beat descriptor from c0
    reg         beat_cancel;
    reg         beat_clip_hold;
    reg         beat_pilot;
    reg         beat_upd_pim;
    reg         beat_upd_ch;
    reg         beat_clear;
    reg         beat_ref_read;
    reg [10:0]  beat_ref_addr;
    reg [127:0] beat_data;
    reg [1:0]   beat_tuser;
    reg         beat_tlast;
    reg [3:0]   beat_step3;
    reg [3:0]   beat_step5;
    reg [3:0]   beat_step_ch;

    // update fields staged at out_load
    reg       stage_upd_pim;
    reg       stage_upd_ch;
    reg [3:0] stage_step3;
    reg [3:0] stage_step5;
    reg [3:0] stage_step_ch;

    // schedule timers
    reg [UPDATE_DELAY-1:1] start_line;
    reg       clear_run;
    reg       clear_beat;
    reg [3:0] clear_count;
    reg       sum_run;
    reg [3:0] sum_count;
    reg       upd_run;
    reg [3:0] upd_count;

    wire start = rx_beat_valid & (spacing == 4'd0) & (reserved < CREDITS);
    wire symbol_start = rx_beat_cp & ~prev_cp;
    wire beat_symbol_dmrs = symbol_start ? rx_beat_dmrs : symbol_dmrs;
    wire [2:0] beat_cp_index = symbol_start ? 3'd0 : cp_count;
    wire first_body = ~rx_beat_cp & (body_count == 11'd0);
    wire beat_short = short_cp | (beat_symbol_dmrs & first_body & (cp_count < 3'd4));
    wire [10:0] cp_ref_index = {9'h1ff, beat_cp_index[1:0]};

    assign rx_beat_pop = rd_valid;
    assign rd_delay = shadow_delay;
    assign gain3 = shadow_gain3;
    assign gain5 = shadow_gain5;

    // beat start
    always @(posedge clk) begin
        if (rst) begin
            spacing <= 4'd0;
        end else begin
            if (start) begin
                spacing <= 4'd15;
            end else if (spacing != 4'd0) begin
                spacing <= spacing - 4'd1;
            end
        end
    end

    // output credits
    always @(posedge clk) begin
        if (rst) begin
            reserved <= 2'd0;
        end else if (start & ~beat_done) begin
            reserved <= reserved + 2'd1;
        end else if (~start & beat_done) begin
            reserved <= reserved - 2'd1;
        end
    end

    // shadow load at symbol start
    wire shadow_gated_clk;

    pim_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (start & symbol_start | rst),
        .test_enable (scan_en),
        .gated_clk   (shadow_gated_clk)
    );

    always @(posedge shadow_gated_clk) begin
        if (rst) begin
            shadow_cancel_en <= 1'b0;
            shadow_clip_hold <= 1'b0;
            shadow_adapt_dmrs_en <= 1'b0;
            shadow_adapt_empty_en <= 1'b0;
            shadow_step3 <= 4'd0;
            shadow_step5 <= 4'd0;
            shadow_step_ch <= 4'd0;
            shadow_gain3 <= 4'd0;
            shadow_gain5 <= 4'd0;
            shadow_delay <= 9'd0;
        end else begin
            shadow_cancel_en <= cfg_cancel_en;
            shadow_clip_hold <= cfg_clip_hold;
            shadow_adapt_dmrs_en <= cfg_adapt_dmrs_en;
            shadow_adapt_empty_en <= cfg_adapt_empty_en;
            shadow_step3 <= cfg_step3;
            shadow_step5 <= cfg_step5;
            shadow_step_ch <= cfg_step_ch;
            shadow_gain3 <= cfg_gain3;
            shadow_gain5 <= cfg_gain5;
            shadow_delay <= cfg_delay;
        end
    end

    // symbol tracking
    always @(posedge clk) begin
        if (rst) begin
            prev_cp <= 1'b0;
            prev_last <= 1'b0;
            first_symbol <= 1'b1;
            symbol_dmrs <= 1'b0;
            cp_count <= 3'd0;
            body_count <= 11'd0;
            short_cp <= 1'b0;
            ev_rx_framing <= 1'b0;
        end else begin
            ev_rx_framing <= start & ((symbol_start & ~prev_last & ~first_symbol) | (beat_short & ~short_cp & ~symbol_start));
            if (resync_req) begin
                first_symbol <= 1'b1;
            end else if (start & symbol_start) begin
                first_symbol <= 1'b0;
            end
            if (start) begin
                prev_cp <= rx_beat_cp;
                prev_last <= rx_beat_last;
                if (symbol_start) begin
                    symbol_dmrs <= rx_beat_dmrs;
                    cp_count <= 3'd1;
                    body_count <= 11'd0;
                    short_cp <= 1'b0;
                end else if (rx_beat_cp) begin
                    if (cp_count != 3'd7) begin
                        cp_count <= cp_count + 3'd1;
                    end
                end else begin
                    body_count <= body_count + 11'd1;
                    short_cp <= beat_short;
                end
            end
        end
    end

    // capture at start
    always @(posedge clk) begin
        if (rst) begin
            rd_req <= 1'b0;
            rd_symbol_start <= 1'b0;
            dmrs_start <= 1'b0;
            coef_clear_done <= 1'b0;
        end else begin
            rd_req <= start;
            rd_symbol_start <= start & symbol_start;
            dmrs_start <= start & symbol_start & rx_beat_dmrs;
            coef_clear_done <= start & symbol_start & coef_clear_pending;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            pend_cp <= rx_beat_cp;
            pend_dmrs <= beat_symbol_dmrs;
            pend_short <= beat_short;
            pend_clear <= symbol_start & coef_clear_pending;
            pend_ref_use <= beat_symbol_dmrs & (~rx_beat_cp | ~beat_cp_index[2]);
            pend_ref_index <= rx_beat_cp ? cp_ref_index : body_count;
        end
    end

    // beat descriptor at c0, when aligned_rx is known
    wire ref_good = ref_ok & ~pend_short;
    wire body_dmrs = ~pend_cp & pend_dmrs & ref_good;

    wire beat_gated_clk;

    pim_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (rd_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_gated_clk)
    );

    always @(posedge beat_gated_clk) begin
        beat_cancel <= shadow_cancel_en & rd_aligned;
        beat_clip_hold <= shadow_clip_hold;
        beat_pilot <= body_dmrs;
        beat_upd_pim <= rd_aligned & ~pend_cp & ((pend_dmrs & ref_good & shadow_adapt_dmrs_en) | (~pend_dmrs & shadow_adapt_empty_en));
        beat_upd_ch <= rd_aligned & body_dmrs & shadow_adapt_dmrs_en;
        beat_clear <= pend_clear;
        beat_ref_read <= pend_ref_use & ref_ok & (pend_cp | ~pend_short);
        beat_ref_addr <= pend_ref_index;
        beat_data <= rx_beat_data;
        beat_tuser <= {rx_beat_dmrs, rx_beat_cp};
        beat_tlast <= rx_beat_last;
        beat_step3 <= shadow_step3;
        beat_step5 <= shadow_step5;
        beat_step_ch <= shadow_step_ch;
    end

    // stage start pulses
    always @(posedge clk) begin
        if (rst) begin
            start_line <= {(UPDATE_DELAY-1){1'b0}};
        end else begin
            start_line <= {start_line[UPDATE_DELAY-2:1], rd_valid};
        end
    end

    // reference read and history shift
    always @(posedge clk) begin
        if (rst) begin
            ref_rd_req <= 1'b0;
            ref_shift <= 1'b0;
        end else begin
            ref_rd_req <= start_line[REF_READ_DELAY-1] & beat_ref_read;
            ref_shift <= ref_rd_req;
        end
    end

    always @(posedge clk) begin
        if (start_line[REF_READ_DELAY-1]) begin
            ref_rd_addr <= beat_ref_addr;
        end
    end

    // coefficient clear, one cycle ahead of each mac read
    always @(posedge clk) begin
        if (rst) begin
            clear_run <= 1'b0;
            clear_count <= 4'd0;
        end else if (start_line[CLEAR_DELAY-1]) begin
            clear_run <= 1'b1;
            clear_count <= 4'd0;
        end else if (clear_run) begin
            clear_count <= clear_count + 4'd1;
            if (clear_count == 4'd15) begin
                clear_run <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start_line[CLEAR_DELAY-1]) begin
            clear_beat <= beat_clear;
        end
    end

    assign clear_valid = clear_run & clear_beat;
    assign clear_branch = clear_count[3:2];
    assign clear_slot = clear_count[1:0];

    // mac token
    always @(posedge clk) begin
        if (rst) begin
            mac_valid <= 1'b0;
        end else begin
            mac_valid <= clear_run;
        end
    end

    always @(posedge clk) begin
        mac_branch <= clear_count[3:2];
        mac_slot <= clear_count[1:0];
    end

    // output stage
    always @(posedge clk) begin
        if (rst) begin
            out_load <= 1'b0;
        end else begin
            out_load <= start_line[OUT_DELAY-1];
        end
    end

    assign out_data = beat_data;
    assign out_tuser = beat_tuser;
    assign out_tlast = beat_tlast;
    assign out_cancel = beat_cancel;
    assign out_clip_hold = beat_clip_hold;
    assign out_pilot = beat_pilot;

    always @(posedge clk) begin
        if (out_load) begin
            stage_upd_pim <= beat_upd_pim;
            stage_upd_ch <= beat_upd_ch;
            stage_step3 <= beat_step3;
            stage_step5 <= beat_step5;
            stage_step_ch <= beat_step_ch;
        end
    end

    // sum token, one per branch
    always @(posedge clk) begin
        if (rst) begin
            sum_run <= 1'b0;
            sum_count <= 4'd0;
        end else if (out_load) begin
            sum_run <= 1'b1;
            sum_count <= 4'd0;
        end else if (sum_run) begin
            sum_count <= sum_count + 4'd1;
            if (sum_count == 4'd15) begin
                sum_run <= 1'b0;
            end
        end
    end

    assign sum_valid = sum_run & (sum_count[1:0] == 2'd0);
    assign sum_branch = sum_count[3:2];

    // update token
    always @(posedge clk) begin
        if (rst) begin
            upd_run <= 1'b0;
            upd_count <= 4'd0;
        end else if (start_line[UPDATE_DELAY-1]) begin
            upd_run <= stage_upd_pim | stage_upd_ch;
            upd_count <= 4'd0;
        end else if (upd_run) begin
            upd_count <= upd_count + 4'd1;
            if (upd_count == 4'd15) begin
                upd_run <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start_line[UPDATE_DELAY-1]) begin
            upd_pim <= stage_upd_pim;
            upd_ch <= stage_upd_ch;
            upd_step3 <= stage_step3;
            upd_step5 <= stage_step5;
            upd_step_ch <= stage_step_ch;
        end
    end

    assign upd_valid = upd_run;
    assign upd_branch = upd_count[3:2];
    assign upd_slot = upd_count[1:0];

endmodule
