module pim_canceller #(
    parameter TAPS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire [127:0] tx_tdata,
    input  wire         tx_tuser,
    input  wire         tx_tvalid,
    output wire         tx_tready,

    input  wire [127:0] rx_tdata,
    input  wire [1:0]   rx_tuser,
    input  wire         rx_tlast,
    input  wire         rx_tvalid,
    output wire         rx_tready,

    output wire [127:0] fft_tdata,
    output wire [1:0]   fft_tuser,
    output wire         fft_tlast,
    output wire         fft_tvalid,
    input  wire         fft_tready,

    input  wire         ahb_hsel,
    input  wire [15:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         irq,

    input  wire         scan_en,
    input  wire         scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [8:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [8:0]   scan_out
);

    localparam COLUMNS = (TAPS + 1) / 2 + 1;
    localparam PIM_COEFS = 2 * TAPS;
    localparam AGES = TAPS + 1;

    // scan chains are stitched after synthesis
    assign scan_out = 9'd0;

    // resets
    wire rst_clk;
    wire rst_hclk;
    wire peer_rst_clk;
    wire peer_rst_hclk;

    pim_reset_sync u_clk_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst       (rst_clk)
    );

    pim_reset_sync u_hclk_reset_sync (
        .clk       (hclk),
        .rst_n     (hresetn),
        .scan_mode (scan_mode),
        .rst       (rst_hclk)
    );

    pim_sync u_peer_reset_sync_clk (
        .clk      (clk),
        .data_in  (~hresetn),
        .data_out (peer_rst_clk)
    );

    pim_sync u_peer_reset_sync_hclk (
        .clk      (hclk),
        .data_in  (~rst_n),
        .data_out (peer_rst_hclk)
    );

    // host interface
    wire        cmd_push;
    wire [46:0] cmd_write_data;
    wire        cmd_full;
    wire        cmd_almost_full;
    wire        cmd_pop;
    wire [46:0] cmd_read_data;
    wire        cmd_empty;
    wire        resp_push;
    wire [31:0] resp_write_data;
    wire        resp_full;
    wire        resp_pop;
    wire [31:0] resp_read_data;
    wire        resp_empty;
    wire        irq_clk;
    // verilator lint_off UNUSEDSIGNAL
    wire        resp_almost_full;
    // verilator lint_on UNUSEDSIGNAL

    pim_ahb_slave #(
        .TAPS (TAPS)
    ) u_ahb_slave (
        .hclk            (hclk),
        .rst             (rst_hclk),
        .peer_rst        (peer_rst_hclk),
        .hsel            (ahb_hsel),
        .haddr           (ahb_haddr),
        .htrans          (ahb_htrans),
        .hwrite          (ahb_hwrite),
        .hsize           (ahb_hsize),
        .hwdata          (ahb_hwdata),
        .hready          (ahb_hready),
        .hreadyout       (ahb_hreadyout),
        .hresp           (ahb_hresp),
        .hrdata          (ahb_hrdata),
        .cmd_push        (cmd_push),
        .cmd_data        (cmd_write_data),
        .cmd_full        (cmd_full),
        .cmd_almost_full (cmd_almost_full),
        .resp_pop        (resp_pop),
        .resp_data       (resp_read_data),
        .resp_empty      (resp_empty),
        .irq_in          (irq_clk),
        .irq             (irq)
    );

    pim_async_fifo #(
        .WIDTH      (47),
        .ADDR_WIDTH (3)
    ) u_command_fifo (
        .scan_en        (scan_en),
        .wr_clk         (hclk),
        .wr_rst         (rst_hclk),
        .wr_peer_rst    (peer_rst_hclk),
        .wr_en          (cmd_push),
        .wr_data        (cmd_write_data),
        .wr_full        (cmd_full),
        .wr_almost_full (cmd_almost_full),
        .rd_clk         (clk),
        .rd_rst         (rst_clk),
        .rd_peer_rst    (peer_rst_clk),
        .rd_en          (cmd_pop),
        .rd_data        (cmd_read_data),
        .rd_empty       (cmd_empty)
    );

    pim_async_fifo #(
        .WIDTH         (32),
        .ADDR_WIDTH    (1),
        .GATED_STORAGE (1)
    ) u_response_fifo (
        .scan_en        (scan_en),
        .wr_clk         (clk),
        .wr_rst         (rst_clk),
        .wr_peer_rst    (peer_rst_clk),
        .wr_en          (resp_push),
        .wr_data        (resp_write_data),
        .wr_full        (resp_full),
        .wr_almost_full (resp_almost_full),
        .rd_clk         (hclk),
        .rd_rst         (rst_hclk),
        .rd_peer_rst    (peer_rst_hclk),
        .rd_en          (resp_pop),
        .rd_data        (resp_read_data),
        .rd_empty       (resp_empty)
    );

    // register file
    wire        cfg_cancel_en;
    wire        cfg_clip_hold;
    wire        cfg_adapt_dmrs_en;
    wire        cfg_adapt_empty_en;
    wire [3:0]  cfg_step3;
    wire [3:0]  cfg_step5;
    wire [3:0]  cfg_step_ch;
    wire [3:0]  cfg_gain3;
    wire [3:0]  cfg_gain5;
    wire [8:0]  cfg_delay;
    wire        coef_clear_pending;
    wire        coef_clear_done;
    wire        resync_req;
    wire        ev_tx_overrun;
    wire        ev_tx_underrun;
    wire        ev_rx_framing;
    wire        ev_align_lost;
    wire        ev_rx_clipped;
    wire        coef_rd_req;
    wire [1:0]  coef_rd_branch;
    wire [3:0]  coef_rd_index;
    wire        coef_rd_valid;
    wire [17:0] coef_rd_i;
    wire [17:0] coef_rd_q;
    wire        pb_wr_req;
    wire        pb_wr_buf;
    wire [10:0] pb_wr_addr;
    wire [31:0] pb_wr_data;
    wire        pb_wr_ack;
    wire        ref_wr_req;
    wire        ref_wr_buf;
    wire        ref_wr_ready;
    wire [15:0] ref_wr_number;
    wire [6:0]  ecc_mask;
    wire [1:0]  ref_ready;
    wire [15:0] ref_number0;
    wire [15:0] ref_number1;
    wire        ref_active;
    wire [15:0] dmrs_count;
    wire        ev_ref_missing;
    wire        ev_ref_stale;
    wire        ev_active_write;
    wire        ev_ecc_corrected;
    wire        ev_ecc_uncorrectable;

    pim_registers #(
        .TAPS (TAPS)
    ) u_registers (
        .clk                  (clk),
        .rst                  (rst_clk),
        .scan_en              (scan_en),
        .cmd_empty            (cmd_empty),
        .cmd_data             (cmd_read_data),
        .cmd_pop              (cmd_pop),
        .resp_full            (resp_full),
        .resp_push            (resp_push),
        .resp_data            (resp_write_data),
        .cfg_cancel_en        (cfg_cancel_en),
        .cfg_clip_hold        (cfg_clip_hold),
        .cfg_adapt_dmrs_en    (cfg_adapt_dmrs_en),
        .cfg_adapt_empty_en   (cfg_adapt_empty_en),
        .cfg_step3            (cfg_step3),
        .cfg_step5            (cfg_step5),
        .cfg_step_ch          (cfg_step_ch),
        .cfg_gain3            (cfg_gain3),
        .cfg_gain5            (cfg_gain5),
        .cfg_delay            (cfg_delay),
        .coef_clear_pending   (coef_clear_pending),
        .coef_clear_done      (coef_clear_done),
        .resync_req           (resync_req),
        .ev_tx_overrun        (ev_tx_overrun),
        .ev_tx_underrun       (ev_tx_underrun),
        .ev_rx_framing        (ev_rx_framing),
        .ev_align_lost        (ev_align_lost),
        .ev_rx_clipped        (ev_rx_clipped),
        .coef_rd_req          (coef_rd_req),
        .coef_rd_branch       (coef_rd_branch),
        .coef_rd_index        (coef_rd_index),
        .coef_rd_valid        (coef_rd_valid),
        .coef_rd_i            (coef_rd_i),
        .coef_rd_q            (coef_rd_q),
        .pb_wr_req            (pb_wr_req),
        .pb_wr_buf            (pb_wr_buf),
        .pb_wr_addr           (pb_wr_addr),
        .pb_wr_data           (pb_wr_data),
        .pb_wr_ack            (pb_wr_ack),
        .ref_wr_req           (ref_wr_req),
        .ref_wr_buf           (ref_wr_buf),
        .ref_wr_ready         (ref_wr_ready),
        .ref_wr_number        (ref_wr_number),
        .ecc_mask             (ecc_mask),
        .ref_ready            (ref_ready),
        .ref_number0          (ref_number0),
        .ref_number1          (ref_number1),
        .ref_active           (ref_active),
        .dmrs_count           (dmrs_count),
        .ev_ref_missing       (ev_ref_missing),
        .ev_ref_stale         (ev_ref_stale),
        .ev_active_write      (ev_active_write),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .irq                  (irq_clk)
    );

    // pilot buffer
    wire        dmrs_start;
    wire        ref_ok;
    wire        ref_rd_req;
    wire [10:0] ref_rd_addr;
    wire [31:0] ref_rd_data;

    pim_pilot_buffer u_pilot_buffer (
        .clk                  (clk),
        .rst                  (rst_clk),
        .scan_en              (scan_en),
        .pb_wr_req            (pb_wr_req),
        .pb_wr_buf            (pb_wr_buf),
        .pb_wr_addr           (pb_wr_addr),
        .pb_wr_data           (pb_wr_data),
        .pb_wr_ack            (pb_wr_ack),
        .ref_wr_req           (ref_wr_req),
        .ref_wr_buf           (ref_wr_buf),
        .ref_wr_ready         (ref_wr_ready),
        .ref_wr_number        (ref_wr_number),
        .ecc_mask             (ecc_mask),
        .ref_ready            (ref_ready),
        .ref_number0          (ref_number0),
        .ref_number1          (ref_number1),
        .ref_active           (ref_active),
        .dmrs_count           (dmrs_count),
        .ev_ref_missing       (ev_ref_missing),
        .ev_ref_stale         (ev_ref_stale),
        .ev_active_write      (ev_active_write),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .dmrs_start           (dmrs_start),
        .ref_ok               (ref_ok),
        .ref_rd_req           (ref_rd_req),
        .ref_rd_addr          (ref_rd_addr),
        .ref_rd_data          (ref_rd_data)
    );

    // transmit path
    wire         tx_beat_valid;
    wire [127:0] tx_beat_data;
    wire         tx_beat_marker;
    wire         tx_beat_pop;
    wire         rd_req;
    wire         rd_symbol_start;
    wire [8:0]   rd_delay;
    wire         rd_valid;
    wire [127:0] rd_data;
    wire         rd_aligned;

    pim_tx_input u_tx_input (
        .clk            (clk),
        .rst            (rst_clk),
        .scan_en        (scan_en),
        .tx_tdata       (tx_tdata),
        .tx_tuser       (tx_tuser),
        .tx_tvalid      (tx_tvalid),
        .tx_tready      (tx_tready),
        .tx_beat_valid  (tx_beat_valid),
        .tx_beat_data   (tx_beat_data),
        .tx_beat_marker (tx_beat_marker),
        .tx_beat_pop    (tx_beat_pop)
    );

    pim_align_buffer u_align_buffer (
        .clk             (clk),
        .rst             (rst_clk),
        .scan_en         (scan_en),
        .tx_beat_valid   (tx_beat_valid),
        .tx_beat_data    (tx_beat_data),
        .tx_beat_marker  (tx_beat_marker),
        .tx_beat_pop     (tx_beat_pop),
        .rd_req          (rd_req),
        .rd_symbol_start (rd_symbol_start),
        .rd_delay        (rd_delay),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .rd_aligned      (rd_aligned),
        .resync_req      (resync_req),
        .ev_tx_overrun   (ev_tx_overrun),
        .ev_tx_underrun  (ev_tx_underrun),
        .ev_align_lost   (ev_align_lost)
    );

    // receive path
    wire         rx_beat_valid;
    wire [127:0] rx_beat_data;
    wire         rx_beat_cp;
    wire         rx_beat_dmrs;
    wire         rx_beat_last;
    wire         rx_beat_pop;

    pim_rx_input u_rx_input (
        .clk           (clk),
        .rst           (rst_clk),
        .scan_en       (scan_en),
        .rx_tdata      (rx_tdata),
        .rx_tuser      (rx_tuser),
        .rx_tlast      (rx_tlast),
        .rx_tvalid     (rx_tvalid),
        .rx_tready     (rx_tready),
        .rx_beat_valid (rx_beat_valid),
        .rx_beat_data  (rx_beat_data),
        .rx_beat_cp    (rx_beat_cp),
        .rx_beat_dmrs  (rx_beat_dmrs),
        .rx_beat_last  (rx_beat_last),
        .rx_beat_pop   (rx_beat_pop)
    );

    // beat schedule
    wire         ref_shift;
    wire [3:0]   gain3;
    wire [3:0]   gain5;
    wire         clear_valid;
    wire [1:0]   clear_branch;
    wire [1:0]   clear_slot;
    wire         mac_valid;
    wire [1:0]   mac_branch;
    wire [1:0]   mac_slot;
    wire         out_load;
    wire [127:0] out_data;
    wire [1:0]   out_tuser;
    wire         out_tlast;
    wire         out_cancel;
    wire         out_clip_hold;
    wire         out_pilot;
    wire         sum_valid;
    wire [1:0]   sum_branch;
    wire         beat_done;
    wire         upd_valid;
    wire [1:0]   upd_branch;
    wire [1:0]   upd_slot;
    wire         upd_pim;
    wire         upd_ch;
    wire [3:0]   upd_step3;
    wire [3:0]   upd_step5;
    wire [3:0]   upd_step_ch;

    pim_sequencer u_sequencer (
        .clk                (clk),
        .rst                (rst_clk),
        .scan_en            (scan_en),
        .rx_beat_valid      (rx_beat_valid),
        .rx_beat_data       (rx_beat_data),
        .rx_beat_cp         (rx_beat_cp),
        .rx_beat_dmrs       (rx_beat_dmrs),
        .rx_beat_last       (rx_beat_last),
        .rx_beat_pop        (rx_beat_pop),
        .cfg_cancel_en      (cfg_cancel_en),
        .cfg_clip_hold      (cfg_clip_hold),
        .cfg_adapt_dmrs_en  (cfg_adapt_dmrs_en),
        .cfg_adapt_empty_en (cfg_adapt_empty_en),
        .cfg_step3          (cfg_step3),
        .cfg_step5          (cfg_step5),
        .cfg_step_ch        (cfg_step_ch),
        .cfg_gain3          (cfg_gain3),
        .cfg_gain5          (cfg_gain5),
        .cfg_delay          (cfg_delay),
        .coef_clear_pending (coef_clear_pending),
        .coef_clear_done    (coef_clear_done),
        .resync_req         (resync_req),
        .ev_rx_framing      (ev_rx_framing),
        .rd_req             (rd_req),
        .rd_symbol_start    (rd_symbol_start),
        .rd_delay           (rd_delay),
        .rd_valid           (rd_valid),
        .rd_aligned         (rd_aligned),
        .dmrs_start         (dmrs_start),
        .ref_ok             (ref_ok),
        .ref_rd_req         (ref_rd_req),
        .ref_rd_addr        (ref_rd_addr),
        .ref_shift          (ref_shift),
        .gain3              (gain3),
        .gain5              (gain5),
        .clear_valid        (clear_valid),
        .clear_branch       (clear_branch),
        .clear_slot         (clear_slot),
        .mac_valid          (mac_valid),
        .mac_branch         (mac_branch),
        .mac_slot           (mac_slot),
        .out_load           (out_load),
        .out_data           (out_data),
        .out_tuser          (out_tuser),
        .out_tlast          (out_tlast),
        .out_cancel         (out_cancel),
        .out_clip_hold      (out_clip_hold),
        .out_pilot          (out_pilot),
        .sum_valid          (sum_valid),
        .sum_branch         (sum_branch),
        .beat_done          (beat_done),
        .upd_valid          (upd_valid),
        .upd_branch         (upd_branch),
        .upd_slot           (upd_slot),
        .upd_pim            (upd_pim),
        .upd_ch             (upd_ch),
        .upd_step3          (upd_step3),
        .upd_step5          (upd_step5),
        .upd_step_ch        (upd_step_ch)
    );

    // basis generator and tap histories
    wire        basis_valid;
    wire [1:0]  basis_branch;
    wire [15:0] b3_i;
    wire [15:0] b3_q;
    wire [15:0] b5_i;
    wire [15:0] b5_q;

    pim_basis u_basis (
        .clk          (clk),
        .rst          (rst_clk),
        .scan_en      (scan_en),
        .start        (rd_valid),
        .tx_data      (rd_data),
        .gain3        (gain3),
        .gain5        (gain5),
        .basis_valid  (basis_valid),
        .basis_branch (basis_branch),
        .b3_i         (b3_i),
        .b3_q         (b3_q),
        .b5_i         (b5_i),
        .b5_q         (b5_q)
    );

    wire [4*AGES*16-1:0] x3_i_all;
    wire [4*AGES*16-1:0] x3_q_all;
    wire [4*AGES*16-1:0] x5_i_all;
    wire [4*AGES*16-1:0] x5_q_all;
    wire [5*16-1:0]      ref_i_all;
    wire [5*16-1:0]      ref_q_all;
    wire [4:0]           recent_shift;

    pim_tap_history #(
        .TAPS (TAPS)
    ) u_tap_history (
        .clk          (clk),
        .rst          (rst_clk),
        .scan_en      (scan_en),
        .basis_valid  (basis_valid),
        .basis_branch (basis_branch),
        .b3_i         (b3_i),
        .b3_q         (b3_q),
        .b5_i         (b5_i),
        .b5_q         (b5_q),
        .ref_shift    (ref_shift),
        .ref_data     (ref_rd_data),
        .x3_i_all     (x3_i_all),
        .x3_q_all     (x3_q_all),
        .x5_i_all     (x5_i_all),
        .x5_q_all     (x5_q_all),
        .ref_i_all    (ref_i_all),
        .ref_q_all    (ref_q_all),
        .recent_shift (recent_shift)
    );

    // coefficient bank
    wire [COLUMNS-1:0]       wr_valid;
    wire [2*COLUMNS-1:0]     wr_branch;
    wire [2*COLUMNS-1:0]     wr_slot;
    wire [18*COLUMNS-1:0]    wr_i;
    wire [18*COLUMNS-1:0]    wr_q;
    wire [COLUMNS*16*18-1:0] coef_i_all;
    wire [COLUMNS*16*18-1:0] coef_q_all;

    pim_coefficient_bank #(
        .TAPS    (TAPS),
        .COLUMNS (COLUMNS)
    ) u_coefficient_bank (
        .clk            (clk),
        .rst            (rst_clk),
        .scan_en        (scan_en),
        .clear_valid    (clear_valid),
        .clear_branch   (clear_branch),
        .clear_slot     (clear_slot),
        .wr_valid       (wr_valid),
        .wr_branch      (wr_branch),
        .wr_slot        (wr_slot),
        .wr_i           (wr_i),
        .wr_q           (wr_q),
        .coef_i_all     (coef_i_all),
        .coef_q_all     (coef_q_all),
        .coef_rd_req    (coef_rd_req),
        .coef_rd_branch (coef_rd_branch),
        .coef_rd_index  (coef_rd_index),
        .coef_rd_valid  (coef_rd_valid),
        .coef_rd_i      (coef_rd_i),
        .coef_rd_q      (coef_rd_q)
    );

    // mac and update columns
    wire [40*COLUMNS-1:0] acc_i_all;
    wire [40*COLUMNS-1:0] acc_q_all;
    wire [7:0]            err_i;
    wire [7:0]            err_q;

    genvar c;
    genvar b;
    genvar k;

    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : column
            wire [16*16-1:0] tap_i;
            wire [16*16-1:0] tap_q;
            wire [16*16-1:0] shifted_tap_i;
            wire [16*16-1:0] shifted_tap_q;
            wire [15:0]      slot_step;
            wire [3:0]       slot_write;
            wire             upd_shifted;

            for (k = 0; k < 4; k = k + 1) begin : slot
                if (c == COLUMNS - 1) begin : channel
                    assign slot_step[4*k +: 4] = upd_step_ch;
                    assign slot_write[k] = upd_ch;
                    for (b = 0; b < 4; b = b + 1) begin : branch
                        assign tap_i[16*(4*b+k) +: 16] = ref_i_all[16*k +: 16];
                        assign tap_q[16*(4*b+k) +: 16] = ref_q_all[16*k +: 16];
                        assign shifted_tap_i[16*(4*b+k) +: 16] = ref_i_all[16*(k+1) +: 16];
                        assign shifted_tap_q[16*(4*b+k) +: 16] = ref_q_all[16*(k+1) +: 16];
                    end
                end else if (4 * c + k < TAPS) begin : third
                    assign slot_step[4*k +: 4] = upd_step3;
                    assign slot_write[k] = upd_pim;
                    for (b = 0; b < 4; b = b + 1) begin : branch
                        assign tap_i[16*(4*b+k) +: 16] = x3_i_all[16*(b*AGES + 4*c+k) +: 16];
                        assign tap_q[16*(4*b+k) +: 16] = x3_q_all[16*(b*AGES + 4*c+k) +: 16];
                        assign shifted_tap_i[16*(4*b+k) +: 16] = x3_i_all[16*(b*AGES + 4*c+k+1) +: 16];
                        assign shifted_tap_q[16*(4*b+k) +: 16] = x3_q_all[16*(b*AGES + 4*c+k+1) +: 16];
                    end
                end else if (4 * c + k < PIM_COEFS) begin : fifth
                    assign slot_step[4*k +: 4] = upd_step5;
                    assign slot_write[k] = upd_pim;
                    for (b = 0; b < 4; b = b + 1) begin : branch
                        assign tap_i[16*(4*b+k) +: 16] = x5_i_all[16*(b*AGES + 4*c+k-TAPS) +: 16];
                        assign tap_q[16*(4*b+k) +: 16] = x5_q_all[16*(b*AGES + 4*c+k-TAPS) +: 16];
                        assign shifted_tap_i[16*(4*b+k) +: 16] = x5_i_all[16*(b*AGES + 4*c+k-TAPS+1) +: 16];
                        assign shifted_tap_q[16*(4*b+k) +: 16] = x5_q_all[16*(b*AGES + 4*c+k-TAPS+1) +: 16];
                    end
                end else begin : unused
                    assign slot_step[4*k +: 4] = 4'd0;
                    assign slot_write[k] = 1'b0;
                    for (b = 0; b < 4; b = b + 1) begin : branch
                        assign tap_i[16*(4*b+k) +: 16] = 16'd0;
                        assign tap_q[16*(4*b+k) +: 16] = 16'd0;
                        assign shifted_tap_i[16*(4*b+k) +: 16] = 16'd0;
                        assign shifted_tap_q[16*(4*b+k) +: 16] = 16'd0;
                    end
                end
            end

            if (c == COLUMNS - 1) begin : reference_age
                assign upd_shifted = recent_shift[4];
            end else begin : basis_age
                assign upd_shifted = recent_shift[{1'b0, upd_branch}];
            end

            pim_mac_column u_mac_column (
                .clk          (clk),
                .rst          (rst_clk),
                .mac_valid    (mac_valid),
                .mac_branch   (mac_branch),
                .mac_slot     (mac_slot),
                .coef_i_words (coef_i_all[c*16*18 +: 16*18]),
                .coef_q_words (coef_q_all[c*16*18 +: 16*18]),
                .tap_i_words  (tap_i),
                .tap_q_words  (tap_q),
                .acc_i        (acc_i_all[40*c +: 40]),
                .acc_q        (acc_q_all[40*c +: 40])
            );

            pim_update_column u_update_column (
                .clk                 (clk),
                .rst                 (rst_clk),
                .scan_en             (scan_en),
                .upd_valid           (upd_valid),
                .upd_branch          (upd_branch),
                .upd_slot            (upd_slot),
                .upd_shifted         (upd_shifted),
                .slot_write          (slot_write),
                .slot_step           (slot_step),
                .err_i               (err_i),
                .err_q               (err_q),
                .tap_i_words         (tap_i),
                .tap_q_words         (tap_q),
                .shifted_tap_i_words (shifted_tap_i),
                .shifted_tap_q_words (shifted_tap_q),
                .coef_i_words        (coef_i_all[c*16*18 +: 16*18]),
                .coef_q_words        (coef_q_all[c*16*18 +: 16*18]),
                .wr_valid            (wr_valid[c]),
                .wr_branch           (wr_branch[2*c +: 2]),
                .wr_slot             (wr_slot[2*c +: 2]),
                .wr_i                (wr_i[18*c +: 18]),
                .wr_q                (wr_q[18*c +: 18])
            );
        end
    endgenerate

    // canceller output
    pim_output #(
        .COLUMNS (COLUMNS)
    ) u_output (
        .clk        (clk),
        .rst        (rst_clk),
        .scan_en    (scan_en),
        .out_load   (out_load),
        .out_data   (out_data),
        .out_tuser  (out_tuser),
        .out_tlast  (out_tlast),
        .out_cancel (out_cancel),
        .out_clip_hold (out_clip_hold),
        .out_pilot  (out_pilot),
        .sum_valid  (sum_valid),
        .sum_branch (sum_branch),
        .acc_i_all  (acc_i_all),
        .acc_q_all  (acc_q_all),
        .err_i      (err_i),
        .err_q      (err_q),
        .fft_tdata  (fft_tdata),
        .fft_tuser  (fft_tuser),
        .fft_tlast  (fft_tlast),
        .fft_tvalid (fft_tvalid),
        .fft_tready (fft_tready),
        .beat_done  (beat_done),
        .rx_clipped (ev_rx_clipped)
    );

endmodule
