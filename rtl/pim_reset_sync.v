module pim_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst
);

    reg first_stage;
    reg second_stage;

    // asynchronous assert, synchronous release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // reset comes straight from the port in scan mode
    assign rst = scan_mode ? ~rst_n : ~second_stage;

endmodule
