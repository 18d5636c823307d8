`timescale 1ns/1ps

// The condition or gate enable is read with $sampled, so each edge counts the value that the flops see at that edge.
module pim_load_count #(
    parameter string CLOCK = "clk",
    parameter string UNIT = "",
    parameter string REGISTERS = "",
    parameter string CONDITION = "",
    parameter string GATE = ""
) (
    input logic clk,
    input logic load
);

    longint loads = 0;
    longint edges = 0;

    always @(posedge clk) begin
        edges++;
        if ($sampled(load) === 1'b1)
            loads++;
    end

    final begin
        if (GATE == "")
            $display("LOADS\t%s\t%s\t%s\t%s\t%0d\t%0d", CLOCK, UNIT, REGISTERS, CONDITION, loads, edges);
        else
            $display("GATE\t%s\t%s\t%s\t%s\t%0d\t%0d\t%.4f", CLOCK, UNIT, GATE, REGISTERS, loads, edges, real'(loads) / edges);
    end

endmodule

`define DUT bench.dut
`define CLK bench.dut.clk
`define HCLK bench.dut.hclk
`define LOADS(name, unit, registers, condition, expression) \
    pim_load_count #(.UNIT(unit), .REGISTERS(registers), .CONDITION(condition)) name (.clk(`CLK), .load(expression));
`define GATE(name, unit, gate, registers) \
    pim_load_count #(.UNIT(`"unit`"), .GATE(`"gate`"), .REGISTERS(registers)) name (.clk(`CLK), .load(`DUT.unit.gate.enable));
`define HLOADS(name, unit, registers, condition, expression) \
    pim_load_count #(.CLOCK("hclk"), .UNIT(unit), .REGISTERS(registers), .CONDITION(condition)) name (.clk(`HCLK), .load(expression));

`define MAC(c, unit) \
    `LOADS(mac``c``_sel, unit, "sel_first sel_ci sel_cq sel_xi sel_xq", "every cycle", 1'b1) \
    `LOADS(mac``c``_sel_valid, unit, "sel_first sel_ci sel_cq sel_xi sel_xq", "valid: mac_valid", `DUT.column[c].u_mac_column.mac_valid) \
    `LOADS(mac``c``_mul, unit, "mul_first mul_ci_xi_high mul_ci_xi_low mul_cq_xq_high mul_cq_xq_low mul_ci_xq_high mul_ci_xq_low mul_cq_xi_high mul_cq_xi_low", "every cycle", 1'b1) \
    `LOADS(mac``c``_mul_valid, unit, "mul_first mul_ci_xi_high mul_ci_xi_low mul_cq_xq_high mul_cq_xq_low mul_ci_xq_high mul_ci_xq_low mul_cq_xi_high mul_cq_xi_low", "valid: sel_valid", `DUT.column[c].u_mac_column.sel_valid) \
    `LOADS(mac``c``_prod, unit, "prod_first prod_re_high prod_re_low prod_im_high prod_im_low", "every cycle", 1'b1) \
    `LOADS(mac``c``_prod_valid, unit, "prod_first prod_re_high prod_re_low prod_im_high prod_im_low", "valid: mul_valid", `DUT.column[c].u_mac_column.mul_valid) \
    `LOADS(mac``c``_acc, unit, "acc_i acc_q", "rst | prod_valid", `DUT.column[c].u_mac_column.rst | `DUT.column[c].u_mac_column.prod_valid) \
    `LOADS(mac``c``_valids, unit, "sel_valid mul_valid prod_valid", "every cycle", 1'b1)

module pim_power_counts;

    pim_canceller_tb bench ();

    // mac columns
    `MAC(0, "column[0].u_mac_column")
    `MAC(1, "column[1].u_mac_column")
    `MAC(2, "column[2].u_mac_column")

    // basis generator
    `GATE(basis_hold_gate, u_basis, u_tx_hold_gate, "tx_hold hold_gain3 hold_gain5")
    `GATE(basis_s0_gate, u_basis, u_s0_gate, "s0_branch s0_gain3 s0_gain5 s0_xi s0_xq")
    `GATE(basis_s1_gate, u_basis, u_s1_gate, "s1_branch s1_xi s1_xq s1_gain3 s1_gain5 s1_ii_high s1_ii_low s1_qq_high s1_qq_low")
    `GATE(basis_s2_gate, u_basis, u_s2_gate, "s2_branch s2_xi s2_xq s2_gain3 s2_gain5 s2_p2")
    `GATE(basis_s3_gate, u_basis, u_s3_gate, "s3_branch s3_xi s3_xq s3_gain3 s3_gain5 s3_m4_high s3_m4_low s3_p3i_high s3_p3i_low s3_p3q_high s3_p3q_low")
    `GATE(basis_s4_gate, u_basis, u_s4_gate, "s4_branch s4_xi s4_xq s4_gain3 s4_gain5 s4_p4 s4_p3i s4_p3q")
    `GATE(basis_s5_gate, u_basis, u_s5_gate, "s5_branch s5_gain5 s5_b3_i s5_b3_q s5_p5i_high s5_p5i_low s5_p5q_high s5_p5q_low")
    `GATE(basis_s6_gate, u_basis, u_s6_gate, "s6_branch s6_gain5 s6_b3_i s6_b3_q s6_p5i s6_p5q")
    `LOADS(basis_count, "u_basis", "run count", "rst | start | run", `DUT.u_basis.rst | `DUT.u_basis.start | `DUT.u_basis.run)
    `LOADS(basis_valids, "u_basis", "s0_valid s1_valid s2_valid s3_valid s4_valid s5_valid s6_valid", "every cycle", 1'b1)

    // transmit and receive inputs
    `GATE(tx_head_gate, u_tx_input, u_head_gate, "tx_beat_data tx_beat_marker")
    `GATE(tx_spare_gate, u_tx_input, u_spare_gate, "spare_data spare_marker")
    `LOADS(tx_valids, "u_tx_input", "tx_beat_valid spare_valid tx_tready", "every cycle", 1'b1)
    `GATE(rx_head_gate, u_rx_input, u_head_gate, "rx_beat_data rx_beat_cp rx_beat_dmrs rx_beat_last")
    `GATE(rx_spare_gate, u_rx_input, u_spare_gate, "spare_data spare_cp spare_dmrs spare_last")
    `LOADS(rx_valids, "u_rx_input", "rx_beat_valid spare_valid rx_tready", "every cycle", 1'b1)

    // alignment buffer
    `LOADS(align_write_beat, "u_align_buffer", "tx_started write_beat", "rst | resync_req | write_go",
           `DUT.u_align_buffer.rst | `DUT.u_align_buffer.resync_req | `DUT.u_align_buffer.write_go)
    `LOADS(align_read_beat, "u_align_buffer", "rx_started read_beat", "rst | resync_req | read_advance",
           `DUT.u_align_buffer.rst | `DUT.u_align_buffer.resync_req | `DUT.u_align_buffer.read_advance)
    `LOADS(align_wrapped, "u_align_buffer", "read_wrapped", "rst | resync_req | read_advance & read_beat == 511",
           `DUT.u_align_buffer.rst | `DUT.u_align_buffer.resync_req | (`DUT.u_align_buffer.read_advance & (`DUT.u_align_buffer.read_beat == 9'd511)))
    `LOADS(align_lead, "u_align_buffer", "lead", "rst | resync_req | write_go & !read_advance & lead != LEAD_MAX | read_advance & !write_go & lead != LEAD_MIN",
           `DUT.u_align_buffer.rst | `DUT.u_align_buffer.resync_req
           | (`DUT.u_align_buffer.write_go & ~`DUT.u_align_buffer.read_advance & (`DUT.u_align_buffer.lead != 16'h7fff))
           | (`DUT.u_align_buffer.read_advance & ~`DUT.u_align_buffer.write_go & (`DUT.u_align_buffer.lead != 16'h8000)))
    `LOADS(align_delay, "u_align_buffer", "delay_held", "rst | rd_req", `DUT.u_align_buffer.rst | `DUT.u_align_buffer.rd_req)
    `LOADS(align_request, "u_align_buffer", "read_bank read_available read_aligned", "rd_req", `DUT.u_align_buffer.rd_req)
    `GATE(align_read_data_gate, u_align_buffer, u_rd_data_gate, "rd_data rd_aligned")
    `LOADS(align_control, "u_align_buffer", "ev_align_lost write_room ev_tx_overrun ev_tx_underrun read_stage", "every cycle", 1'b1)

    // pilot buffer
    `LOADS(pilot_count, "u_pilot_buffer", "dmrs_count ref_ok", "rst | dmrs_start", `DUT.u_pilot_buffer.rst | `DUT.u_pilot_buffer.dmrs_start)
    `LOADS(pilot_number0, "u_pilot_buffer", "ref_number0", "rst | ref_apply & ref_wr_ready & !ref_wr_buf",
           `DUT.u_pilot_buffer.rst | (`DUT.u_pilot_buffer.ref_apply & `DUT.u_pilot_buffer.ref_wr_ready & ~`DUT.u_pilot_buffer.ref_wr_buf))
    `LOADS(pilot_number1, "u_pilot_buffer", "ref_number1", "rst | ref_apply & ref_wr_ready & ref_wr_buf",
           `DUT.u_pilot_buffer.rst | (`DUT.u_pilot_buffer.ref_apply & `DUT.u_pilot_buffer.ref_wr_ready & `DUT.u_pilot_buffer.ref_wr_buf))
    `LOADS(pilot_bank, "u_pilot_buffer", "read_bank", "ref_rd_req", `DUT.u_pilot_buffer.ref_rd_req)
    `LOADS(pilot_ready, "u_pilot_buffer", "ref_ready", "rst | ref_apply | swap | expire",
           `DUT.u_pilot_buffer.rst | `DUT.u_pilot_buffer.ref_apply | `DUT.u_pilot_buffer.swap | `DUT.u_pilot_buffer.expire)
    `LOADS(pilot_control, "u_pilot_buffer", "read_pending ref_active ev_ref_missing ev_ref_stale ev_active_write ev_ecc_corrected ev_ecc_uncorrectable", "every cycle", 1'b1)

    // sequencer
    `LOADS(seq_spacing, "u_sequencer", "spacing", "rst | start | spacing != 0",
           `DUT.u_sequencer.rst | `DUT.u_sequencer.start | (`DUT.u_sequencer.spacing != 4'd0))
    `LOADS(seq_reserved, "u_sequencer", "reserved", "rst | start & ~beat_done | ~start & beat_done",
           `DUT.u_sequencer.rst | (`DUT.u_sequencer.start ^ `DUT.u_sequencer.beat_done))
    `GATE(seq_shadow_gate, u_sequencer, u_shadow_gate, "shadow_cancel_en shadow_clip_hold shadow_adapt_dmrs_en shadow_adapt_empty_en shadow_step3 shadow_step5 shadow_step_ch shadow_gain3 shadow_gain5 shadow_delay")
    `LOADS(seq_symbol, "u_sequencer", "prev_cp prev_last symbol_dmrs cp_count short_cp", "rst | start", `DUT.u_sequencer.rst | `DUT.u_sequencer.start)
    `LOADS(seq_body, "u_sequencer", "body_count", "rst | start & (symbol_start | ~rx_beat_cp)",
           `DUT.u_sequencer.rst | (`DUT.u_sequencer.start & (`DUT.u_sequencer.symbol_start | ~`DUT.u_sequencer.rx_beat_cp)))
    `LOADS(seq_first, "u_sequencer", "first_symbol", "rst | resync_req | start & symbol_start",
           `DUT.u_sequencer.rst | `DUT.u_sequencer.resync_req | (`DUT.u_sequencer.start & `DUT.u_sequencer.symbol_start))
    `LOADS(seq_pending, "u_sequencer", "pend_cp pend_dmrs pend_short pend_clear pend_ref_use pend_ref_index", "start", `DUT.u_sequencer.start)
    `GATE(seq_descriptor_gate, u_sequencer, u_beat_gate, "beat_cancel beat_clip_hold beat_pilot beat_upd_pim beat_upd_ch beat_clear beat_ref_read beat_ref_addr beat_data beat_tuser beat_tlast beat_step3 beat_step5 beat_step_ch")
    `LOADS(seq_ref_addr, "u_sequencer", "ref_rd_addr", "start_line[REF_READ_DELAY-1]", `DUT.u_sequencer.start_line[6])
    `LOADS(seq_clear_run, "u_sequencer", "clear_run clear_count", "rst | start_line[CLEAR_DELAY-1] | clear_run",
           `DUT.u_sequencer.rst | `DUT.u_sequencer.start_line[7] | `DUT.u_sequencer.clear_run)
    `LOADS(seq_clear_beat, "u_sequencer", "clear_beat", "start_line[CLEAR_DELAY-1]", `DUT.u_sequencer.start_line[7])
    `LOADS(seq_stage, "u_sequencer", "stage_upd_pim stage_upd_ch stage_step3 stage_step5 stage_step_ch", "out_load", `DUT.u_sequencer.out_load)
    `LOADS(seq_sum_run, "u_sequencer", "sum_run sum_count", "rst | out_load | sum_run",
           `DUT.u_sequencer.rst | `DUT.u_sequencer.out_load | `DUT.u_sequencer.sum_run)
    `LOADS(seq_upd_run, "u_sequencer", "upd_run upd_count", "rst | start_line[UPDATE_DELAY-1] | upd_run",
           `DUT.u_sequencer.rst | `DUT.u_sequencer.start_line[18] | `DUT.u_sequencer.upd_run)
    `LOADS(seq_update, "u_sequencer", "upd_pim upd_ch upd_step3 upd_step5 upd_step_ch", "start_line[UPDATE_DELAY-1]", `DUT.u_sequencer.start_line[18])
    `LOADS(seq_control, "u_sequencer", "ev_rx_framing rd_req rd_symbol_start dmrs_start coef_clear_done start_line ref_rd_req ref_shift mac_valid mac_branch mac_slot out_load",
           "every cycle", 1'b1)

    // canceller output
    `GATE(out_sum_gate, u_output, u_sum_gate, "sum_stage_branch sum_estimate_i sum_estimate_q sum_pilot_i sum_pilot_q")
    `GATE(out_narrow_gate, u_output, u_narrow_gate, "narrow_cancelled_i narrow_cancelled_q narrow_pilot_i narrow_pilot_q")
    `LOADS(out_error, "u_output", "err_i err_q", "rst | error_hold | narrow_valid",
           `DUT.u_output.rst | `DUT.u_output.error_hold | `DUT.u_output.narrow_valid)
    `LOADS(out_flags, "u_output", "beat_tuser beat_tlast beat_cancel beat_clip_hold beat_pilot", "out_load", `DUT.u_output.out_load)
    `GATE(out_beat0_gate, u_output, u_beat_data0_gate, "beat_data[31:0]")
    `GATE(out_beat1_gate, u_output, u_beat_data1_gate, "beat_data[63:32]")
    `GATE(out_beat2_gate, u_output, u_beat_data2_gate, "beat_data[95:64]")
    `GATE(out_beat3_gate, u_output, u_beat_data3_gate, "beat_data[127:96]")
    `GATE(out_entry0_gate, u_output, u_entry0_gate, "entry0_tdata entry0_tuser entry0_tlast")
    `GATE(out_entry1_gate, u_output, u_entry1_gate, "entry1_tdata entry1_tuser entry1_tlast")
    `LOADS(out_control, "u_output", "beat_full fft_tvalid buffer_full write_pointer read_pointer beat_done sum_stage_valid narrow_valid narrow_clipped", "every cycle", 1'b1)

    // coefficient bank
    for (genvar branch = 0; branch < 4; branch++) begin : bank_gate
        for (genvar column = 0; column < 3; column++) begin : column_gate
            pim_load_count #(.UNIT("u_coefficient_bank"), .GATE($sformatf("branch[%0d].column[%0d].u_clock_gate", branch, column)),
                             .REGISTERS($sformatf("branch[%0d].column[%0d].slot[*].word", branch, column)))
                count (.clk(`CLK), .load(`DUT.u_coefficient_bank.branch[branch].column[column].u_clock_gate.enable));
        end
    end
    `GATE(bank_read_gate, u_coefficient_bank, u_coef_rd_gate, "coef_rd_i coef_rd_q")
    `LOADS(bank_read_valid, "u_coefficient_bank", "coef_rd_valid", "every cycle", 1'b1)

    // tap and reference histories
    for (genvar branch = 0; branch < 4; branch++) begin : history_gate
        pim_load_count #(.UNIT("u_tap_history"), .GATE($sformatf("branch[%0d].u_clock_gate", branch)),
                         .REGISTERS($sformatf("branch[%0d].age[*]", branch)))
            count (.clk(`CLK), .load(`DUT.u_tap_history.branch[branch].u_clock_gate.enable));
    end
    `GATE(reference_gate, u_tap_history, u_ref_clock_gate, "ref_age[*]")
    `LOADS(history_window0, "u_tap_history", "window[0].since_shift", "rst | shift_now[0] | since_shift != 15",
           `DUT.u_tap_history.rst | `DUT.u_tap_history.shift_now[0] | (`DUT.u_tap_history.window[0].since_shift != 4'd15))
    `LOADS(history_window1, "u_tap_history", "window[1].since_shift", "rst | shift_now[1] | since_shift != 15",
           `DUT.u_tap_history.rst | `DUT.u_tap_history.shift_now[1] | (`DUT.u_tap_history.window[1].since_shift != 4'd15))
    `LOADS(history_window2, "u_tap_history", "window[2].since_shift", "rst | shift_now[2] | since_shift != 15",
           `DUT.u_tap_history.rst | `DUT.u_tap_history.shift_now[2] | (`DUT.u_tap_history.window[2].since_shift != 4'd15))
    `LOADS(history_window3, "u_tap_history", "window[3].since_shift", "rst | shift_now[3] | since_shift != 15",
           `DUT.u_tap_history.rst | `DUT.u_tap_history.shift_now[3] | (`DUT.u_tap_history.window[3].since_shift != 4'd15))
    `LOADS(history_window4, "u_tap_history", "window[4].since_shift", "rst | shift_now[4] | since_shift != 15",
           `DUT.u_tap_history.rst | `DUT.u_tap_history.shift_now[4] | (`DUT.u_tap_history.window[4].since_shift != 4'd15))

    // update columns
    for (genvar column = 0; column < 3; column++) begin : update_gate
        pim_load_count #(.UNIT($sformatf("column[%0d].u_update_column", column)), .GATE("u_clock_gate"), .REGISTERS("sel_* mul_* shift_*"))
            count (.clk(`CLK), .load(`DUT.column[column].u_update_column.u_clock_gate.enable));
    end

    // register file
    `LOADS(reg_busy, "u_registers", "busy", "rst | cmd_pop | command_done",
           `DUT.u_registers.rst | `DUT.u_registers.cmd_pop | `DUT.u_registers.command_done)
    `LOADS(reg_coef_wait, "u_registers", "coef_wait", "rst | cmd_pop | coef_rd_valid",
           `DUT.u_registers.rst | `DUT.u_registers.cmd_pop | `DUT.u_registers.coef_rd_valid)
    `LOADS(reg_pb_wr_req, "u_registers", "pb_wr_req", "rst | cmd_pop | pb_wr_ack",
           `DUT.u_registers.rst | `DUT.u_registers.cmd_pop | `DUT.u_registers.pb_wr_ack)
    `GATE(reg_command_gate, u_registers, u_command_gate, "command_addr command_data")
    `LOADS(reg_ctrl, "u_registers", "cfg_cancel_en cfg_adapt_dmrs_en cfg_adapt_empty_en cfg_clip_hold", "rst | write_ctrl",
           `DUT.u_registers.rst | `DUT.u_registers.write_ctrl)
    `LOADS(reg_delay, "u_registers", "cfg_delay", "rst | write_delay", `DUT.u_registers.rst | `DUT.u_registers.write_delay)
    `LOADS(reg_step, "u_registers", "cfg_step3 cfg_step5 cfg_step_ch", "rst | write_step", `DUT.u_registers.rst | `DUT.u_registers.write_step)
    `LOADS(reg_gain, "u_registers", "cfg_gain3 cfg_gain5", "rst | write_gain", `DUT.u_registers.rst | `DUT.u_registers.write_gain)
    `LOADS(reg_irq_en, "u_registers", "irq_en", "rst | write_irq_en", `DUT.u_registers.rst | `DUT.u_registers.write_irq_en)
    `LOADS(reg_ecc_mask, "u_registers", "ecc_mask", "rst | write_ecc_mask", `DUT.u_registers.rst | `DUT.u_registers.write_ecc_mask)
    `LOADS(reg_clear_pending, "u_registers", "coef_clear_pending", "rst | write_ctrl & command_data[3] | coef_clear_done",
           `DUT.u_registers.rst | (`DUT.u_registers.write_ctrl & `DUT.u_registers.command_data[3]) | `DUT.u_registers.coef_clear_done)
    `GATE(reg_response_gate, u_registers, u_response_gate, "response_value")
    `LOADS(reg_coef_q, "u_registers", "coef_q", "rst | ~register_read & coef_wait & coef_rd_valid",
           `DUT.u_registers.rst | (~`DUT.u_registers.register_read & `DUT.u_registers.coef_wait & `DUT.u_registers.coef_rd_valid))
    `LOADS(reg_response_valid, "u_registers", "response_valid", "rst | register_read | coef_wait & coef_rd_valid | ~resp_full",
           `DUT.u_registers.rst | `DUT.u_registers.register_read | (`DUT.u_registers.coef_wait & `DUT.u_registers.coef_rd_valid) | ~`DUT.u_registers.resp_full)
    `LOADS(reg_control, "u_registers", "register_write register_read coef_rd_req ref_wr_req resync_req status irq", "every cycle", 1'b1)

    // command and response fifos, clk side
    `LOADS(command_read, "u_command_fifo", "rd_bin rd_gray rd_empty u_wr_pointer_sync", "every cycle", 1'b1)
    `LOADS(response_write, "u_response_fifo", "wr_bin wr_gray wr_full u_rd_pointer_sync", "every cycle", 1'b1)
    `GATE(response_word0_gate, u_response_fifo, gated.word[0].u_storage_gate, "storage[0]")
    `GATE(response_word1_gate, u_response_fifo, gated.word[1].u_storage_gate, "storage[1]")

    // hclk side
    for (genvar entry = 0; entry < 8; entry++) begin : command_entry
        pim_load_count #(.CLOCK("hclk"), .UNIT("u_command_fifo"), .REGISTERS($sformatf("storage[%0d]", entry)),
                         .CONDITION($sformatf("wr_accept & wr_bin[2:0] == %0d", entry)))
            count (.clk(`HCLK), .load(`DUT.u_command_fifo.wr_accept & (`DUT.u_command_fifo.wr_bin[2:0] == entry)));
    end
    `HLOADS(command_write, "u_command_fifo", "wr_bin wr_gray wr_full wr_almost_full u_rd_pointer_sync", "every cycle", 1'b1)
    `HLOADS(response_read, "u_response_fifo", "rd_bin rd_gray rd_empty u_wr_pointer_sync", "every cycle", 1'b1)
    `HLOADS(ahb_read_data, "u_ahb_slave", "hrdata", "rst | resp_pop", `DUT.u_ahb_slave.rst | `DUT.u_ahb_slave.resp_pop)
    `HLOADS(ahb_control, "u_ahb_slave", "state hreadyout hresp word_addr irq u_irq_sync", "every cycle or on transfers", 1'b1)

    // sram ports
    `GATE(sram_align0_gate, u_align_buffer.u_ram0, u_clock_gate, "u_macro")
    `LOADS(sram_align0_enable, "u_align_buffer.u_ram0", "port enabled", "ram0_read | ram0_write", `DUT.u_align_buffer.ram0_read | `DUT.u_align_buffer.ram0_write)
    `LOADS(sram_align0_write, "u_align_buffer.u_ram0", "port writes", "ram0_write", `DUT.u_align_buffer.ram0_write)
    `LOADS(sram_align0_used, "u_align_buffer.u_ram0", "read data used", "read_stage[0] & read_available & ~read_bank",
           `DUT.u_align_buffer.read_stage[0] & `DUT.u_align_buffer.read_available & ~`DUT.u_align_buffer.read_bank)
    `GATE(sram_align1_gate, u_align_buffer.u_ram1, u_clock_gate, "u_macro")
    `LOADS(sram_align1_enable, "u_align_buffer.u_ram1", "port enabled", "ram1_read | ram1_write", `DUT.u_align_buffer.ram1_read | `DUT.u_align_buffer.ram1_write)
    `LOADS(sram_align1_write, "u_align_buffer.u_ram1", "port writes", "ram1_write", `DUT.u_align_buffer.ram1_write)
    `LOADS(sram_align1_used, "u_align_buffer.u_ram1", "read data used", "read_stage[0] & read_available & read_bank",
           `DUT.u_align_buffer.read_stage[0] & `DUT.u_align_buffer.read_available & `DUT.u_align_buffer.read_bank)
    `GATE(sram_pilot0_gate, u_pilot_buffer.u_ram0, u_clock_gate, "u_macro")
    `LOADS(sram_pilot0_enable, "u_pilot_buffer.u_ram0", "port enabled", "ram0_read | ram0_write", `DUT.u_pilot_buffer.ram0_read | `DUT.u_pilot_buffer.ram0_write)
    `LOADS(sram_pilot0_write, "u_pilot_buffer.u_ram0", "port writes", "ram0_write", `DUT.u_pilot_buffer.ram0_write)
    `LOADS(sram_pilot0_used, "u_pilot_buffer.u_ram0", "read data used", "read_pending & ~read_bank",
           `DUT.u_pilot_buffer.read_pending & ~`DUT.u_pilot_buffer.read_bank)
    `GATE(sram_pilot1_gate, u_pilot_buffer.u_ram1, u_clock_gate, "u_macro")
    `LOADS(sram_pilot1_enable, "u_pilot_buffer.u_ram1", "port enabled", "ram1_read | ram1_write", `DUT.u_pilot_buffer.ram1_read | `DUT.u_pilot_buffer.ram1_write)
    `LOADS(sram_pilot1_write, "u_pilot_buffer.u_ram1", "port writes", "ram1_write", `DUT.u_pilot_buffer.ram1_write)
    `LOADS(sram_pilot1_used, "u_pilot_buffer.u_ram1", "read data used", "read_pending & read_bank",
           `DUT.u_pilot_buffer.read_pending & `DUT.u_pilot_buffer.read_bank)

    // reset
    `LOADS(reset_clk, "pim_canceller", "rst_clk", "rst_clk", `DUT.rst_clk)

endmodule
