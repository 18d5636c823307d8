module pim_rx_input (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [127:0] rx_tdata,
    input  wire [1:0]   rx_tuser,
    input  wire         rx_tlast,
    input  wire         rx_tvalid,
    output reg          rx_tready,

    output reg          rx_beat_valid,
    output reg  [127:0] rx_beat_data,
    output reg          rx_beat_cp,
    output reg          rx_beat_dmrs,
    output reg          rx_beat_last,
    input  wire         rx_beat_pop
);

    reg         spare_valid;
    reg [127:0] spare_data;
    reg         spare_cp;
    reg         spare_dmrs;
    reg         spare_last;

    wire accept = rx_tvalid & rx_tready;
    wire pop = rx_beat_pop & rx_beat_valid;

    // entry loads
    wire head_load_port = accept & (~rx_beat_valid | (pop & ~spare_valid));
    wire head_load_spare = pop & spare_valid;
    wire spare_load = accept & rx_beat_valid & (spare_valid | ~pop);
    wire head_valid_next = head_load_port | head_load_spare | (rx_beat_valid & ~pop);
    wire spare_valid_next = spare_load | (spare_valid & ~pop);

    // valid bits and ready
    always @(posedge clk) begin
        if (rst) begin
            rx_beat_valid <= 1'b0;
            spare_valid <= 1'b0;
            rx_tready <= 1'b0;
        end else begin
            rx_beat_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            rx_tready <= ~spare_valid_next;
        end
    end

    // head entry
    wire head_gated_clk;

    // the enable starts at the rx_tvalid port and has far less setup margin than the register-made ones
    pim_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load_spare | head_load_port),
        .test_enable (scan_en),
        .gated_clk   (head_gated_clk)
    );

    always @(posedge head_gated_clk) begin
        if (head_load_spare) begin
            rx_beat_data <= spare_data;
            rx_beat_cp <= spare_cp;
            rx_beat_dmrs <= spare_dmrs;
            rx_beat_last <= spare_last;
        end else begin
            rx_beat_data <= rx_tdata;
            rx_beat_cp <= rx_tuser[0];
            rx_beat_dmrs <= rx_tuser[1];
            rx_beat_last <= rx_tlast;
        end
    end

    // spare entry
    wire spare_gated_clk;

    pim_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (rx_beat_valid & rx_tready),
        .test_enable (scan_en),
        .gated_clk   (spare_gated_clk)
    );

    always @(posedge spare_gated_clk) begin
        if (spare_load) begin
            spare_data <= rx_tdata;
            spare_cp <= rx_tuser[0];
            spare_dmrs <= rx_tuser[1];
            spare_last <= rx_tlast;
        end
    end

endmodule
