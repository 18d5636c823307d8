module pim_output #(
    parameter COLUMNS = 3
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,

    input  wire                   out_load,
    input  wire [127:0]           out_data,
    input  wire [1:0]             out_tuser,
    input  wire                   out_tlast,
    input  wire                   out_cancel,
    input  wire                   out_clip_hold,
    input  wire                   out_pilot,

    input  wire                   sum_valid,
    input  wire [1:0]             sum_branch,
    input  wire [40*COLUMNS-1:0]  acc_i_all,
    input  wire [40*COLUMNS-1:0]  acc_q_all,

    output reg  [7:0]             err_i,
    output reg  [7:0]             err_q,

    output wire [127:0]           fft_tdata,
    output wire [1:0]             fft_tuser,
    output wire                   fft_tlast,
    output reg                    fft_tvalid,
    input  wire                   fft_tready,
    output reg                    beat_done,
    output wire                   rx_clipped
);

    localparam [41:0] HALF_ESTIMATE = 42'h000_0000_4000;
    localparam [41:0] HALF_ERROR = 42'h000_0040_0000;

    // beat being assembled
    // each quarter of beat_data has a gated clock of its own
    // verilator lint_off MULTIDRIVEN
    reg [127:0] beat_data;
    // verilator lint_on MULTIDRIVEN
    reg [1:0]   beat_tuser;
    reg         beat_tlast;
    reg         beat_cancel;
    reg         beat_clip_hold;
    reg         beat_pilot;
    reg         beat_full;

    // sums of the column accumulators
    reg [41:0] estimate_i;
    reg [41:0] estimate_q;

    integer c;

    always @(*) begin
        estimate_i = HALF_ESTIMATE;
        estimate_q = HALF_ESTIMATE;
        for (c = 0; c < COLUMNS - 1; c = c + 1) begin
            estimate_i = estimate_i + {{2{acc_i_all[40*c+39]}}, acc_i_all[40*c +: 40]};
            estimate_q = estimate_q + {{2{acc_q_all[40*c+39]}}, acc_q_all[40*c +: 40]};
        end
    end

    wire [39:0] pilot_acc_i = acc_i_all[40*(COLUMNS-1) +: 40];
    wire [39:0] pilot_acc_q = acc_q_all[40*(COLUMNS-1) +: 40];

    reg        sum_stage_valid;
    reg [1:0]  sum_stage_branch;
    // verilator lint_off UNUSEDSIGNAL
    reg [41:0] sum_estimate_i;
    reg [41:0] sum_estimate_q;
    // verilator lint_on UNUSEDSIGNAL
    reg [41:0] sum_pilot_i;
    reg [41:0] sum_pilot_q;

    wire sum_gated_clk;

    pim_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_gated_clk)
    );

    always @(posedge sum_gated_clk) begin
        sum_stage_branch <= sum_branch;
        sum_estimate_i <= estimate_i;
        sum_estimate_q <= estimate_q;
        if (beat_pilot) begin
            sum_pilot_i <= HALF_ERROR - {{2{pilot_acc_i[39]}}, pilot_acc_i};
            sum_pilot_q <= HALF_ERROR - {{2{pilot_acc_q[39]}}, pilot_acc_q};
        end else begin
            sum_pilot_i <= HALF_ERROR;
            sum_pilot_q <= HALF_ERROR;
        end
    end

    // estimate narrowing and subtraction
    wire [26:0] estimate_i_narrow = sum_estimate_i[41:15];
    wire [26:0] estimate_q_narrow = sum_estimate_q[41:15];
    wire [15:0] e16_i = saturate16(estimate_i_narrow);
    wire [15:0] e16_q = saturate16(estimate_q_narrow);

    reg [15:0] y_i;
    reg [15:0] y_q;

    always @(*) begin
        case (sum_stage_branch)
            2'd0: begin
                y_i = beat_data[15:0];
                y_q = beat_data[31:16];
            end
            2'd1: begin
                y_i = beat_data[47:32];
                y_q = beat_data[63:48];
            end
            2'd2: begin
                y_i = beat_data[79:64];
                y_q = beat_data[95:80];
            end
            default: begin
                y_i = beat_data[111:96];
                y_q = beat_data[127:112];
            end
        endcase
    end

    wire [16:0] difference_i = {y_i[15], y_i} - {e16_i[15], e16_i};
    wire [16:0] difference_q = {y_q[15], y_q} - {e16_q[15], e16_q};
    wire [15:0] cancelled_i = (difference_i[16] == difference_i[15]) ? difference_i[15:0] : {difference_i[16], {15{~difference_i[16]}}};
    wire [15:0] cancelled_q = (difference_q[16] == difference_q[15]) ? difference_q[15:0] : {difference_q[16], {15{~difference_q[16]}}};
    wire [15:0] sample_i = beat_cancel ? cancelled_i : y_i;
    wire [15:0] sample_q = beat_cancel ? cancelled_q : y_q;

    // full-scale receive sample, before cancellation
    wire clipped_i = (y_i == 16'h8000) | (y_i == 16'h7fff);
    wire clipped_q = (y_q == 16'h8000) | (y_q == 16'h7fff);

    reg        narrow_valid;
    reg        narrow_clipped;
    reg [15:0] narrow_cancelled_i;
    reg [15:0] narrow_cancelled_q;
    reg [41:0] narrow_pilot_i;
    reg [41:0] narrow_pilot_q;

    wire narrow_gated_clk;

    pim_clock_gate u_narrow_gate (
        .clk         (clk),
        .enable      (sum_stage_valid),
        .test_enable (scan_en),
        .gated_clk   (narrow_gated_clk)
    );

    always @(posedge narrow_gated_clk) begin
        narrow_cancelled_i <= cancelled_i;
        narrow_cancelled_q <= cancelled_q;
        narrow_pilot_i <= sum_pilot_i;
        narrow_pilot_q <= sum_pilot_q;
    end

    assign rx_clipped = narrow_clipped;

    // error for the update
    // A clipped sample under the beat's hold gives a zero error, so no coefficient of the branch moves.
    // The hold joins the synchronous clear to keep every gate off the adder's path.
    wire error_hold = narrow_clipped & beat_clip_hold;

    // verilator lint_off UNUSEDSIGNAL
    wire [41:0] error_i_wide = {{11{narrow_cancelled_i[15]}}, narrow_cancelled_i, 15'd0} + narrow_pilot_i;
    wire [41:0] error_q_wide = {{11{narrow_cancelled_q[15]}}, narrow_cancelled_q, 15'd0} + narrow_pilot_q;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk) begin
        if (rst | error_hold) begin
            err_i <= 8'd0;
            err_q <= 8'd0;
        end else if (narrow_valid) begin
            err_i <= saturate8(error_i_wide[41:23]);
            err_q <= saturate8(error_q_wide[41:23]);
        end
    end

    // beat assembly
    always @(posedge clk) begin
        if (out_load) begin
            beat_tuser <= out_tuser;
            beat_tlast <= out_tlast;
            beat_cancel <= out_cancel;
            beat_clip_hold <= out_clip_hold;
            beat_pilot <= out_pilot;
        end
    end

    // beat data, one gate per branch quarter
    wire beat_data0_gated_clk;

    pim_clock_gate u_beat_data0_gate (
        .clk         (clk),
        .enable      (out_load | sum_stage_valid & (sum_stage_branch == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (beat_data0_gated_clk)
    );

    always @(posedge beat_data0_gated_clk) begin
        if (out_load) begin
            beat_data[31:0] <= out_data[31:0];
        end else begin
            beat_data[31:0] <= {sample_q, sample_i};
        end
    end

    wire beat_data1_gated_clk;

    pim_clock_gate u_beat_data1_gate (
        .clk         (clk),
        .enable      (out_load | sum_stage_valid & (sum_stage_branch == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (beat_data1_gated_clk)
    );

    always @(posedge beat_data1_gated_clk) begin
        if (out_load) begin
            beat_data[63:32] <= out_data[63:32];
        end else begin
            beat_data[63:32] <= {sample_q, sample_i};
        end
    end

    wire beat_data2_gated_clk;

    pim_clock_gate u_beat_data2_gate (
        .clk         (clk),
        .enable      (out_load | sum_stage_valid & (sum_stage_branch == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (beat_data2_gated_clk)
    );

    always @(posedge beat_data2_gated_clk) begin
        if (out_load) begin
            beat_data[95:64] <= out_data[95:64];
        end else begin
            beat_data[95:64] <= {sample_q, sample_i};
        end
    end

    wire beat_data3_gated_clk;

    pim_clock_gate u_beat_data3_gate (
        .clk         (clk),
        .enable      (out_load | sum_stage_valid & (sum_stage_branch == 2'd3)),
        .test_enable (scan_en),
        .gated_clk   (beat_data3_gated_clk)
    );

    always @(posedge beat_data3_gated_clk) begin
        if (out_load) begin
            beat_data[127:96] <= out_data[127:96];
        end else begin
            beat_data[127:96] <= {sample_q, sample_i};
        end
    end

    // two-entry output buffer
    // Only the read pointer and the occupancy flags see fft_tready, which arrives late in the cycle.
    // The entries load on push alone, and the outputs are muxed from the entry under the read pointer.
    reg         buffer_full;
    reg         write_pointer;
    reg         read_pointer;
    reg [127:0] entry0_tdata;
    reg [1:0]   entry0_tuser;
    reg         entry0_tlast;
    reg [127:0] entry1_tdata;
    reg [1:0]   entry1_tuser;
    reg         entry1_tlast;

    wire pop = fft_tvalid & fft_tready;
    wire push = beat_full & ~buffer_full;
    wire head_free = ~fft_tvalid | pop;

    always @(posedge clk) begin
        if (rst) begin
            beat_full <= 1'b0;
            fft_tvalid <= 1'b0;
            buffer_full <= 1'b0;
            beat_done <= 1'b0;
            sum_stage_valid <= 1'b0;
            narrow_valid <= 1'b0;
            narrow_clipped <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            sum_stage_valid <= sum_valid;
            narrow_valid <= sum_stage_valid;
            narrow_clipped <= sum_stage_valid & (clipped_i | clipped_q);
            beat_done <= pop;
            if (sum_stage_valid & (sum_stage_branch == 2'd3)) begin
                beat_full <= 1'b1;
            end else if (push) begin
                beat_full <= 1'b0;
            end
            if (head_free) begin
                fft_tvalid <= buffer_full | push;
                buffer_full <= 1'b0;
            end else if (push) begin
                buffer_full <= 1'b1;
            end
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    // entries, one gate each
    wire entry0_gated_clk;

    pim_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (rst | push & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry0_gated_clk)
    );

    always @(posedge entry0_gated_clk) begin
        if (rst) begin
            entry0_tdata <= 128'd0;
            entry0_tuser <= 2'd0;
            entry0_tlast <= 1'b0;
        end else begin
            entry0_tdata <= beat_data;
            entry0_tuser <= beat_tuser;
            entry0_tlast <= beat_tlast;
        end
    end

    wire entry1_gated_clk;

    pim_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (rst | push & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry1_gated_clk)
    );

    always @(posedge entry1_gated_clk) begin
        if (rst) begin
            entry1_tdata <= 128'd0;
            entry1_tuser <= 2'd0;
            entry1_tlast <= 1'b0;
        end else begin
            entry1_tdata <= beat_data;
            entry1_tuser <= beat_tuser;
            entry1_tlast <= beat_tlast;
        end
    end

    // output head
    assign fft_tdata = read_pointer ? entry1_tdata : entry0_tdata;
    assign fft_tuser = read_pointer ? entry1_tuser : entry0_tuser;
    assign fft_tlast = read_pointer ? entry1_tlast : entry0_tlast;

    function [15:0] saturate16;
        input [26:0] value;
        begin
            if ((value[26:15] == 12'h000) || (value[26:15] == 12'hfff)) begin
                saturate16 = value[15:0];
            end else begin
                saturate16 = {value[26], {15{~value[26]}}};
            end
        end
    endfunction

    function [7:0] saturate8;
        input [18:0] value;
        begin
            if ((value[18:7] == 12'h000) || (value[18:7] == 12'hfff)) begin
                saturate8 = value[7:0];
            end else begin
                saturate8 = {value[18], {7{~value[18]}}};
            end
        end
    endfunction

endmodule
