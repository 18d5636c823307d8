module pim_update_column (
    input  wire              clk,
    input  wire              rst,
    input  wire              scan_en,

    input  wire              upd_valid,
    input  wire [1:0]        upd_branch,
    input  wire [1:0]        upd_slot,
    input  wire              upd_shifted,
    input  wire [3:0]        slot_write,
    input  wire [15:0]       slot_step,
    input  wire [7:0]        err_i,
    input  wire [7:0]        err_q,

    input  wire [16*16-1:0]  tap_i_words,
    input  wire [16*16-1:0]  tap_q_words,
    input  wire [16*16-1:0]  shifted_tap_i_words,
    input  wire [16*16-1:0]  shifted_tap_q_words,
    input  wire [16*18-1:0]  coef_i_words,
    input  wire [16*18-1:0]  coef_q_words,

    output wire              wr_valid,
    output wire [1:0]        wr_branch,
    output wire [1:0]        wr_slot,
    output wire [17:0]       wr_i,
    output wire [17:0]       wr_q
);

    wire [3:0] word = {upd_branch, upd_slot};
    wire       start = upd_valid & slot_write[upd_slot];

    reg sel_valid;
    reg mul_valid;
    reg shift_valid;

    // pipeline clock runs only while an update is in flight
    wire gated_clk;

    pim_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | sel_valid | mul_valid | shift_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // operand select, tap age chosen per read cycle
    reg [3:0]         sel_word;
    reg [3:0]         sel_step;
    reg signed [7:0]  sel_ei;
    reg signed [7:0]  sel_eq;
    reg signed [15:0] sel_xi;
    reg signed [15:0] sel_xq;

    always @(posedge gated_clk) begin
        sel_word <= word;
        sel_step <= slot_step[4*upd_slot +: 4];
        sel_ei <= err_i;
        sel_eq <= err_q;
        if (upd_shifted) begin
            sel_xi <= shifted_tap_i_words[16*word +: 16];
            sel_xq <= shifted_tap_q_words[16*word +: 16];
        end else begin
            sel_xi <= tap_i_words[16*word +: 16];
            sel_xq <= tap_q_words[16*word +: 16];
        end
    end

    // multiply, e times conj(x), summed in the next stage
    reg [3:0]         mul_word;
    reg [3:0]         mul_step;
    reg signed [23:0] mul_ei_xi;
    reg signed [23:0] mul_eq_xq;
    reg signed [23:0] mul_eq_xi;
    reg signed [23:0] mul_ei_xq;

    always @(posedge gated_clk) begin
        mul_word <= sel_word;
        mul_step <= sel_step;
        mul_ei_xi <= sel_ei * sel_xi;
        mul_eq_xq <= sel_eq * sel_xq;
        mul_eq_xi <= sel_eq * sel_xi;
        mul_ei_xq <= sel_ei * sel_xq;
    end

    // step shift with rounding by 7 + step, done as a left shift by 15 - step and a fixed
    // rounding point; the result never exceeds 17 bits, so it needs no saturation
    wire [3:0]  mul_left = 4'd15 - mul_step;
    wire [39:0] ei_xi_wide = {{16{mul_ei_xi[23]}}, mul_ei_xi};
    wire [39:0] eq_xq_wide = {{16{mul_eq_xq[23]}}, mul_eq_xq};
    wire [39:0] eq_xi_wide = {{16{mul_eq_xi[23]}}, mul_eq_xi};
    wire [39:0] ei_xq_wide = {{16{mul_ei_xq[23]}}, mul_ei_xq};
    // verilator lint_off UNUSEDSIGNAL
    wire [39:0] mul_gi_shifted = ((ei_xi_wide + eq_xq_wide) << mul_left) + 40'h20_0000;
    wire [39:0] mul_gq_shifted = ((eq_xi_wide - ei_xq_wide) << mul_left) + 40'h20_0000;
    // verilator lint_on UNUSEDSIGNAL

    reg [3:0]         shift_word;
    reg signed [17:0] shift_ui;
    reg signed [17:0] shift_uq;
    reg signed [17:0] shift_ci;
    reg signed [17:0] shift_cq;

    always @(posedge gated_clk) begin
        shift_word <= mul_word;
        shift_ui <= mul_gi_shifted[39:22];
        shift_uq <= mul_gq_shifted[39:22];
        shift_ci <= coef_i_words[18*mul_word +: 18];
        shift_cq <= coef_q_words[18*mul_word +: 18];
    end

    // add with saturation, written back at the end of this cycle
    wire signed [18:0] sum_i = {shift_ci[17], shift_ci} + {shift_ui[17], shift_ui};
    wire signed [18:0] sum_q = {shift_cq[17], shift_cq} + {shift_uq[17], shift_uq};

    assign wr_valid = shift_valid;
    assign wr_branch = shift_word[3:2];
    assign wr_slot = shift_word[1:0];
    assign wr_i = (sum_i[18] == sum_i[17]) ? sum_i[17:0] : {sum_i[18], {17{~sum_i[18]}}};
    assign wr_q = (sum_q[18] == sum_q[17]) ? sum_q[17:0] : {sum_q[18], {17{~sum_q[18]}}};

    // stage valid bits
    always @(posedge gated_clk) begin
        if (rst) begin
            sel_valid <= 1'b0;
            mul_valid <= 1'b0;
            shift_valid <= 1'b0;
        end else begin
            sel_valid <= start;
            mul_valid <= sel_valid;
            shift_valid <= mul_valid;
        end
    end

endmodule
