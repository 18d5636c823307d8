module pim_async_fifo #(
    parameter WIDTH = 32,
    parameter ADDR_WIDTH = 3,
    parameter GATED_STORAGE = 0
) (
    input  wire             scan_en,

    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_peer_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output reg              wr_full,
    output reg              wr_almost_full,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_peer_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output reg              rd_empty
);

    localparam [ADDR_WIDTH:0] DEPTH = 1 << ADDR_WIDTH;
    localparam [ADDR_WIDTH:0] ONE = 1;

    reg [WIDTH-1:0] storage [0:(1 << ADDR_WIDTH)-1];

    reg  [ADDR_WIDTH:0] wr_bin;
    reg  [ADDR_WIDTH:0] wr_gray;
    wire [ADDR_WIDTH:0] wr_gray_sync;
    reg  [ADDR_WIDTH:0] rd_bin;
    reg  [ADDR_WIDTH:0] rd_gray;
    wire [ADDR_WIDTH:0] rd_gray_sync;
    reg  [ADDR_WIDTH:0] rd_bin_sync;
    integer i;
    genvar k;

    // pointer synchronizers
    pim_sync #(
        .WIDTH (ADDR_WIDTH + 1)
    ) u_rd_pointer_sync (
        .clk      (wr_clk),
        .data_in  (rd_gray),
        .data_out (rd_gray_sync)
    );

    pim_sync #(
        .WIDTH (ADDR_WIDTH + 1)
    ) u_wr_pointer_sync (
        .clk      (rd_clk),
        .data_in  (wr_gray),
        .data_out (wr_gray_sync)
    );

    // write side
    wire wr_reset = wr_rst | wr_peer_rst;
    wire wr_accept = wr_en & ~wr_full;
    wire [ADDR_WIDTH:0] wr_bin_next = wr_accept ? wr_bin + ONE : wr_bin;
    wire [ADDR_WIDTH:0] wr_used_next = wr_bin_next - rd_bin_sync;

    always @(*) begin
        for (i = 0; i <= ADDR_WIDTH; i = i + 1) begin
            rd_bin_sync[i] = ^(rd_gray_sync >> i);
        end
    end

    always @(posedge wr_clk) begin
        if (wr_reset) begin
            wr_bin <= {(ADDR_WIDTH + 1){1'b0}};
            wr_gray <= {(ADDR_WIDTH + 1){1'b0}};
            wr_full <= 1'b0;
            wr_almost_full <= 1'b0;
        end else begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
            wr_full <= wr_used_next == DEPTH;
            wr_almost_full <= wr_used_next >= DEPTH - ONE;
        end
    end

    // storage words
    // Gated words are registers of their own, because an array written on two gated clocks is no
    // longer a single-clock memory.
    wire [WIDTH-1:0] word_data [0:(1 << ADDR_WIDTH)-1];

    generate
        if (GATED_STORAGE) begin : gated
            for (k = 0; k < (1 << ADDR_WIDTH); k = k + 1) begin : word
                wire            gated_clk;
                reg [WIDTH-1:0] storage;

                pim_clock_gate u_storage_gate (
                    .clk         (wr_clk),
                    .enable      (wr_accept & (wr_bin[ADDR_WIDTH-1:0] == k)),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    storage <= wr_data;
                end

                assign word_data[k] = storage;
            end
        end else begin : plain
            always @(posedge wr_clk) begin
                if (wr_accept) begin
                    storage[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;
                end
            end

            for (k = 0; k < (1 << ADDR_WIDTH); k = k + 1) begin : word
                assign word_data[k] = storage[k];
            end
        end
    endgenerate

    // read side
    wire rd_reset = rd_rst | rd_peer_rst;
    wire rd_accept = rd_en & ~rd_empty;
    wire [ADDR_WIDTH:0] rd_bin_next = rd_accept ? rd_bin + ONE : rd_bin;
    wire [ADDR_WIDTH:0] rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

    always @(posedge rd_clk) begin
        if (rd_reset) begin
            rd_bin <= {(ADDR_WIDTH + 1){1'b0}};
            rd_gray <= {(ADDR_WIDTH + 1){1'b0}};
            rd_empty <= 1'b1;
        end else begin
            rd_bin <= rd_bin_next;
            rd_gray <= rd_gray_next;
            rd_empty <= rd_gray_next == wr_gray_sync;
        end
    end

    // an entry is read only after its pointer has crossed, so the word is stable
    assign rd_data = word_data[rd_bin[ADDR_WIDTH-1:0]];

endmodule
