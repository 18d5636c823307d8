module pim_tx_input (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [127:0] tx_tdata,
    input  wire         tx_tuser,
    input  wire         tx_tvalid,
    output reg          tx_tready,

    output reg          tx_beat_valid,
    output reg  [127:0] tx_beat_data,
    output reg          tx_beat_marker,
    input  wire         tx_beat_pop
);

    reg         spare_valid;
    reg [127:0] spare_data;
    reg         spare_marker;

    wire accept = tx_tvalid & tx_tready;
    wire pop = tx_beat_pop & tx_beat_valid;

    // entry loads
    wire head_load_port = accept & (~tx_beat_valid | (pop & ~spare_valid));
    wire head_load_spare = pop & spare_valid;
    wire spare_load = accept & tx_beat_valid & (spare_valid | ~pop);
    wire head_valid_next = head_load_port | head_load_spare | (tx_beat_valid & ~pop);
    wire spare_valid_next = spare_load | (spare_valid & ~pop);

    // valid bits and ready
    always @(posedge clk) begin
        if (rst) begin
            tx_beat_valid <= 1'b0;
            spare_valid <= 1'b0;
            tx_tready <= 1'b0;
        end else begin
            tx_beat_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            tx_tready <= ~spare_valid_next;
        end
    end

    // head entry
    wire head_gated_clk;

    // the enable starts at the tx_tvalid port and has far less setup margin than the register-made ones
    pim_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load_spare | head_load_port),
        .test_enable (scan_en),
        .gated_clk   (head_gated_clk)
    );

    always @(posedge head_gated_clk) begin
        if (head_load_spare) begin
            tx_beat_data <= spare_data;
            tx_beat_marker <= spare_marker;
        end else begin
            tx_beat_data <= tx_tdata;
            tx_beat_marker <= tx_tuser;
        end
    end

    // spare entry
    wire spare_gated_clk;

    pim_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (tx_beat_valid & tx_tready),
        .test_enable (scan_en),
        .gated_clk   (spare_gated_clk)
    );

    always @(posedge spare_gated_clk) begin
        if (spare_load) begin
            spare_data <= tx_tdata;
            spare_marker <= tx_tuser;
        end
    end

endmodule
