module pim_basis (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         start,
    input  wire [127:0] tx_data,
    input  wire [3:0]   gain3,
    input  wire [3:0]   gain5,

    output wire         basis_valid,
    output wire [1:0]   basis_branch,
    output wire [15:0]  b3_i,
    output wire [15:0]  b3_q,
    output wire [15:0]  b5_i,
    output wire [15:0]  b5_q
);

    localparam signed [32:0] HALF_M2 = 33'sd16384;
    localparam signed [34:0] HALF_M4 = 35'sd16384;

    // gain shift and narrowing
    function [15:0] narrow_gain;
        input signed [33:0] value;
        input [3:0] gain;
        // verilator lint_off UNUSEDSIGNAL
        reg signed [49:0] shifted;
        // verilator lint_on UNUSEDSIGNAL
        reg signed [34:0] rounded;
        begin
            shifted = ({{16{value[33]}}, value} <<< gain) + 50'sd16384;
            rounded = shifted[49:15];
            if (rounded > 35'sd32767) begin
                narrow_gain = 16'h7fff;
            end else if (rounded < -35'sd32768) begin
                narrow_gain = 16'h8000;
            end else begin
                narrow_gain = rounded[15:0];
            end
        end
    endfunction

    // beat capture and branch counter
    reg [127:0] tx_hold;
    reg [3:0]   hold_gain3;
    reg [3:0]   hold_gain5;
    reg         run;
    reg [3:0]   count;

    wire tx_hold_gated_clk;

    pim_clock_gate u_tx_hold_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (tx_hold_gated_clk)
    );

    always @(posedge tx_hold_gated_clk) begin
        tx_hold <= tx_data;
        hold_gain3 <= gain3;
        hold_gain5 <= gain5;
    end

    always @(posedge clk) begin
        if (rst) begin
            run <= 1'b0;
            count <= 4'd0;
        end else if (start) begin
            run <= 1'b1;
            count <= 4'd0;
        end else if (run) begin
            count <= count + 4'd1;
            if (count == 4'd12) begin
                run <= 1'b0;
            end
        end
    end

    wire load = run & (count[1:0] == 2'd0);

    // stage 0: branch select
    reg               s0_valid;
    reg [1:0]         s0_branch;
    reg signed [15:0] s0_xi;
    reg signed [15:0] s0_xq;
    reg [3:0]         s0_gain3;
    reg [3:0]         s0_gain5;

    wire s0_gated_clk;

    pim_clock_gate u_s0_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (s0_gated_clk)
    );

    always @(posedge s0_gated_clk) begin
        s0_branch <= count[3:2];
        s0_gain3 <= hold_gain3;
        s0_gain5 <= hold_gain5;
        case (count[3:2])
            2'd0: begin
                s0_xi <= tx_hold[15:0];
                s0_xq <= tx_hold[31:16];
            end
            2'd1: begin
                s0_xi <= tx_hold[47:32];
                s0_xq <= tx_hold[63:48];
            end
            2'd2: begin
                s0_xi <= tx_hold[79:64];
                s0_xq <= tx_hold[95:80];
            end
            default: begin
                s0_xi <= tx_hold[111:96];
                s0_xq <= tx_hold[127:112];
            end
        endcase
    end

    // stage 1: square half products
    wire signed [7:0] s0_xi_high = s0_xi[15:8];
    wire signed [8:0] s0_xi_low = {1'b0, s0_xi[7:0]};
    wire signed [7:0] s0_xq_high = s0_xq[15:8];
    wire signed [8:0] s0_xq_low = {1'b0, s0_xq[7:0]};

    reg               s1_valid;
    reg [1:0]         s1_branch;
    reg signed [15:0] s1_xi;
    reg signed [15:0] s1_xq;
    reg [3:0]         s1_gain3;
    reg [3:0]         s1_gain5;
    reg signed [23:0] s1_ii_high;
    reg signed [24:0] s1_ii_low;
    reg signed [23:0] s1_qq_high;
    reg signed [24:0] s1_qq_low;

    wire s1_gated_clk;

    pim_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (s0_valid),
        .test_enable (scan_en),
        .gated_clk   (s1_gated_clk)
    );

    always @(posedge s1_gated_clk) begin
        s1_branch <= s0_branch;
        s1_xi <= s0_xi;
        s1_xq <= s0_xq;
        s1_gain3 <= s0_gain3;
        s1_gain5 <= s0_gain5;
        s1_ii_high <= s0_xi * s0_xi_high;
        s1_ii_low <= s0_xi * s0_xi_low;
        s1_qq_high <= s0_xq * s0_xq_high;
        s1_qq_low <= s0_xq * s0_xq_low;
    end

    // stage 2: power, narrowed to 17 bits (never saturates)
    // verilator lint_off UNUSEDSIGNAL
    wire signed [32:0] s1_m2 = ({{1{s1_ii_high[23]}}, s1_ii_high, 8'd0} + {{8{s1_ii_low[24]}}, s1_ii_low})
                             + ({{1{s1_qq_high[23]}}, s1_qq_high, 8'd0} + {{8{s1_qq_low[24]}}, s1_qq_low})
                             + HALF_M2;
    // verilator lint_on UNUSEDSIGNAL

    reg               s2_valid;
    reg [1:0]         s2_branch;
    reg signed [15:0] s2_xi;
    reg signed [15:0] s2_xq;
    reg [3:0]         s2_gain3;
    reg [3:0]         s2_gain5;
    reg [16:0]        s2_p2;

    wire s2_gated_clk;

    pim_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_gated_clk)
    );

    always @(posedge s2_gated_clk) begin
        s2_branch <= s1_branch;
        s2_xi <= s1_xi;
        s2_xq <= s1_xq;
        s2_gain3 <= s1_gain3;
        s2_gain5 <= s1_gain5;
        s2_p2 <= s1_m2[31:15];
    end

    // stage 3: partial products of p2 terms
    wire signed [9:0]  s2_p2_high = {1'b0, s2_p2[16:8]};
    wire signed [8:0]  s2_p2_low = {1'b0, s2_p2[7:0]};
    wire signed [17:0] s2_p2_signed = {1'b0, s2_p2};

    reg               s3_valid;
    reg [1:0]         s3_branch;
    reg signed [15:0] s3_xi;
    reg signed [15:0] s3_xq;
    reg [3:0]         s3_gain3;
    reg [3:0]         s3_gain5;
    reg signed [27:0] s3_m4_high;
    reg signed [26:0] s3_m4_low;
    reg signed [25:0] s3_p3i_high;
    reg signed [24:0] s3_p3i_low;
    reg signed [25:0] s3_p3q_high;
    reg signed [24:0] s3_p3q_low;

    wire s3_gated_clk;

    pim_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_gated_clk)
    );

    always @(posedge s3_gated_clk) begin
        s3_branch <= s2_branch;
        s3_xi <= s2_xi;
        s3_xq <= s2_xq;
        s3_gain3 <= s2_gain3;
        s3_gain5 <= s2_gain5;
        s3_m4_high <= s2_p2_signed * s2_p2_high;
        s3_m4_low <= s2_p2_signed * s2_p2_low;
        s3_p3i_high <= s2_xi * s2_p2_high;
        s3_p3i_low <= s2_xi * s2_p2_low;
        s3_p3q_high <= s2_xq * s2_p2_high;
        s3_p3q_low <= s2_xq * s2_p2_low;
    end

    // stage 4: p4 and third-order products
    // verilator lint_off UNUSEDSIGNAL
    wire signed [35:0] s3_m4 = {s3_m4_high, 8'd0} + {{9{s3_m4_low[26]}}, s3_m4_low} + HALF_M4;
    // verilator lint_on UNUSEDSIGNAL
    wire [20:0] s3_p4_wide = s3_m4[35:15];
    wire signed [33:0] s3_p3i = {s3_p3i_high, 8'd0} + {{9{s3_p3i_low[24]}}, s3_p3i_low};
    wire signed [33:0] s3_p3q = {s3_p3q_high, 8'd0} + {{9{s3_p3q_low[24]}}, s3_p3q_low};

    reg               s4_valid;
    reg [1:0]         s4_branch;
    reg signed [15:0] s4_xi;
    reg signed [15:0] s4_xq;
    reg [3:0]         s4_gain3;
    reg [3:0]         s4_gain5;
    reg [16:0]        s4_p4;
    reg signed [33:0] s4_p3i;
    reg signed [33:0] s4_p3q;

    wire s4_gated_clk;

    pim_clock_gate u_s4_gate (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gated_clk   (s4_gated_clk)
    );

    always @(posedge s4_gated_clk) begin
        s4_branch <= s3_branch;
        s4_xi <= s3_xi;
        s4_xq <= s3_xq;
        s4_gain3 <= s3_gain3;
        s4_gain5 <= s3_gain5;
        s4_p4 <= (|s3_p4_wide[20:17]) ? 17'h1ffff : s3_p4_wide[16:0];
        s4_p3i <= s3_p3i;
        s4_p3q <= s3_p3q;
    end

    // stage 5: third-order basis
    wire signed [9:0] s4_p4_high = {1'b0, s4_p4[16:8]};
    wire signed [8:0] s4_p4_low = {1'b0, s4_p4[7:0]};

    reg               s5_valid;
    reg [1:0]         s5_branch;
    reg [3:0]         s5_gain5;
    reg [15:0]        s5_b3_i;
    reg [15:0]        s5_b3_q;
    reg signed [25:0] s5_p5i_high;
    reg signed [24:0] s5_p5i_low;
    reg signed [25:0] s5_p5q_high;
    reg signed [24:0] s5_p5q_low;

    wire s5_gated_clk;

    pim_clock_gate u_s5_gate (
        .clk         (clk),
        .enable      (s4_valid),
        .test_enable (scan_en),
        .gated_clk   (s5_gated_clk)
    );

    always @(posedge s5_gated_clk) begin
        s5_branch <= s4_branch;
        s5_gain5 <= s4_gain5;
        s5_b3_i <= narrow_gain(s4_p3i, s4_gain3);
        s5_b3_q <= narrow_gain(s4_p3q, s4_gain3);
        s5_p5i_high <= s4_xi * s4_p4_high;
        s5_p5i_low <= s4_xi * s4_p4_low;
        s5_p5q_high <= s4_xq * s4_p4_high;
        s5_p5q_low <= s4_xq * s4_p4_low;
    end

    // stage 6: fifth-order products
    reg               s6_valid;
    reg [1:0]         s6_branch;
    reg [3:0]         s6_gain5;
    reg [15:0]        s6_b3_i;
    reg [15:0]        s6_b3_q;
    reg signed [33:0] s6_p5i;
    reg signed [33:0] s6_p5q;

    wire s6_gated_clk;

    pim_clock_gate u_s6_gate (
        .clk         (clk),
        .enable      (s5_valid),
        .test_enable (scan_en),
        .gated_clk   (s6_gated_clk)
    );

    always @(posedge s6_gated_clk) begin
        s6_branch <= s5_branch;
        s6_gain5 <= s5_gain5;
        s6_b3_i <= s5_b3_i;
        s6_b3_q <= s5_b3_q;
        s6_p5i <= {s5_p5i_high, 8'd0} + {{9{s5_p5i_low[24]}}, s5_p5i_low};
        s6_p5q <= {s5_p5q_high, 8'd0} + {{9{s5_p5q_low[24]}}, s5_p5q_low};
    end

    // stage valid bits
    // stages 1 to 6 are clocked only behind the valid of the stage before and keep their last
    // value in other cycles. the outputs may be read only with basis_valid.
    always @(posedge clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
        end else begin
            s0_valid <= load;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
        end
    end

    // stage 7: fifth-order basis
    assign basis_valid = s6_valid;
    assign basis_branch = s6_branch;
    assign b3_i = s6_b3_i;
    assign b3_q = s6_b3_q;
    assign b5_i = narrow_gain(s6_p5i, s6_gain5);
    assign b5_q = narrow_gain(s6_p5q, s6_gain5);

endmodule
