module pim_tap_history #(
    parameter TAPS = 4
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,

    input  wire                      basis_valid,
    input  wire [1:0]                basis_branch,
    input  wire [15:0]               b3_i,
    input  wire [15:0]               b3_q,
    input  wire [15:0]               b5_i,
    input  wire [15:0]               b5_q,

    input  wire                      ref_shift,
    input  wire [31:0]               ref_data,

    output wire [4*(TAPS+1)*16-1:0]  x3_i_all,
    output wire [4*(TAPS+1)*16-1:0]  x3_q_all,
    output wire [4*(TAPS+1)*16-1:0]  x5_i_all,
    output wire [4*(TAPS+1)*16-1:0]  x5_q_all,
    output wire [5*16-1:0]           ref_i_all,
    output wire [5*16-1:0]           ref_q_all,
    output wire [4:0]                recent_shift
);

    localparam AGES = TAPS + 1;
    localparam REF_AGES = 5;

    // recent_shift[h] is set while history h has shifted in the last ten cycles, which is the
    // window between a mac read and the update read of the same coefficient
    wire [4:0] shift_now;

    genvar b;
    genvar a;
    genvar h;

    generate
        for (h = 0; h < 5; h = h + 1) begin : window
            reg [3:0] since_shift;

            always @(posedge clk) begin
                if (rst) begin
                    since_shift <= 4'd15;
                end else if (shift_now[h]) begin
                    since_shift <= 4'd0;
                end else if (since_shift != 4'd15) begin
                    since_shift <= since_shift + 4'd1;
                end
            end

            assign recent_shift[h] = (since_shift <= 4'd9);
        end
    endgenerate

    // basis histories, one clock gate per branch
    generate
        for (b = 0; b < 4; b = b + 1) begin : branch
            wire shift = basis_valid & (basis_branch == b);
            wire gated_clk;

            assign shift_now[b] = shift;

            pim_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (shift | rst),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            for (a = 0; a < AGES; a = a + 1) begin : age
                reg [15:0] x3_i;
                reg [15:0] x3_q;
                reg [15:0] x5_i;
                reg [15:0] x5_q;

                if (a == 0) begin : newest
                    always @(posedge gated_clk) begin
                        if (rst) begin
                            x3_i <= 16'd0;
                            x3_q <= 16'd0;
                            x5_i <= 16'd0;
                            x5_q <= 16'd0;
                        end else begin
                            x3_i <= b3_i;
                            x3_q <= b3_q;
                            x5_i <= b5_i;
                            x5_q <= b5_q;
                        end
                    end
                end else begin : older
                    always @(posedge gated_clk) begin
                        if (rst) begin
                            x3_i <= 16'd0;
                            x3_q <= 16'd0;
                            x5_i <= 16'd0;
                            x5_q <= 16'd0;
                        end else begin
                            x3_i <= branch[b].age[a-1].x3_i;
                            x3_q <= branch[b].age[a-1].x3_q;
                            x5_i <= branch[b].age[a-1].x5_i;
                            x5_q <= branch[b].age[a-1].x5_q;
                        end
                    end
                end

                assign x3_i_all[(b*AGES+a)*16 +: 16] = x3_i;
                assign x3_q_all[(b*AGES+a)*16 +: 16] = x3_q;
                assign x5_i_all[(b*AGES+a)*16 +: 16] = x5_i;
                assign x5_q_all[(b*AGES+a)*16 +: 16] = x5_q;
            end
        end
    endgenerate

    // dmrs reference history, shared by all branches
    wire ref_gated_clk;

    assign shift_now[4] = ref_shift;

    pim_clock_gate u_ref_clock_gate (
        .clk         (clk),
        .enable      (ref_shift | rst),
        .test_enable (scan_en),
        .gated_clk   (ref_gated_clk)
    );

    generate
        for (a = 0; a < REF_AGES; a = a + 1) begin : ref_age
            reg [15:0] ref_i;
            reg [15:0] ref_q;

            if (a == 0) begin : newest
                always @(posedge ref_gated_clk) begin
                    if (rst) begin
                        ref_i <= 16'd0;
                        ref_q <= 16'd0;
                    end else begin
                        ref_i <= ref_data[15:0];
                        ref_q <= ref_data[31:16];
                    end
                end
            end else begin : older
                always @(posedge ref_gated_clk) begin
                    if (rst) begin
                        ref_i <= 16'd0;
                        ref_q <= 16'd0;
                    end else begin
                        ref_i <= ref_age[a-1].ref_i;
                        ref_q <= ref_age[a-1].ref_q;
                    end
                end
            end

            assign ref_i_all[a*16 +: 16] = ref_i;
            assign ref_q_all[a*16 +: 16] = ref_q;
        end
    endgenerate

endmodule
