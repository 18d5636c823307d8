module pim_align_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         tx_beat_valid,
    input  wire [127:0] tx_beat_data,
    input  wire         tx_beat_marker,
    output wire         tx_beat_pop,

    input  wire         rd_req,
    input  wire         rd_symbol_start,
    input  wire [8:0]   rd_delay,
    output wire         rd_valid,
    output reg  [127:0] rd_data,
    output reg          rd_aligned,

    input  wire         resync_req,
    output reg          ev_tx_overrun,
    output reg          ev_tx_underrun,
    output reg          ev_align_lost
);

    // rd_data is ready after two cycles. a larger value (up to 4) only delays rd_valid, with
    // rd_data held, so it relies on requests being at least 16 cycles apart.
    localparam ALIGN_LATENCY = 2;

    localparam [15:0] LEAD_MAX = 16'h7fff;
    localparam [15:0] LEAD_MIN = 16'h8000;

    reg        tx_started;
    reg        rx_started;
    reg [8:0]  write_beat;
    reg [8:0]  read_beat;
    reg        read_wrapped;
    reg [15:0] lead;
    reg [8:0]  delay_held;
    reg        write_room;

    reg [ALIGN_LATENCY-1:0] read_stage;
    reg        read_bank;
    reg        read_available;
    reg        read_aligned;

    wire [127:0] ram0_rd_out;
    wire [127:0] ram1_rd_out;

    // receive side request
    wire [8:0]  read_slot = read_beat - rd_delay;
    wire        aligned_now = rx_started | (rd_req & rd_symbol_start);
    wire        beat_nonnegative = read_wrapped | (read_beat >= rd_delay);
    wire [16:0] read_distance = {lead[15], lead} + {8'd0, rd_delay};
    wire        in_window = ~read_distance[16] & (read_distance[15:0] != 16'd0) & (read_distance[15:0] <= 16'd512);
    wire        available = aligned_now & beat_nonnegative & in_window;
    wire        underrun = rd_req & aligned_now & beat_nonnegative & ~in_window;
    wire        read_advance = rd_req & aligned_now;

    // transmit side write
    wire        write_wanted = tx_beat_valid & (tx_started | tx_beat_marker) & ~resync_req;
    wire        bank_busy = rd_req & (read_slot[0] == write_beat[0]);
    wire        write_go = write_wanted & write_room & ~bank_busy;
    wire        discard = tx_beat_valid & ~tx_started & ~tx_beat_marker & ~resync_req;

    assign tx_beat_pop = write_go | discard;

    // sram ports
    wire       ram0_read = rd_req & ~read_slot[0];
    wire       ram1_read = rd_req & read_slot[0];
    wire       ram0_write = write_go & ~write_beat[0];
    wire       ram1_write = write_go & write_beat[0];
    wire [7:0] ram0_addr = ram0_read ? read_slot[8:1] : write_beat[8:1];
    wire [7:0] ram1_addr = ram1_read ? read_slot[8:1] : write_beat[8:1];

    pim_sram_256x128 u_ram0 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce_in       (ram0_read | ram0_write),
        .we_in       (ram0_write),
        .addr_in     (ram0_addr),
        .wd_in       (tx_beat_data),
        .rd_out      (ram0_rd_out)
    );

    pim_sram_256x128 u_ram1 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce_in       (ram1_read | ram1_write),
        .we_in       (ram1_write),
        .addr_in     (ram1_addr),
        .wd_in       (tx_beat_data),
        .rd_out      (ram1_rd_out)
    );

    // beat numbers and start flags
    always @(posedge clk) begin
        if (rst || resync_req) begin
            tx_started <= 1'b0;
            rx_started <= 1'b0;
            write_beat <= 9'd0;
            read_beat <= 9'd0;
            read_wrapped <= 1'b0;
        end else begin
            if (write_go) begin
                tx_started <= 1'b1;
                write_beat <= write_beat + 9'd1;
            end
            if (read_advance) begin
                rx_started <= 1'b1;
                read_beat <= read_beat + 9'd1;
            end
            if (read_advance && (read_beat == 9'd511)) begin
                read_wrapped <= 1'b1;
            end
        end
    end

    // lead counter
    always @(posedge clk) begin
        if (rst || resync_req) begin
            lead <= 16'd0;
            ev_align_lost <= 1'b0;
        end else begin
            ev_align_lost <= 1'b0;
            if (write_go && !read_advance) begin
                if (lead == LEAD_MAX) begin
                    ev_align_lost <= 1'b1;
                end else begin
                    lead <= lead + 16'd1;
                end
            end
            if (read_advance && !write_go) begin
                if (lead == LEAD_MIN) begin
                    ev_align_lost <= 1'b1;
                end else begin
                    lead <= lead - 16'd1;
                end
            end
        end
    end

    // the overwrite rule takes the delay of the latest read request, because the next beat's delay
    // is not known before its request. reset leaves 0, which lets the first 512 beats in.
    always @(posedge clk) begin
        if (rst) begin
            delay_held <= 9'd0;
        end else if (rd_req) begin
            delay_held <= rd_delay;
        end
    end

    // overwrite rule flag
    // the flag is registered for each possible step of the lead, so the write decision only selects
    // between three compares and the adder stays off the write path.
    wire [8:0]  delay_next = rd_req ? rd_delay : delay_held;
    wire [16:0] room_distance = {lead[15], lead} + {8'd0, delay_next};
    wire        room_after_write = room_distance[16] | (room_distance[15:0] <= 16'd510);
    wire        room_steady = room_distance[16] | (room_distance[15:0] <= 16'd511);
    wire        room_after_read = room_distance[16] | (room_distance[15:0] <= 16'd512);

    always @(posedge clk) begin
        if (rst || resync_req) begin
            write_room <= 1'b1;
        end else if (write_go && !read_advance) begin
            write_room <= room_after_write;
        end else if (read_advance && !write_go) begin
            write_room <= room_after_read;
        end else begin
            write_room <= room_steady;
        end
    end

    // error events
    always @(posedge clk) begin
        if (rst) begin
            ev_tx_overrun <= 1'b0;
            ev_tx_underrun <= 1'b0;
        end else begin
            ev_tx_overrun <= write_wanted & ~write_room;
            ev_tx_underrun <= underrun;
        end
    end

    // read pipeline
    always @(posedge clk) begin
        if (rst) begin
            read_stage <= {ALIGN_LATENCY{1'b0}};
        end else begin
            read_stage <= {read_stage[ALIGN_LATENCY-2:0], rd_req};
        end
    end

    assign rd_valid = read_stage[ALIGN_LATENCY-1];

    always @(posedge clk) begin
        if (rd_req) begin
            read_bank <= read_slot[0];
            read_available <= available;
            read_aligned <= aligned_now;
        end
    end

    wire rd_data_gated_clk;

    pim_clock_gate u_rd_data_gate (
        .clk         (clk),
        .enable      (read_stage[0]),
        .test_enable (scan_en),
        .gated_clk   (rd_data_gated_clk)
    );

    always @(posedge rd_data_gated_clk) begin
        rd_aligned <= read_aligned;
        if (!read_available) begin
            rd_data <= 128'd0;
        end else if (read_bank) begin
            rd_data <= ram1_rd_out;
        end else begin
            rd_data <= ram0_rd_out;
        end
    end

endmodule
