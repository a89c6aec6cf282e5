// -----------------------------------------------------------------------------
// host_if.v  Host Ethernet interface, register bus and reports
// -----------------------------------------------------------------------------

`default_nettype none

// Unwritten source identification, replaced in the bitstream after routing
`ifndef SOURCE_COMMIT
`define SOURCE_COMMIT 32'hFFFFFFFF
`endif
`ifndef SOURCE_DIRTY
`define SOURCE_DIRTY 1'b1
`endif

module host_if #(
    parameter [31:0] SOURCE_COMMIT = `SOURCE_COMMIT,
    parameter [0:0]  SOURCE_DIRTY  = `SOURCE_DIRTY
) (
    input  wire         clk_ctrl,
    input  wire         rst_ctrl,
    input  wire         clk_proc,
    input  wire         rst_proc,
    input  wire         clk_eth_rx,
    input  wire         rst_eth_rx,
    input  wire         clk_eth_tx,
    input  wire         clk_eth_txc,
    input  wire         rst_eth_tx,
    input  wire         clk_link_l,
    input  wire         rst_link_l,
    input  wire         clk_link_r,
    input  wire         rst_link_r,

    input  wire         rgmii_rx_ctl,
    input  wire [3:0]   rgmii_rxd,
    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd,
    output wire         mdc,
    output wire         mdio_o,
    output wire         mdio_oe,
    input  wire         mdio_i,

    input  wire         pll_locked,
    input  wire         link_l_running,
    input  wire         link_l_up,
    input  wire         link_r_running,
    input  wire         link_r_up,
    input  wire         pps_valid,
    input  wire         holdover,

    output wire         engine_enable,
    output wire [2:0]   align_enable,
    output wire [1:0]   slot_setting,
    output wire [15:0]  epoch_slot,
    input  wire [15:0]  slot_number,

    output wire         commit_valid,
    output wire [15:0]  commit_slot,
    input  wire         commit_pending,
    input  wire         active_bank,

    output wire         ta_confirm_valid,
    output wire [8:0]   ta_confirm_user,
    output wire [7:0]   ta_confirm_sequence,
    output wire [15:0]  ta_confirm_slot,
    output wire         ta_cancel_valid,
    output wire [8:0]   ta_cancel_user,
    output wire [7:0]   ta_cancel_sequence,
    output wire         user_release_valid,
    output wire [8:0]   user_release_user,

    output wire [15:0]  detect_threshold,
    output wire [16:0]  ta_step_threshold,

    output wire         timebase_we,
    output wire         timebase_re,
    output wire [3:0]   timebase_addr,
    output wire [31:0]  timebase_wdata,
    input  wire [31:0]  timebase_rdata,

    input  wire [13:0]  count_inc,

    input  wire         report_valid,
    input  wire [255:0] report_data,

    output wire         tbl_we,
    output wire [15:0]  tbl_addr,
    output wire [31:0]  tbl_wdata,
    output wire         tbl_bank,

    output wire         link_l_reg_req,
    output wire         link_l_reg_we,
    output wire [7:0]   link_l_reg_addr,
    output wire [31:0]  link_l_reg_wdata,
    input  wire         link_l_reg_ack,
    input  wire         link_l_reg_error,
    input  wire [31:0]  link_l_reg_rdata,
    output wire         link_r_reg_req,
    output wire         link_r_reg_we,
    output wire [7:0]   link_r_reg_addr,
    output wire [31:0]  link_r_reg_wdata,
    input  wire         link_r_reg_ack,
    input  wire         link_r_reg_error,
    input  wire [31:0]  link_r_reg_rdata
);

    localparam [2:0] OK          = 3'd0;
    localparam [2:0] BAD_ADDRESS = 3'd3;

    // =========================================================================
    // Receive path (eth_rx)
    // =========================================================================

    wire        rx_dv;
    wire        rx_er;
    wire [7:0]  rx_data;
    wire [47:0] rx_engine_mac;
    wire        rx_fifo_push;
    wire [35:0] rx_fifo_word;
    wire [9:0]  rx_fifo_free;
    wire        rx_fifo_in_reset;
    wire        rx_accepted, rx_error, rx_dropped;

    wire        data_loadn, data_move, data_direction;
    wire        control_loadn, control_move, control_direction;
    wire        probe_above;
    wire        start_valid, start_phase, frame_end, frame_sfd, rx_swapped;
    wire        fcs_done, fcs_good;
    wire        capture_locked, capture_retrain;
    wire [31:0] capture_status;

    rgmii_rx rx_pins (
        .clk               (clk_eth_rx),
        .rst               (rst_eth_rx),
        .rx_ctl_pin        (rgmii_rx_ctl),
        .rxd_pin           (rgmii_rxd),
        .data_loadn        (data_loadn),
        .data_move         (data_move),
        .data_direction    (data_direction),
        .control_loadn     (control_loadn),
        .control_move      (control_move),
        .control_direction (control_direction),
        .probe_above       (probe_above),
        .rx_dv             (rx_dv),
        .rx_er             (rx_er),
        .rx_data           (rx_data),
        .start_valid       (start_valid),
        .start_phase       (start_phase),
        .frame_end         (frame_end),
        .frame_sfd         (frame_sfd),
        .swapped           (rx_swapped)
    );

    rgmii_rx_train rx_training (
        .clk               (clk_eth_rx),
        .rst               (rst_eth_rx),
        .start_valid       (start_valid),
        .start_phase       (start_phase),
        .frame_end         (frame_end),
        .frame_sfd         (frame_sfd),
        .swapped           (rx_swapped),
        .fcs_done          (fcs_done),
        .fcs_good          (fcs_good),
        .data_loadn        (data_loadn),
        .data_move         (data_move),
        .data_direction    (data_direction),
        .control_loadn     (control_loadn),
        .control_move      (control_move),
        .control_direction (control_direction),
        .probe_above       (probe_above),
        .locked            (capture_locked),
        .retrain           (capture_retrain),
        .status            (capture_status)
    );

    mac_rx receive_mac (
        .clk            (clk_eth_rx),
        .rst            (rst_eth_rx),
        .rx_dv          (rx_dv),
        .rx_er          (rx_er),
        .rx_data        (rx_data),
        .engine_mac     (rx_engine_mac),
        .capture_locked (capture_locked),
        .fifo_valid     (rx_fifo_push),
        .fifo_data      (rx_fifo_word),
        .fifo_free      (rx_fifo_free),
        .fifo_in_reset  (rx_fifo_in_reset),
        .frame_accepted (rx_accepted),
        .frame_error    (rx_error),
        .frame_dropped  (rx_dropped),
        .fcs_done       (fcs_done),
        .fcs_good       (fcs_good)
    );

    // Capture state into ctrl. The hold register is reloaded only when the
    // last copy has been acknowledged, so ctrl samples it while it is still,
    // and it is reloaded on every round trip, so either reset alone heals.
    reg  [31:0] capture_hold;
    reg         capture_request;
    wire        capture_acknowledged;

    always @(posedge clk_eth_rx) begin
        if (rst_eth_rx) begin
            capture_hold    <= 32'd0;
            capture_request <= 1'b0;
        end else if (capture_request == capture_acknowledged) begin
            capture_hold    <= capture_status;
            capture_request <= !capture_request;
        end
    end

    // =========================================================================
    // Receive frame FIFO (eth_rx -> ctrl)
    // =========================================================================

    wire        request_valid;
    wire [35:0] request_word;
    wire        request_pop;
    wire        rx_fifo_ready_unused;
    wire [9:0]  rx_fifo_level_unused;
    wire        request_in_reset;

    async_fifo #(
        .WIDTH          (36),
        .ADDR_WIDTH     (9),
        .RAM_STYLE      ("block"),
        .LOCAL_WR_RESET (1)
    ) rx_fifo (
        .wr_clk      (clk_eth_rx),
        .wr_rst      (rst_eth_rx),
        .wr_valid    (rx_fifo_push),
        .wr_ready    (rx_fifo_ready_unused),
        .wr_data     (rx_fifo_word),
        .wr_free     (rx_fifo_free),
        .wr_in_reset (rx_fifo_in_reset),
        .rd_clk      (clk_ctrl),
        .rd_rst      (rst_ctrl),
        .rd_valid    (request_valid),
        .rd_ready    (request_pop),
        .rd_data     (request_word),
        .rd_level    (rx_fifo_level_unused),
        .rd_in_reset (request_in_reset)
    );

    // Frame events, at most one per frame
    wire ctrl_rx_accepted, ctrl_rx_error, ctrl_rx_dropped;

    sync_pulse accepted_crossing (
        .src_clk (clk_eth_rx), .src_rst (rst_eth_rx), .src_pulse (rx_accepted),
        .dst_clk (clk_ctrl),   .dst_rst (rst_ctrl),   .dst_pulse (ctrl_rx_accepted));

    sync_pulse error_crossing (
        .src_clk (clk_eth_rx), .src_rst (rst_eth_rx), .src_pulse (rx_error),
        .dst_clk (clk_ctrl),   .dst_rst (rst_ctrl),   .dst_pulse (ctrl_rx_error));

    sync_pulse rx_dropped_crossing (
        .src_clk (clk_eth_rx), .src_rst (rst_eth_rx), .src_pulse (rx_dropped),
        .dst_clk (clk_ctrl),   .dst_rst (rst_ctrl),   .dst_pulse (ctrl_rx_dropped));

    wire ctrl_retrain;

    sync_pulse retrain_crossing (
        .src_clk (clk_eth_rx), .src_rst (rst_eth_rx), .src_pulse (capture_retrain),
        .dst_clk (clk_ctrl),   .dst_rst (rst_ctrl),   .dst_pulse (ctrl_retrain));

    // Capture state handshake, ctrl side
    wire        capture_request_sync;
    reg         capture_acknowledge;
    reg  [31:0] ctrl_capture;

    sync_bits #(.WIDTH(1)) capture_request_synchronizer (
        .clk (clk_ctrl),
        .rst (rst_ctrl),
        .d   (capture_request),
        .q   (capture_request_sync)
    );

    always @(posedge clk_ctrl) begin
        if (rst_ctrl) begin
            capture_acknowledge <= 1'b0;
            ctrl_capture        <= 32'd0;
        end else if (capture_request_sync != capture_acknowledge) begin
            capture_acknowledge <= capture_request_sync;
            ctrl_capture        <= capture_hold;
        end
    end

    sync_bits #(.WIDTH(1)) capture_acknowledge_synchronizer (
        .clk (clk_eth_rx),
        .rst (rst_eth_rx),
        .d   (capture_acknowledge),
        .q   (capture_acknowledged)
    );

    // An eth_rx reset clears the source toggles, which can look like one more
    // event. The same reset holds the receive FIFO in reset for longer than
    // the toggle takes to cross, so events are delayed two cycles and those
    // seen during a FIFO reset are discarded.
    reg [3:0] rx_events_delayed;
    reg [3:0] rx_events;

    always @(posedge clk_ctrl) begin
        rx_events_delayed <= {ctrl_retrain, ctrl_rx_dropped, ctrl_rx_error, ctrl_rx_accepted};
        rx_events         <= rx_events_delayed & {4{!request_in_reset}};
    end

    // =========================================================================
    // Command parser and register bus (ctrl)
    // =========================================================================

    wire        resp_push;
    wire [35:0] resp_word;
    wire [9:0]  resp_free;
    wire        resp_write_in_reset;
    wire        frame_done;
    wire        reg_req, reg_we, reg_ack;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata, reg_rdata;
    wire [2:0]  reg_status;
    wire        request_bad;

    cmd_parser parser (
        .clk           (clk_ctrl),
        .rst           (rst_ctrl),
        .rx_in_reset   (request_in_reset),
        .rx_valid      (request_valid),
        .rx_data       (request_word),
        .rx_pop        (request_pop),
        .resp_valid    (resp_push),
        .resp_data     (resp_word),
        .resp_free     (resp_free),
        .resp_in_reset (resp_write_in_reset),
        .frame_done    (frame_done),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_status    (reg_status),
        .reg_rdata     (reg_rdata),
        .request_bad   (request_bad)
    );

    // Status levels from other domains
    wire [8:0] status_levels;

    sync_bits #(.WIDTH(9)) status_synchronizer (
        .clk (clk_ctrl),
        .rst (rst_ctrl),
        .d   ({commit_pending, active_bank, holdover, pps_valid, link_r_up,
               link_r_running, link_l_up, link_l_running, pll_locked}),
        .q   (status_levels)
    );

    wire [47:0] engine_mac, host_mac;
    wire        mac_write;
    wire        proc_req, proc_we, proc_ack;
    wire [15:0] proc_addr;
    wire [31:0] proc_wdata, proc_rdata;
    wire [2:0]  proc_status;

    reg_bus #(
        .SOURCE_COMMIT (SOURCE_COMMIT),
        .SOURCE_DIRTY  (SOURCE_DIRTY)
    ) registers (
        .clk               (clk_ctrl),
        .rst               (rst_ctrl),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_status        (reg_status),
        .reg_rdata         (reg_rdata),
        .status_levels     (status_levels),
        .commit_pending    (status_levels[8]),
        .active_bank       (status_levels[7]),
        .link_l_running    (status_levels[1]),
        .link_r_running    (status_levels[3]),
        .engine_mac        (engine_mac),
        .host_mac          (host_mac),
        .mac_write         (mac_write),
        .rx_frame_accepted (rx_events[0]),
        .rx_frame_error    (rx_events[1]),
        .rx_frame_dropped  (rx_events[2]),
        .rx_capture        (ctrl_capture),
        .rx_capture_retrain(rx_events[3]),
        .request_bad       (request_bad),
        .tbl_we            (tbl_we),
        .tbl_addr          (tbl_addr),
        .tbl_wdata         (tbl_wdata),
        .tbl_bank          (tbl_bank),
        .mdc               (mdc),
        .mdio_o            (mdio_o),
        .mdio_oe           (mdio_oe),
        .mdio_i            (mdio_i),
        .clk_proc          (clk_proc),
        .rst_proc          (rst_proc),
        .proc_req          (proc_req),
        .proc_we           (proc_we),
        .proc_addr         (proc_addr),
        .proc_wdata        (proc_wdata),
        .proc_ack          (proc_ack),
        .proc_status       (proc_status),
        .proc_rdata        (proc_rdata),
        .clk_link_l        (clk_link_l),
        .rst_link_l        (rst_link_l),
        .link_l_req        (link_l_reg_req),
        .link_l_we         (link_l_reg_we),
        .link_l_addr       (link_l_reg_addr),
        .link_l_wdata      (link_l_reg_wdata),
        .link_l_ack        (link_l_reg_ack),
        .link_l_status     (link_l_reg_error ? BAD_ADDRESS : OK),
        .link_l_rdata      (link_l_reg_rdata),
        .clk_link_r        (clk_link_r),
        .rst_link_r        (rst_link_r),
        .link_r_req        (link_r_reg_req),
        .link_r_we         (link_r_reg_we),
        .link_r_addr       (link_r_reg_addr),
        .link_r_wdata      (link_r_reg_wdata),
        .link_r_ack        (link_r_reg_ack),
        .link_r_status     (link_r_reg_error ? BAD_ADDRESS : OK),
        .link_r_rdata      (link_r_reg_rdata)
    );

    config_cross #(.WIDTH(48), .RESET_VALUE(48'h025354410001)) rx_mac_crossing (
        .src_clk    (clk_ctrl),
        .src_rst    (rst_ctrl),
        .src_update (mac_write),
        .src_data   (engine_mac),
        .dst_clk    (clk_eth_rx),
        .dst_rst    (rst_eth_rx),
        .dst_data   (rx_engine_mac)
    );

    // =========================================================================
    // Processing-domain registers and report queue (proc)
    // =========================================================================

    wire [15:0] flush_us;
    wire        flush_us_write;
    wire        report_ready;
    wire        report_write_in_reset;
    wire        report_push = report_valid && report_ready;
    wire        report_drop = report_valid && !report_ready;

    proc_regs proc_registers (
        .clk                (clk_proc),
        .rst                (rst_proc),
        .bus_req            (proc_req),
        .bus_we             (proc_we),
        .bus_addr           (proc_addr),
        .bus_wdata          (proc_wdata),
        .bus_ack            (proc_ack),
        .bus_status         (proc_status),
        .bus_rdata          (proc_rdata),
        .engine_enable      (engine_enable),
        .align_enable       (align_enable),
        .slot_setting       (slot_setting),
        .epoch_slot         (epoch_slot),
        .flush_us           (flush_us),
        .flush_us_write     (flush_us_write),
        .slot_number        (slot_number),
        .commit_valid       (commit_valid),
        .commit_slot        (commit_slot),
        .commit_pending     (commit_pending),
        .active_bank        (active_bank),
        .ta_confirm_valid   (ta_confirm_valid),
        .ta_confirm_user    (ta_confirm_user),
        .ta_confirm_sequence(ta_confirm_sequence),
        .ta_confirm_slot    (ta_confirm_slot),
        .ta_cancel_valid    (ta_cancel_valid),
        .ta_cancel_user     (ta_cancel_user),
        .ta_cancel_sequence (ta_cancel_sequence),
        .user_release_valid (user_release_valid),
        .user_release_user  (user_release_user),
        .detect_threshold   (detect_threshold),
        .ta_step_threshold  (ta_step_threshold),
        .timebase_we        (timebase_we),
        .timebase_re        (timebase_re),
        .timebase_addr      (timebase_addr),
        .timebase_wdata     (timebase_wdata),
        .timebase_rdata     (timebase_rdata),
        .count_inc          ({count_inc, report_drop, report_push})
    );

    // Dropped-report count for batch headers, restarted with the FIFO
    reg [15:0] dropped_count;
    reg [15:0] dropped_gray;
    reg        dropped_event;

    always @(posedge clk_proc) begin
        dropped_event <= report_drop && !report_write_in_reset;
        if (rst_proc || report_write_in_reset) begin
            dropped_count <= 16'd0;
            dropped_gray  <= 16'd0;
        end else if (dropped_event && dropped_count != 16'hFFFF) begin
            dropped_count <= dropped_count + 1'b1;
            dropped_gray  <= (dropped_count + 1'b1) ^ ((dropped_count + 1'b1) >> 1);
        end
    end

    // =========================================================================
    // Transmit FIFOs (ctrl -> eth_tx, proc -> eth_tx)
    // =========================================================================

    wire        resp_valid;
    wire [35:0] resp_data;
    wire        resp_pop;
    wire        resp_read_in_reset;
    wire        resp_ready_unused;
    wire [9:0]  resp_level_unused;

    async_fifo #(
        .WIDTH      (36),
        .ADDR_WIDTH (9),
        .RAM_STYLE  ("block")
    ) response_fifo (
        .wr_clk      (clk_ctrl),
        .wr_rst      (rst_ctrl),
        .wr_valid    (resp_push),
        .wr_ready    (resp_ready_unused),
        .wr_data     (resp_word),
        .wr_free     (resp_free),
        .wr_in_reset (resp_write_in_reset),
        .rd_clk      (clk_eth_tx),
        .rd_rst      (rst_eth_tx),
        .rd_valid    (resp_valid),
        .rd_ready    (resp_pop),
        .rd_data     (resp_data),
        .rd_level    (resp_level_unused),
        .rd_in_reset (resp_read_in_reset)
    );

    // Completed response frames, counted after their last word is written
    reg [8:0] frames_written;
    reg [8:0] frames_written_gray;

    always @(posedge clk_ctrl) begin
        if (rst_ctrl || resp_write_in_reset) begin
            frames_written      <= 9'd0;
            frames_written_gray <= 9'd0;
        end else if (frame_done) begin
            frames_written      <= frames_written + 1'b1;
            frames_written_gray <= (frames_written + 1'b1) ^ ((frames_written + 1'b1) >> 1);
        end
    end

    wire [8:0] tx_frames_written;
    wire [8:0] tx_frames_gray_unused;

    gray_sync #(.WIDTH(9)) frames_crossing (
        .dst_clk    (clk_eth_tx),
        .dst_rst    (rst_eth_tx | resp_read_in_reset),
        .src_gray   (frames_written_gray),
        .dst_gray   (tx_frames_gray_unused),
        .dst_binary (tx_frames_written)
    );

    wire         report_fifo_valid;
    wire [255:0] report_fifo_data;
    wire [9:0]   report_fifo_level;
    wire         report_fifo_in_reset;
    wire         report_fifo_pop;
    wire [9:0]   report_free_unused;

    // The framer takes a report every 32 or more cycles, so the paced read
    // costs nothing, and the eight blocks need not sit beside the framer
    async_fifo #(
        .WIDTH          (256),
        .ADDR_WIDTH     (9),
        .RAM_STYLE      ("block"),
        .OUTPUT_REG     (1),
        .PACED_READ     (1),
        .LOCAL_WR_RESET (1),
        .LOCAL_RD_RESET (1),
        .SPLIT_RD_RESET (1)
    ) report_fifo (
        .wr_clk      (clk_proc),
        .wr_rst      (rst_proc),
        .wr_valid    (report_valid),
        .wr_ready    (report_ready),
        .wr_data     (report_data),
        .wr_free     (report_free_unused),
        .wr_in_reset (report_write_in_reset),
        .rd_clk      (clk_eth_tx),
        .rd_rst      (rst_eth_tx),
        .rd_valid    (report_fifo_valid),
        .rd_ready    (report_fifo_pop),
        .rd_data     (report_fifo_data),
        .rd_level    (report_fifo_level),
        .rd_in_reset (report_fifo_in_reset)
    );

    wire [15:0] tx_dropped;
    wire [15:0] tx_dropped_gray_unused;

    gray_sync #(.WIDTH(16)) dropped_crossing (
        .dst_clk    (clk_eth_tx),
        .dst_rst    (rst_eth_tx | report_fifo_in_reset),
        .src_gray   (dropped_gray),
        .dst_gray   (tx_dropped_gray_unused),
        .dst_binary (tx_dropped)
    );

    // =========================================================================
    // Transmit path (eth_tx)
    // =========================================================================

    wire [95:0] tx_macs;
    wire [15:0] tx_flush_us;

    config_cross #(.WIDTH(96), .RESET_VALUE({48'h025354410001, 48'hFFFFFFFFFFFF})) tx_mac_crossing (
        .src_clk    (clk_ctrl),
        .src_rst    (rst_ctrl),
        .src_update (mac_write),
        .src_data   ({engine_mac, host_mac}),
        .dst_clk    (clk_eth_tx),
        .dst_rst    (rst_eth_tx),
        .dst_data   (tx_macs)
    );

    config_cross #(.WIDTH(16), .RESET_VALUE(16'd100)) flush_crossing (
        .src_clk    (clk_proc),
        .src_rst    (rst_proc),
        .src_update (flush_us_write),
        .src_data   (flush_us),
        .dst_clk    (clk_eth_tx),
        .dst_rst    (rst_eth_tx),
        .dst_data   (tx_flush_us)
    );

    wire       batch_ready, batch_chosen, batch_take, batch_last, batch_abort;
    wire [7:0] batch_byte;

    report_framer framer (
        .clk           (clk_eth_tx),
        .rst           (rst_eth_tx),
        .fifo_valid    (report_fifo_valid),
        .fifo_data     (report_fifo_data),
        .fifo_level    (report_fifo_level),
        .fifo_in_reset (report_fifo_in_reset),
        .fifo_pop      (report_fifo_pop),
        .flush_us      (tx_flush_us),
        .dropped       (tx_dropped),
        .batch_ready   (batch_ready),
        .batch_chosen  (batch_chosen),
        .byte_take     (batch_take),
        .byte_data     (batch_byte),
        .byte_last     (batch_last),
        .byte_abort    (batch_abort)
    );

    wire       frame_valid, frame_last, frame_abort, frame_ready;
    wire [7:0] frame_byte;

    tx_arbiter arbiter (
        .clk                 (clk_eth_tx),
        .rst                 (rst_eth_tx),
        .engine_mac          (tx_macs[95:48]),
        .host_mac            (tx_macs[47:0]),
        .resp_valid          (resp_valid),
        .resp_data           (resp_data),
        .resp_in_reset       (resp_read_in_reset),
        .resp_frames_written (tx_frames_written),
        .resp_pop            (resp_pop),
        .batch_ready         (batch_ready),
        .batch_chosen        (batch_chosen),
        .batch_take          (batch_take),
        .batch_byte          (batch_byte),
        .batch_last          (batch_last),
        .batch_abort         (batch_abort),
        .out_valid           (frame_valid),
        .out_data            (frame_byte),
        .out_last            (frame_last),
        .out_abort           (frame_abort),
        .out_ready           (frame_ready)
    );

    wire       tx_en;
    wire [7:0] tx_data;

    mac_tx transmit_mac (
        .clk      (clk_eth_tx),
        .rst      (rst_eth_tx),
        .in_valid (frame_valid),
        .in_data  (frame_byte),
        .in_last  (frame_last),
        .in_abort (frame_abort),
        .in_ready (frame_ready),
        .tx_en    (tx_en),
        .tx_data  (tx_data)
    );

    rgmii_tx tx_pins (
        .clk        (clk_eth_tx),
        .txc_clk    (clk_eth_txc),
        .tx_en      (tx_en),
        .tx_data    (tx_data),
        .txc_pin    (rgmii_txc),
        .tx_ctl_pin (rgmii_tx_ctl),
        .txd_pin    (rgmii_txd)
    );

endmodule

`default_nettype wire
