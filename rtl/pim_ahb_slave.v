module pim_ahb_slave #(
    parameter TAPS = 4
) (
    input  wire        hclk,
    input  wire        rst,
    input  wire        peer_rst,

    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg         hresp,
    output reg  [31:0] hrdata,

    output wire        cmd_push,
    output wire [46:0] cmd_data,
    input  wire        cmd_full,
    input  wire        cmd_almost_full,

    output wire        resp_pop,
    input  wire [31:0] resp_data,
    input  wire        resp_empty,

    input  wire        irq_in,
    output reg         irq
);

    localparam [4:0] COEF_COUNT = 2 * TAPS + 4;

    localparam [1:0] HTRANS_NONSEQ = 2'b10;
    localparam [1:0] HTRANS_SEQ = 2'b11;

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_WRITE = 3'd1;
    localparam [2:0] STATE_READ_PUSH = 3'd2;
    localparam [2:0] STATE_READ_WAIT = 3'd3;
    localparam [2:0] STATE_ERROR = 3'd4;

    reg [2:0]  state;
    reg [13:0] word_addr;

    // address map
    wire in_registers = (haddr[15:6] == 10'd0) & (haddr[5:2] <= 4'd11);
    wire in_coef = (haddr[15:8] == 8'h01) & ({1'b0, haddr[5:2]} < COEF_COUNT);
    wire in_refbuf = (haddr[15:13] == 3'b001) | (haddr[15:13] == 3'b010);
    wire address_ok = in_registers | in_coef | in_refbuf;
    wire format_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

    wire transfer = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ));
    wire reject = ~format_ok | ~address_ok | peer_rst;

    // fifo handshakes
    wire write_done = (state == STATE_WRITE) & hreadyout;
    wire read_push = (state == STATE_READ_PUSH) & ~cmd_full & ~peer_rst;

    assign cmd_push = write_done | read_push;
    assign cmd_data = {write_done, word_addr, hwdata};
    assign resp_pop = (state == STATE_READ_WAIT) & ~resp_empty & ~peer_rst;

    // transfer state
    // a transfer sampled while rst is still high (two cycles after hresetn is released) gets
    // ERROR, because the command fifo cannot take it yet
    always @(posedge hclk) begin
        if (hreadyout & transfer & (reject | rst)) begin
            state <= STATE_ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
        end else if (rst) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            hresp <= (state == STATE_ERROR) & ~hreadyout;
            word_addr <= 14'd0;
        end else if (hreadyout) begin
            if (transfer & hwrite) begin
                state <= STATE_WRITE;
                hreadyout <= write_done ? ~cmd_almost_full : ~cmd_full;
                hresp <= 1'b0;
                word_addr <= haddr[15:2];
            end else if (transfer) begin
                state <= STATE_READ_PUSH;
                hreadyout <= 1'b0;
                hresp <= 1'b0;
                word_addr <= haddr[15:2];
            end else begin
                state <= STATE_IDLE;
                hresp <= 1'b0;
            end
        end else begin
            case (state)
                STATE_WRITE: begin
                    if (peer_rst) begin
                        state <= STATE_ERROR;
                        hresp <= 1'b1;
                    end else begin
                        hreadyout <= ~cmd_full;
                    end
                end
                STATE_READ_PUSH: begin
                    if (peer_rst) begin
                        state <= STATE_ERROR;
                        hresp <= 1'b1;
                    end else if (~cmd_full) begin
                        state <= STATE_READ_WAIT;
                    end
                end
                STATE_READ_WAIT: begin
                    if (peer_rst) begin
                        state <= STATE_ERROR;
                        hresp <= 1'b1;
                    end else if (~resp_empty) begin
                        state <= STATE_IDLE;
                        hreadyout <= 1'b1;
                    end
                end
                default: begin
                    hreadyout <= 1'b1;
                end
            endcase
        end
    end

    // read data
    always @(posedge hclk) begin
        if (rst) begin
            hrdata <= 32'd0;
        end else if (resp_pop) begin
            hrdata <= resp_data;
        end
    end

    // interrupt
    wire irq_sync;

    pim_sync #(
        .WIDTH (1)
    ) u_irq_sync (
        .clk      (hclk),
        .data_in  (irq_in),
        .data_out (irq_sync)
    );

    always @(posedge hclk) begin
        if (rst) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_sync;
        end
    end

endmodule
