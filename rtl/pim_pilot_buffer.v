module pim_pilot_buffer (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        pb_wr_req,
    input  wire        pb_wr_buf,
    input  wire [10:0] pb_wr_addr,
    input  wire [31:0] pb_wr_data,
    output wire        pb_wr_ack,

    input  wire        ref_wr_req,
    input  wire        ref_wr_buf,
    input  wire        ref_wr_ready,
    input  wire [15:0] ref_wr_number,
    input  wire [6:0]  ecc_mask,

    output reg  [1:0]  ref_ready,
    output reg  [15:0] ref_number0,
    output reg  [15:0] ref_number1,
    output reg         ref_active,
    output reg  [15:0] dmrs_count,
    output reg         ev_ref_missing,
    output reg         ev_ref_stale,
    output reg         ev_active_write,
    output reg         ev_ecc_corrected,
    output reg         ev_ecc_uncorrectable,

    input  wire        dmrs_start,
    output reg         ref_ok,
    input  wire        ref_rd_req,
    input  wire [10:0] ref_rd_addr,
    output wire [31:0] ref_rd_data
);

    // data bits to code positions 3, 5, 6, 7, 9, ... 38
    function [38:0] spread;
        input [31:0] data;
        integer position;
        integer index;
        begin
            spread = 39'd0;
            index = 0;
            for (position = 3; position <= 38; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    spread[position] = data[index];
                    index = index + 1;
                end
            end
        end
    endfunction

    function [31:0] gather;
        input [38:0] code;
        integer position;
        integer index;
        begin
            gather = 32'd0;
            index = 0;
            for (position = 3; position <= 38; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    gather[index] = code[position];
                    index = index + 1;
                end
            end
        end
    endfunction

    // check bit k covers the positions with bit k set
    function [5:0] hamming;
        input [38:0] code;
        integer position;
        integer k;
        begin
            hamming = 6'd0;
            for (k = 0; k < 6; k = k + 1) begin
                for (position = 1; position <= 38; position = position + 1) begin
                    if (((position >> k) & 1) != 0) begin
                        hamming[k] = hamming[k] ^ code[position];
                    end
                end
            end
        end
    endfunction

    // one-hot flip vector from a syndrome
    function [38:0] flip_at;
        input [5:0] syndrome;
        integer position;
        begin
            flip_at = 39'd0;
            for (position = 1; position <= 38; position = position + 1) begin
                flip_at[position] = ({26'd0, syndrome} == position);
            end
        end
    endfunction

    // ping-pong decision
    wire        other = ~ref_active;
    wire        other_ready = other ? ref_ready[1] : ref_ready[0];
    wire [15:0] other_number = other ? ref_number1 : ref_number0;
    wire [15:0] other_age = dmrs_count - other_number;
    wire        match = other_ready & (other_age == 16'd0);
    wire        stale = other_ready & (other_age != 16'd0) & ~other_age[15];
    wire        swap = dmrs_start & match;
    wire        expire = dmrs_start & ~match & stale;
    wire        active_next = swap ? other : ref_active;

    // host writes, dropped on the active buffer
    wire ref_drop = ref_wr_req & (ref_wr_buf == active_next);
    wire ref_apply = ref_wr_req & ~ref_drop;
    wire sample_drop = pb_wr_req & (pb_wr_buf == active_next);
    wire sample_blocked = ref_rd_req & (pb_wr_buf == ref_active);
    wire sample_write = pb_wr_req & ~sample_drop & ~sample_blocked;

    assign pb_wr_ack = pb_wr_req & (sample_drop | ~sample_blocked);

    // encode
    wire [5:0]  write_checks = hamming(spread(pb_wr_data));
    wire        write_parity = (^pb_wr_data) ^ (^write_checks);
    wire [38:0] write_word = {({write_parity, write_checks} ^ ecc_mask), pb_wr_data};

    // sram ports
    wire        ram0_read = ref_rd_req & ~ref_active;
    wire        ram1_read = ref_rd_req & ref_active;
    wire        ram0_write = sample_write & ~pb_wr_buf;
    wire        ram1_write = sample_write & pb_wr_buf;
    wire [38:0] ram0_rd_out;
    wire [38:0] ram1_rd_out;

    pim_sram_2048x39 u_ram0 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce_in       (ram0_read | ram0_write),
        .we_in       (ram0_write),
        .addr_in     (ram0_read ? ref_rd_addr : pb_wr_addr),
        .wd_in       (write_word),
        .rd_out      (ram0_rd_out)
    );

    pim_sram_2048x39 u_ram1 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce_in       (ram1_read | ram1_write),
        .we_in       (ram1_write),
        .addr_in     (ram1_read ? ref_rd_addr : pb_wr_addr),
        .wd_in       (write_word),
        .rd_out      (ram1_rd_out)
    );

    // decode and correct
    reg         read_pending;
    reg         read_bank;

    wire [38:0] read_word = read_bank ? ram1_rd_out : ram0_rd_out;
    wire [5:0]  syndrome = hamming(spread(read_word[31:0])) ^ read_word[37:32];
    wire        read_parity = ^read_word;
    wire [38:0] flip = flip_at(syndrome) & {39{read_parity}};
    wire        syndrome_valid = (syndrome <= 6'd38);
    wire        corrected = read_parity & syndrome_valid;
    wire        uncorrectable = (~read_parity & (syndrome != 6'd0)) | (read_parity & ~syndrome_valid);

    assign ref_rd_data = read_word[31:0] ^ gather(flip);

    always @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= ref_rd_req;
        end
    end

    always @(posedge clk) begin
        if (ref_rd_req) begin
            read_bank <= ref_active;
        end
    end

    // buffer state
    always @(posedge clk) begin
        if (rst) begin
            ref_active <= 1'b1;
            ref_ready <= 2'b00;
            ref_number0 <= 16'd0;
            ref_number1 <= 16'd0;
            dmrs_count <= 16'd0;
            ref_ok <= 1'b0;
        end else begin
            if (dmrs_start) begin
                dmrs_count <= dmrs_count + 16'd1;
                ref_ok <= match;
            end
            ref_active <= active_next;

            // the ready write lands after the decision of the same cycle
            if (ref_apply && !ref_wr_buf) begin
                ref_ready[0] <= ref_wr_ready;
            end else if ((swap && !ref_active) || (expire && !other)) begin
                ref_ready[0] <= 1'b0;
            end
            if (ref_apply && ref_wr_buf) begin
                ref_ready[1] <= ref_wr_ready;
            end else if ((swap && ref_active) || (expire && other)) begin
                ref_ready[1] <= 1'b0;
            end
            if (ref_apply && ref_wr_ready && !ref_wr_buf) begin
                ref_number0 <= ref_wr_number;
            end
            if (ref_apply && ref_wr_ready && ref_wr_buf) begin
                ref_number1 <= ref_wr_number;
            end
        end
    end

    // events
    always @(posedge clk) begin
        if (rst) begin
            ev_ref_missing <= 1'b0;
            ev_ref_stale <= 1'b0;
            ev_active_write <= 1'b0;
            ev_ecc_corrected <= 1'b0;
            ev_ecc_uncorrectable <= 1'b0;
        end else begin
            ev_ref_missing <= dmrs_start & ~match;
            ev_ref_stale <= expire;
            ev_active_write <= ref_drop | sample_drop;
            ev_ecc_corrected <= read_pending & corrected;
            ev_ecc_uncorrectable <= read_pending & uncorrectable;
        end
    end

endmodule
