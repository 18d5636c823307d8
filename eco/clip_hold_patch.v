// The inputs are flop outputs (QN) and the old next-state nets of the changed registers in the
// release 1.0 database.
module clip_hold_patch (
    input  wire         register_reset,
    input  wire         output_reset,

    input  wire [13:0]  command_addr_n,
    input  wire         register_read_n,
    input  wire         clip_hold_n,
    input  wire         status_clipped_n,
    input  wire         irq_clipped_en_n,
    input  wire         response_bit5_next,
    input  wire         response_bit9_next,
    input  wire         irq_next,
    output wire         response_bit5_patched,
    output wire         response_bit9_patched,
    output wire         irq_patched,

    input  wire [127:0] beat_data_n,
    input  wire [1:0]   sum_stage_branch_n,
    input  wire         sum_stage_valid_n,
    output wire         narrow_clipped_next,

    input  wire         narrow_clipped_n,
    input  wire         beat_clip_hold_n,
    output wire         error_clear,
    output wire         error_clear_n
);

    // register reads of the new bits
    wire [13:0] address = ~command_addr_n;
    wire read_enable = ~register_read_n & ~register_reset;
    wire read_ctrl = read_enable & (address == 14'd1);
    wire read_status = read_enable & (address == 14'd5);
    wire read_irq_en = read_enable & (address == 14'd6);

    assign response_bit5_patched = response_bit5_next | (read_ctrl & ~clip_hold_n);
    assign response_bit9_patched = response_bit9_next | (read_status & ~status_clipped_n) | (read_irq_en & ~irq_clipped_en_n);
    assign irq_patched = irq_next | (~register_reset & ~status_clipped_n & ~irq_clipped_en_n);

    // clip test on the receive sample of the branch at the sum stage
    wire [127:0] beat_data = ~beat_data_n;
    wire [1:0] branch = ~sum_stage_branch_n;
    wire [31:0] sample = beat_data[32*branch +: 32];

    wire clipped_i = (sample[15:0] == 16'h8000) | (sample[15:0] == 16'h7fff);
    wire clipped_q = (sample[31:16] == 16'h8000) | (sample[31:16] == 16'h7fff);

    assign narrow_clipped_next = ~output_reset & ~sum_stage_valid_n & (clipped_i | clipped_q);

    // hold term for the error flops' synchronous clear
    wire error_hold = ~narrow_clipped_n & ~beat_clip_hold_n;

    assign error_clear = output_reset | error_hold;
    assign error_clear_n = ~error_clear;

endmodule
