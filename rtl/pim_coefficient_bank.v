module pim_coefficient_bank #(
    parameter TAPS = 4,
    parameter COLUMNS = (TAPS + 1) / 2 + 1
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,

    input  wire                      clear_valid,
    input  wire [1:0]                clear_branch,
    input  wire [1:0]                clear_slot,

    input  wire [COLUMNS-1:0]        wr_valid,
    input  wire [2*COLUMNS-1:0]      wr_branch,
    input  wire [2*COLUMNS-1:0]      wr_slot,
    input  wire [18*COLUMNS-1:0]     wr_i,
    input  wire [18*COLUMNS-1:0]     wr_q,

    output wire [COLUMNS*16*18-1:0]  coef_i_all,
    output wire [COLUMNS*16*18-1:0]  coef_q_all,

    input  wire                      coef_rd_req,
    input  wire [1:0]                coef_rd_branch,
    input  wire [3:0]                coef_rd_index,
    output reg                       coef_rd_valid,
    output reg  [17:0]               coef_rd_i,
    output reg  [17:0]               coef_rd_q
);

    localparam PIM_COEFS = 2 * TAPS;
    localparam COEFS = 2 * TAPS + 4;

    genvar b;
    genvar c;
    genvar k;
    genvar j;

    // coefficient words, one clock gate per branch and column
    generate
        for (b = 0; b < 4; b = b + 1) begin : branch
            for (c = 0; c < COLUMNS; c = c + 1) begin : column
                wire clear_hit = clear_valid & (clear_branch == b);
                wire write_hit = wr_valid[c] & (wr_branch[2*c +: 2] == b);
                wire gated_clk;

                pim_clock_gate u_clock_gate (
                    .clk         (clk),
                    .enable      (clear_hit | write_hit | rst),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                for (k = 0; k < 4; k = k + 1) begin : slot
                    if ((c == COLUMNS - 1) || (4 * c + k < PIM_COEFS)) begin : word
                        reg [17:0] coef_i;
                        reg [17:0] coef_q;

                        always @(posedge gated_clk) begin
                            if (rst | (clear_hit & (clear_slot == k))) begin
                                coef_i <= 18'd0;
                                coef_q <= 18'd0;
                            end else if (write_hit & (wr_slot[2*c +: 2] == k)) begin
                                coef_i <= wr_i[18*c +: 18];
                                coef_q <= wr_q[18*c +: 18];
                            end
                        end

                        assign coef_i_all[(c*16 + b*4 + k)*18 +: 18] = coef_i;
                        assign coef_q_all[(c*16 + b*4 + k)*18 +: 18] = coef_q;
                    end else begin : unused
                        assign coef_i_all[(c*16 + b*4 + k)*18 +: 18] = 18'd0;
                        assign coef_q_all[(c*16 + b*4 + k)*18 +: 18] = 18'd0;
                    end
                end
            end
        end
    endgenerate

    // host read-back by coefficient index
    wire [16*18-1:0] pick_i;
    wire [16*18-1:0] pick_q;

    generate
        for (j = 0; j < 16; j = j + 1) begin : index
            if (j < PIM_COEFS) begin : pim
                assign pick_i[18*j +: 18] = coef_i_all[((j/4)*16 + coef_rd_branch*4 + (j%4))*18 +: 18];
                assign pick_q[18*j +: 18] = coef_q_all[((j/4)*16 + coef_rd_branch*4 + (j%4))*18 +: 18];
            end else if (j < COEFS) begin : channel
                assign pick_i[18*j +: 18] = coef_i_all[((COLUMNS-1)*16 + coef_rd_branch*4 + (j-PIM_COEFS))*18 +: 18];
                assign pick_q[18*j +: 18] = coef_q_all[((COLUMNS-1)*16 + coef_rd_branch*4 + (j-PIM_COEFS))*18 +: 18];
            end else begin : outside
                assign pick_i[18*j +: 18] = 18'd0;
                assign pick_q[18*j +: 18] = 18'd0;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            coef_rd_valid <= 1'b0;
        end else begin
            coef_rd_valid <= coef_rd_req;
        end
    end

    wire coef_rd_gated_clk;

    pim_clock_gate u_coef_rd_gate (
        .clk         (clk),
        .enable      (coef_rd_req),
        .test_enable (scan_en),
        .gated_clk   (coef_rd_gated_clk)
    );

    always @(posedge coef_rd_gated_clk) begin
        coef_rd_i <= pick_i[18*coef_rd_index +: 18];
        coef_rd_q <= pick_q[18*coef_rd_index +: 18];
    end

endmodule
