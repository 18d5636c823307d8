module pim_mac_column (
    input  wire              clk,
    input  wire              rst,

    input  wire              mac_valid,
    input  wire [1:0]        mac_branch,
    input  wire [1:0]        mac_slot,

    input  wire [16*18-1:0]  coef_i_words,
    input  wire [16*18-1:0]  coef_q_words,
    input  wire [16*16-1:0]  tap_i_words,
    input  wire [16*16-1:0]  tap_q_words,

    output reg  [39:0]       acc_i,
    output reg  [39:0]       acc_q
);

    wire [3:0] word = {mac_branch, mac_slot};

    // operand select
    reg               sel_valid;
    reg               sel_first;
    reg signed [17:0] sel_ci;
    reg signed [17:0] sel_cq;
    reg signed [15:0] sel_xi;
    reg signed [15:0] sel_xq;

    always @(posedge clk) begin
        sel_first <= (mac_slot == 2'd0);
        sel_ci <= coef_i_words[18*word +: 18];
        sel_cq <= coef_q_words[18*word +: 18];
        sel_xi <= tap_i_words[16*word +: 16];
        sel_xq <= tap_q_words[16*word +: 16];
    end

    // multiply by tap bytes
    wire signed [7:0] sel_xi_high = sel_xi[15:8];
    wire signed [8:0] sel_xi_low = {1'b0, sel_xi[7:0]};
    wire signed [7:0] sel_xq_high = sel_xq[15:8];
    wire signed [8:0] sel_xq_low = {1'b0, sel_xq[7:0]};

    reg               mul_valid;
    reg               mul_first;
    reg signed [25:0] mul_ci_xi_high;
    reg signed [26:0] mul_ci_xi_low;
    reg signed [25:0] mul_cq_xq_high;
    reg signed [26:0] mul_cq_xq_low;
    reg signed [25:0] mul_ci_xq_high;
    reg signed [26:0] mul_ci_xq_low;
    reg signed [25:0] mul_cq_xi_high;
    reg signed [26:0] mul_cq_xi_low;

    always @(posedge clk) begin
        mul_first <= sel_first;
        mul_ci_xi_high <= sel_ci * sel_xi_high;
        mul_ci_xi_low <= sel_ci * sel_xi_low;
        mul_cq_xq_high <= sel_cq * sel_xq_high;
        mul_cq_xq_low <= sel_cq * sel_xq_low;
        mul_ci_xq_high <= sel_ci * sel_xq_high;
        mul_ci_xq_low <= sel_ci * sel_xq_low;
        mul_cq_xi_high <= sel_cq * sel_xi_high;
        mul_cq_xi_low <= sel_cq * sel_xi_low;
    end

    // complex product as high and low byte sums
    reg               prod_valid;
    reg               prod_first;
    reg signed [26:0] prod_re_high;
    reg signed [27:0] prod_re_low;
    reg signed [26:0] prod_im_high;
    reg signed [27:0] prod_im_low;

    always @(posedge clk) begin
        prod_first <= mul_first;
        prod_re_high <= mul_ci_xi_high - mul_cq_xq_high;
        prod_re_low <= mul_ci_xi_low - mul_cq_xq_low;
        prod_im_high <= mul_ci_xq_high + mul_cq_xi_high;
        prod_im_low <= mul_ci_xq_low + mul_cq_xi_low;
    end

    // accumulate per branch
    wire [39:0] re_high_wide = {{5{prod_re_high[26]}}, prod_re_high, 8'd0};
    wire [39:0] re_low_wide = {{12{prod_re_low[27]}}, prod_re_low};
    wire [39:0] im_high_wide = {{5{prod_im_high[26]}}, prod_im_high, 8'd0};
    wire [39:0] im_low_wide = {{12{prod_im_low[27]}}, prod_im_low};
    wire [39:0] acc_i_base = prod_first ? 40'd0 : acc_i;
    wire [39:0] acc_q_base = prod_first ? 40'd0 : acc_q;

    always @(posedge clk) begin
        if (rst) begin
            acc_i <= 40'd0;
            acc_q <= 40'd0;
        end else if (prod_valid) begin
            acc_i <= acc_i_base + re_high_wide + re_low_wide;
            acc_q <= acc_q_base + im_high_wide + im_low_wide;
        end
    end

    // stage valid bits
    always @(posedge clk) begin
        if (rst) begin
            sel_valid <= 1'b0;
            mul_valid <= 1'b0;
            prod_valid <= 1'b0;
        end else begin
            sel_valid <= mac_valid;
            mul_valid <= sel_valid;
            prod_valid <= mul_valid;
        end
    end

endmodule
