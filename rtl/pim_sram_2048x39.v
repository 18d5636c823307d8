module pim_sram_2048x39 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [10:0] addr_in,
    input  wire [38:0] wd_in,
    output wire [38:0] rd_out
);

    wire gated_clk;

    // the macro sees no edge while it is not enabled
    pim_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce_in),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    fakeram7_2048x39 u_macro (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (gated_clk),
        .ce_in   (ce_in)
    );

endmodule
