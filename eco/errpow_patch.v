// netlist patch of the error power monitor and of the kept coefficient clear request, as the RTL patch gives them
// Inputs ending in _n are the QN nets of release 3.1 flops, *_next the old next states of the registers that
// change, and each register's name is its RTL name with the unit's instance in front (registers__ for
// u_registers). flow/scripts/eco_patch.tcl ties the ports to the routed database.
module errpow_patch (
    input  wire        clk_registers,
    input  wire        clk_output,
    input  wire        clk_shadow,
    input  wire        clk_beat,
    input  wire        rst_registers,
    input  wire        rst_output,
    input  wire        rst_sequencer,

    input  wire [13:0] command_addr_n,
    input  wire [10:0] command_data_n,
    input  wire        register_write_n,
    input  wire        register_read_n,
    input  wire [26:0] response_next,
    output wire [26:0] response_patched,
    input  wire        irq_next,
    output wire        irq_patched,
    input  wire        coef_clear_done_n,
    input  wire        coef_clear_pending_next,
    output wire        coef_clear_pending_patched,

    input  wire        pend_cp_n,
    input  wire        pend_dmrs_n,
    input  wire        pend_short_n,
    input  wire [2:0]  cp_count_n,
    input  wire        ref_ok_n,
    input  wire        rd_aligned_n,

    input  wire        out_load_n,
    input  wire        narrow_valid_n,
    input  wire [1:0]  sum_stage_branch_n,
    input  wire [7:0]  err_i_n,
    input  wire [7:0]  err_q_n,

    input  wire [15:3] haddr,
    output wire        haddr4_mapped
);

    // register file
    wire [13:0] command_addr = ~command_addr_n;
    wire [10:0] command_data = ~command_data_n;
    wire register_write = ~register_write_n;
    wire register_read = ~register_read_n;
    wire in_registers = (command_addr[13:4] == 10'd0);
    wire write_ctrl = register_write & in_registers & (command_addr[3:0] == 4'd1);
    wire write_status = register_write & in_registers & (command_addr[3:0] == 4'd5);
    wire write_irq_en = register_write & in_registers & (command_addr[3:0] == 4'd6);

    reg        registers__cfg_errpow_en;
    reg [1:0]  registers__cfg_errpow_branch;
    reg [10:10] registers__irq_en;
    reg [10:10] registers__status;
    reg [26:0] registers__result_sum;
    reg [11:0] registers__result_count;
    reg [1:0]  registers__result_branch;

    wire errpow_close;
    reg [26:0] output__errpow_sum;
    reg [11:0] output__errpow_count;
    reg [1:0]  output__errpow_branch;

    always @(posedge clk_registers) begin
        if (rst_registers) begin
            registers__cfg_errpow_en <= 1'b0;
            registers__cfg_errpow_branch <= 2'd0;
            registers__irq_en[10] <= 1'b0;
            registers__status[10] <= 1'b0;
            registers__result_sum <= 27'd0;
            registers__result_count <= 12'd0;
            registers__result_branch <= 2'd0;
        end else begin
            if (write_ctrl) begin
                registers__cfg_errpow_en <= command_data[6];
                registers__cfg_errpow_branch <= command_data[8:7];
            end
            if (write_irq_en) begin
                registers__irq_en[10] <= command_data[10];
            end
            registers__status[10] <= (registers__status[10] & ~(write_status & command_data[10])) | errpow_close;
            if (errpow_close) begin
                registers__result_sum <= output__errpow_sum;
                registers__result_count <= output__errpow_count;
                registers__result_branch <= output__errpow_branch;
            end
        end
    end

    // read data of the new fields, which read as zero in release 3.1
    reg [26:0] read_extra;

    always @(*) begin
        read_extra = 27'd0;
        if (in_registers) begin
            case (command_addr[3:0])
                4'd1: read_extra[8:6] = {registers__cfg_errpow_branch, registers__cfg_errpow_en};
                4'd5: read_extra[10] = registers__status[10];
                4'd6: read_extra[10] = registers__irq_en[10];
                4'd12: read_extra = registers__result_sum;
                4'd13: read_extra = {9'd0, registers__result_branch, 4'd0, registers__result_count};
                default: read_extra = 27'd0;
            endcase
        end
    end

    assign response_patched = response_next | ({27{register_read & ~rst_registers}} & read_extra);
    assign irq_patched = irq_next | (~rst_registers & registers__status[10] & registers__irq_en[10]);

    // coefficient clear
    // A completion leaves the pending bit set when a request was taken at the edge that copied it.
    reg        registers__coef_clear_taken;

    always @(posedge clk_registers) begin
        if (rst_registers) begin
            registers__coef_clear_taken <= 1'b0;
        end else begin
            registers__coef_clear_taken <= write_ctrl & command_data[3];
        end
    end

    assign coef_clear_pending_patched = coef_clear_pending_next | (~rst_registers & ~coef_clear_done_n & registers__coef_clear_taken);

    // sequencer
    reg        sequencer__shadow_errpow_en;
    reg [1:0]  sequencer__shadow_errpow_branch;
    reg        sequencer__beat_errpow_count;
    reg        sequencer__beat_errpow_mark;
    reg        sequencer__beat_errpow_measured;
    reg [1:0]  sequencer__beat_errpow_branch;

    always @(posedge clk_shadow) begin
        if (rst_sequencer) begin
            sequencer__shadow_errpow_en <= 1'b0;
            sequencer__shadow_errpow_branch <= 2'd0;
        end else begin
            sequencer__shadow_errpow_en <= registers__cfg_errpow_en;
            sequencer__shadow_errpow_branch <= registers__cfg_errpow_branch;
        end
    end

    always @(posedge clk_beat) begin
        sequencer__beat_errpow_count <= ~rd_aligned_n & pend_cp_n & ~pend_dmrs_n & ~ref_ok_n & pend_short_n & sequencer__shadow_errpow_en;
        sequencer__beat_errpow_mark <= ~pend_cp_n & (cp_count_n == 3'b110);
        sequencer__beat_errpow_measured <= ~pend_dmrs_n & sequencer__shadow_errpow_en;
        sequencer__beat_errpow_branch <= sequencer__shadow_errpow_branch;
    end

    // canceller output
    reg        output__beat_errpow_count;
    reg        output__beat_errpow_mark;
    reg        output__beat_errpow_measured;
    reg [1:0]  output__beat_errpow_branch;
    reg        output__sample_add;
    reg        output__sample_close;
    reg        output__sample_measured;
    reg [1:0]  output__sample_branch;
    reg        output__square_first;
    reg        output__square_valid;
    reg [14:0] output__square;
    reg        output__open_measured;

    wire narrow_valid = ~narrow_valid_n;

    // one squaring unit, err_i in the first cycle and err_q in the second
    wire signed [7:0] square_operand = output__sample_add ? ~err_i_n : ~err_q_n;
    // verilator lint_off UNUSEDSIGNAL
    wire [15:0] square_full = square_operand * square_operand;
    // verilator lint_on UNUSEDSIGNAL
    wire [1:0] sum_stage_branch = ~sum_stage_branch_n;

    always @(posedge clk_output) begin
        if (~out_load_n) begin
            output__beat_errpow_count <= sequencer__beat_errpow_count;
            output__beat_errpow_mark <= sequencer__beat_errpow_mark;
            output__beat_errpow_measured <= sequencer__beat_errpow_measured;
            output__beat_errpow_branch <= sequencer__beat_errpow_branch;
        end
        if (narrow_valid) begin
            output__sample_measured <= output__beat_errpow_measured;
            output__sample_branch <= output__beat_errpow_branch;
        end
        if (output__sample_add | output__square_first) begin
            output__square <= square_full[14:0];
        end
    end

    always @(posedge clk_output) begin
        if (rst_output) begin
            output__sample_add <= 1'b0;
            output__sample_close <= 1'b0;
            output__square_first <= 1'b0;
            output__square_valid <= 1'b0;
        end else begin
            output__sample_add <= narrow_valid & output__beat_errpow_count & (sum_stage_branch == output__beat_errpow_branch);
            output__sample_close <= narrow_valid & output__beat_errpow_mark & (sum_stage_branch == 2'd0);
            output__square_first <= output__sample_add;
            output__square_valid <= output__sample_add | output__square_first;
        end
    end

    wire [27:0] sum_next = {1'b0, output__errpow_sum} + {13'd0, output__square};

    assign errpow_close = output__sample_close & output__open_measured;

    always @(posedge clk_output) begin
        if (rst_output) begin
            output__errpow_sum <= 27'd0;
            output__errpow_count <= 12'd0;
            output__errpow_branch <= 2'd0;
            output__open_measured <= 1'b0;
        end else if (output__sample_close) begin
            output__errpow_sum <= 27'd0;
            output__errpow_count <= 12'd0;
            output__errpow_branch <= output__sample_branch;
            output__open_measured <= output__sample_measured;
        end else begin
            if (output__square_valid) begin
                output__errpow_sum <= sum_next[27] ? 27'h7ff_ffff : sum_next[26:0];
            end
            if (output__square_first & (output__errpow_count != 12'hfff)) begin
                output__errpow_count <= output__errpow_count + 12'd1;
            end
        end
    end

    // host-side map check
    // The map check sees 0x030 and 0x034 as 0x020 and 0x024, which it accepts. haddr[4] is the only bit that
    // differs, and word_addr keeps the real address.
    assign haddr4_mapped = haddr[4] & ~((haddr[15:6] == 10'd0) & haddr[5] & ~haddr[3]);

endmodule
