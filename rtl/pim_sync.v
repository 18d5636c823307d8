module pim_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first_stage;

    always @(posedge clk) begin
        first_stage <= data_in;
        data_out <= first_stage;
    end

endmodule
