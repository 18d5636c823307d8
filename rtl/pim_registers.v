module pim_registers #(
    parameter TAPS = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        cmd_empty,
    input  wire [46:0] cmd_data,
    output wire        cmd_pop,

    input  wire        resp_full,
    output wire        resp_push,
    output wire [31:0] resp_data,

    output reg         cfg_cancel_en,
    output reg         cfg_clip_hold,
    output reg         cfg_adapt_dmrs_en,
    output reg         cfg_adapt_empty_en,
    output reg  [3:0]  cfg_step3,
    output reg  [3:0]  cfg_step5,
    output reg  [3:0]  cfg_step_ch,
    output reg  [3:0]  cfg_gain3,
    output reg  [3:0]  cfg_gain5,
    output reg  [8:0]  cfg_delay,
    output reg         coef_clear_pending,
    input  wire        coef_clear_done,
    output reg         resync_req,

    input  wire        ev_tx_overrun,
    input  wire        ev_tx_underrun,
    input  wire        ev_rx_framing,
    input  wire        ev_align_lost,
    input  wire        ev_rx_clipped,

    output reg         coef_rd_req,
    output wire [1:0]  coef_rd_branch,
    output wire [3:0]  coef_rd_index,
    input  wire        coef_rd_valid,
    input  wire [17:0] coef_rd_i,
    input  wire [17:0] coef_rd_q,

    output reg         pb_wr_req,
    output wire        pb_wr_buf,
    output wire [10:0] pb_wr_addr,
    output wire [31:0] pb_wr_data,
    input  wire        pb_wr_ack,

    output reg         ref_wr_req,
    output wire        ref_wr_buf,
    output wire        ref_wr_ready,
    output wire [15:0] ref_wr_number,
    output reg  [6:0]  ecc_mask,

    input  wire [1:0]  ref_ready,
    input  wire [15:0] ref_number0,
    input  wire [15:0] ref_number1,
    input  wire        ref_active,
    input  wire [15:0] dmrs_count,
    input  wire        ev_ref_missing,
    input  wire        ev_ref_stale,
    input  wire        ev_active_write,
    input  wire        ev_ecc_corrected,
    input  wire        ev_ecc_uncorrectable,

    output reg         irq
);

    localparam [31:0] ID_VALUE = 32'h5049_4D00 + TAPS;

    localparam [3:0] ADDR_ID = 4'd0;
    localparam [3:0] ADDR_CTRL = 4'd1;
    localparam [3:0] ADDR_DELAY = 4'd2;
    localparam [3:0] ADDR_STEP = 4'd3;
    localparam [3:0] ADDR_GAIN = 4'd4;
    localparam [3:0] ADDR_STATUS = 4'd5;
    localparam [3:0] ADDR_IRQ_EN = 4'd6;
    localparam [3:0] ADDR_ECC_MASK = 4'd7;
    localparam [3:0] ADDR_REF0 = 4'd8;
    localparam [3:0] ADDR_REF1 = 4'd9;
    localparam [3:0] ADDR_REF_STATE = 4'd10;
    localparam [3:0] ADDR_COEF_Q = 4'd11;

    reg        busy;
    reg [13:0] command_addr;
    reg [31:0] command_data;
    reg        register_write;
    reg        register_read;
    reg        coef_wait;
    reg        response_valid;
    reg [31:0] response_value;
    reg [9:0]  status;
    reg [9:0]  irq_en;
    reg [17:0] coef_q;
    reg [31:0] read_value;

    // command decode at the fifo head
    wire        head_write = cmd_data[46];
    wire [13:0] head_addr = cmd_data[45:32];
    wire [31:0] head_data = cmd_data[31:0];
    wire        head_refbuf = (head_addr[13:11] == 3'b001) | (head_addr[13:11] == 3'b010);
    wire        head_ref = (head_addr[13:1] == 13'd4);
    wire        head_coef = (head_addr[13:6] == 8'd1);

    assign cmd_pop = ~busy & ~cmd_empty;

    wire command_done = register_write | (pb_wr_req & pb_wr_ack) | (response_valid & ~resp_full);

    // command sequencing
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            register_write <= 1'b0;
            register_read <= 1'b0;
            coef_rd_req <= 1'b0;
            coef_wait <= 1'b0;
            pb_wr_req <= 1'b0;
            ref_wr_req <= 1'b0;
        end else if (cmd_pop) begin
            busy <= 1'b1;
            register_write <= head_write & ~head_refbuf;
            register_read <= ~head_write & ~head_coef;
            coef_rd_req <= ~head_write & head_coef;
            coef_wait <= ~head_write & head_coef;
            pb_wr_req <= head_write & head_refbuf;
            ref_wr_req <= head_write & head_ref;
        end else begin
            if (command_done) begin
                busy <= 1'b0;
            end
            if (pb_wr_ack) begin
                pb_wr_req <= 1'b0;
            end
            if (coef_rd_valid) begin
                coef_wait <= 1'b0;
            end
            register_write <= 1'b0;
            register_read <= 1'b0;
            coef_rd_req <= 1'b0;
            ref_wr_req <= 1'b0;
        end
    end

    // command fields, which also carry the request fields to the core and the pilot buffer
    wire command_gated_clk;

    pim_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (cmd_pop | rst),
        .test_enable (scan_en),
        .gated_clk   (command_gated_clk)
    );

    always @(posedge command_gated_clk) begin
        if (rst) begin
            command_addr <= 14'd0;
            command_data <= 32'd0;
        end else begin
            command_addr <= head_addr;
            command_data <= head_data;
        end
    end

    assign coef_rd_branch = command_addr[5:4];
    assign coef_rd_index = command_addr[3:0];
    assign pb_wr_buf = command_addr[12];
    assign pb_wr_addr = command_addr[10:0];
    assign pb_wr_data = command_data;
    assign ref_wr_buf = command_addr[0];
    assign ref_wr_ready = command_data[31];
    assign ref_wr_number = command_data[15:0];

    // register writes
    wire in_registers = (command_addr[13:4] == 10'd0);
    wire write_ctrl = register_write & in_registers & (command_addr[3:0] == ADDR_CTRL);
    wire write_delay = register_write & in_registers & (command_addr[3:0] == ADDR_DELAY);
    wire write_step = register_write & in_registers & (command_addr[3:0] == ADDR_STEP);
    wire write_gain = register_write & in_registers & (command_addr[3:0] == ADDR_GAIN);
    wire write_status = register_write & in_registers & (command_addr[3:0] == ADDR_STATUS);
    wire write_irq_en = register_write & in_registers & (command_addr[3:0] == ADDR_IRQ_EN);
    wire write_ecc_mask = register_write & in_registers & (command_addr[3:0] == ADDR_ECC_MASK);

    always @(posedge clk) begin
        if (rst) begin
            cfg_cancel_en <= 1'b0;
            cfg_clip_hold <= 1'b0;
            cfg_adapt_dmrs_en <= 1'b0;
            cfg_adapt_empty_en <= 1'b0;
            cfg_delay <= 9'd0;
            cfg_step3 <= 4'd0;
            cfg_step5 <= 4'd0;
            cfg_step_ch <= 4'd0;
            cfg_gain3 <= 4'd0;
            cfg_gain5 <= 4'd0;
            irq_en <= 10'd0;
            ecc_mask <= 7'd0;
        end else begin
            if (write_ctrl) begin
                cfg_cancel_en <= command_data[0];
                cfg_adapt_dmrs_en <= command_data[1];
                cfg_adapt_empty_en <= command_data[2];
                cfg_clip_hold <= command_data[5];
            end
            if (write_delay) begin
                cfg_delay <= command_data[8:0];
            end
            if (write_step) begin
                cfg_step3 <= command_data[3:0];
                cfg_step5 <= command_data[7:4];
                cfg_step_ch <= command_data[11:8];
            end
            if (write_gain) begin
                cfg_gain3 <= command_data[3:0];
                cfg_gain5 <= command_data[7:4];
            end
            if (write_irq_en) begin
                irq_en <= command_data[9:0];
            end
            if (write_ecc_mask) begin
                ecc_mask <= command_data[6:0];
            end
        end
    end

    // a new request wins over a clear that completes in the same cycle
    always @(posedge clk) begin
        if (rst) begin
            coef_clear_pending <= 1'b0;
            resync_req <= 1'b0;
        end else begin
            if (write_ctrl & command_data[3]) begin
                coef_clear_pending <= 1'b1;
            end else if (coef_clear_done) begin
                coef_clear_pending <= 1'b0;
            end
            resync_req <= write_ctrl & command_data[4];
        end
    end

    // sticky status, an event wins over its clear
    wire [9:0] status_events = {
        ev_rx_clipped,
        ev_align_lost,
        ev_rx_framing,
        ev_ecc_uncorrectable,
        ev_ecc_corrected,
        ev_active_write,
        ev_ref_stale,
        ev_ref_missing,
        ev_tx_underrun,
        ev_tx_overrun
    };
    wire [9:0] status_clear = write_status ? command_data[9:0] : 10'd0;

    always @(posedge clk) begin
        if (rst) begin
            status <= 10'd0;
            irq <= 1'b0;
        end else begin
            status <= (status & ~status_clear) | status_events;
            irq <= |(status & irq_en);
        end
    end

    // read data
    always @(*) begin
        read_value = 32'd0;
        if (in_registers) begin
            case (command_addr[3:0])
                ADDR_ID: read_value = ID_VALUE;
                ADDR_CTRL: read_value = {26'd0, cfg_clip_hold, 1'b0, coef_clear_pending, cfg_adapt_empty_en, cfg_adapt_dmrs_en, cfg_cancel_en};
                ADDR_DELAY: read_value = {23'd0, cfg_delay};
                ADDR_STEP: read_value = {20'd0, cfg_step_ch, cfg_step5, cfg_step3};
                ADDR_GAIN: read_value = {24'd0, cfg_gain5, cfg_gain3};
                ADDR_STATUS: read_value = {22'd0, status};
                ADDR_IRQ_EN: read_value = {22'd0, irq_en};
                ADDR_ECC_MASK: read_value = {25'd0, ecc_mask};
                ADDR_REF0: read_value = {ref_ready[0], 15'd0, ref_number0};
                ADDR_REF1: read_value = {ref_ready[1], 15'd0, ref_number1};
                ADDR_REF_STATE: read_value = {dmrs_count, 15'd0, ref_active};
                ADDR_COEF_Q: read_value = {{14{coef_q[17]}}, coef_q};
                default: read_value = 32'd0;
            endcase
        end
    end

    // both halves come from the same cycle of the coefficient bank
    always @(posedge clk) begin
        if (rst) begin
            response_valid <= 1'b0;
            coef_q <= 18'd0;
        end else if (register_read) begin
            response_valid <= 1'b1;
        end else if (coef_wait & coef_rd_valid) begin
            response_valid <= 1'b1;
            coef_q <= coef_rd_q;
        end else if (~resp_full) begin
            response_valid <= 1'b0;
        end
    end

    // response word
    wire response_gated_clk;

    pim_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (register_read | coef_wait & coef_rd_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (response_gated_clk)
    );

    always @(posedge response_gated_clk) begin
        if (rst) begin
            response_value <= 32'd0;
        end else if (register_read) begin
            response_value <= read_value;
        end else begin
            response_value <= {{14{coef_rd_i[17]}}, coef_rd_i};
        end
    end

    assign resp_push = response_valid;
    assign resp_data = response_value;

endmodule
