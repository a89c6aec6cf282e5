// -----------------------------------------------------------------------------
// top.v  Timing-advance and SINR engine top level
// -----------------------------------------------------------------------------

`default_nettype none

module top (
    input  wire        clk_osc_25,
    input  wire        pps_in,
    input  wire        link_l_clk,
    input  wire        link_l_frame,
    input  wire [11:0] link_l_data,
    input  wire        link_r_clk,
    input  wire        link_r_frame,
    input  wire [11:0] link_r_data,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio
);

    // =========================================================================
    // Clocks
    // =========================================================================

    wire clk_ctrl = clk_osc_25;
    wire clk_proc;
    wire clk_eth_tx;
    wire clk_eth_txc;
    wire clk_eth_rx;
    wire clk_link_l;
    wire clk_link_r;
    wire pll_lock;
    wire pll_clkos3;
    wire pll_intlock;
    wire pll_refclk;
    wire pll_clkintfb;

    // VCO 500 MHz, CLKOP 100 MHz for proc, CLKOS 125 MHz for eth_tx.
    // CLKOS2 is eth_tx one VCO period (2 ns, a quarter period) later and
    // clocks only the RGMII TXC output, which the PHY takes centred.
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (4),
        .CLKOP_DIV    (5),
        .CLKOS_DIV    (4),
        .CLKOS2_DIV   (4),
        .CLKOP_CPHASE (4),
        .CLKOS_CPHASE (3),
        .CLKOS2_CPHASE(4),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS2_ENABLE("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) u_pll (
        .CLKI         (clk_osc_25),
        .CLKFB        (clk_proc),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_proc),
        .CLKOS        (clk_eth_tx),
        .CLKOS2       (clk_eth_txc),
        .CLKOS3       (pll_clkos3),
        .LOCK         (pll_lock),
        .INTLOCK      (pll_intlock),
        .REFCLK       (pll_refclk),
        .CLKINTFB     (pll_clkintfb)
    );

    // RXC has no clock-capable pin in its bank. It is delayed by the whole
    // DELAYG range so that the receive taps reach an eye at the top of the
    // pin plan's insertion. The buffer and the route from the delay cell are
    // fixed before routing by flow/fix_rxc_route.py.
    wire rxc_delayed;

    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (127)
    ) u_rxc_delay (
        .A (rgmii_rxc),
        .Z (rxc_delayed)
    );

    DCCA u_rxc_buffer (
        .CLKI (rxc_delayed),
        .CE   (1'b1),
        .CLKO (clk_eth_rx)
    );

    // =========================================================================
    // Resets
    // =========================================================================

    wire rst_ctrl_request;
    wire rst_proc_request;
    wire rst_eth_tx_request;
    wire rst_eth_rx_request;
    wire rst_link_l_request;
    wire rst_link_r_request;
    wire pll_locked;

    reset_seq u_reset_seq (
        .clk                (clk_ctrl),
        .pll_lock           (pll_lock),
        .clk_link_l         (clk_link_l),
        .clk_link_r         (clk_link_r),
        .rst_ctrl_request   (rst_ctrl_request),
        .rst_proc_request   (rst_proc_request),
        .rst_eth_tx_request (rst_eth_tx_request),
        .rst_eth_rx_request (rst_eth_rx_request),
        .rst_link_l_request (rst_link_l_request),
        .rst_link_r_request (rst_link_r_request),
        .pll_locked         (pll_locked)
    );

    wire rst_ctrl;
    wire rst_proc;
    wire rst_eth_tx;
    wire rst_eth_rx;
    wire rst_link_l;
    wire rst_link_r;

    reset_sync u_rst_ctrl   (.clk(clk_ctrl),   .rst_request(rst_ctrl_request),   .rst(rst_ctrl));
    reset_sync u_rst_proc   (.clk(clk_proc),   .rst_request(rst_proc_request),   .rst(rst_proc));
    reset_sync u_rst_eth_tx (.clk(clk_eth_tx), .rst_request(rst_eth_tx_request), .rst(rst_eth_tx));
    reset_sync u_rst_eth_rx (.clk(clk_eth_rx), .rst_request(rst_eth_rx_request), .rst(rst_eth_rx));
    reset_sync u_rst_link_l (.clk(clk_link_l), .rst_request(rst_link_l_request), .rst(rst_link_l));
    reset_sync u_rst_link_r (.clk(clk_link_r), .rst_request(rst_link_r_request), .rst(rst_link_r));

    // ---- Reset copies per unit -----------------------------------------------

    // One synchronizer output cannot reach every unit of a domain within a
    // cycle, so each unit gets its own two-stage copy that the placer can put
    // next to it. Every copy of a domain releases in the same cycle.
    wire rst_proc_link_l;
    wire rst_proc_link_r;
    wire rst_proc_align;
    wire rst_proc_map;
    wire rst_proc_acc;
    wire rst_proc_estimator;
    wire rst_proc_loop;
    wire rst_proc_timebase;
    wire rst_proc_host;
    wire [3:0] rst_proc_lane;
    wire rst_link_l_core;
    wire rst_link_l_host;
    wire rst_link_r_core;
    wire rst_link_r_host;

    reset_sync #(.STAGES(2)) u_rst_proc_link_l    (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_link_l));
    reset_sync #(.STAGES(2)) u_rst_proc_link_r    (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_link_r));
    reset_sync #(.STAGES(2)) u_rst_proc_align     (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_align));
    reset_sync #(.STAGES(2)) u_rst_proc_lane0     (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_lane[0]));
    reset_sync #(.STAGES(2)) u_rst_proc_lane1     (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_lane[1]));
    reset_sync #(.STAGES(2)) u_rst_proc_lane2     (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_lane[2]));
    reset_sync #(.STAGES(2)) u_rst_proc_lane3     (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_lane[3]));
    reset_sync #(.STAGES(2)) u_rst_proc_map       (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_map));
    reset_sync #(.STAGES(2)) u_rst_proc_acc       (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_acc));
    reset_sync #(.STAGES(2)) u_rst_proc_estimator (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_estimator));
    reset_sync #(.STAGES(2)) u_rst_proc_loop      (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_loop));
    reset_sync #(.STAGES(2)) u_rst_proc_timebase  (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_timebase));
    reset_sync #(.STAGES(2)) u_rst_proc_host      (.clk(clk_proc),   .rst_request(rst_proc),   .rst(rst_proc_host));
    reset_sync #(.STAGES(2)) u_rst_link_l_core    (.clk(clk_link_l), .rst_request(rst_link_l), .rst(rst_link_l_core));
    reset_sync #(.STAGES(2)) u_rst_link_l_host    (.clk(clk_link_l), .rst_request(rst_link_l), .rst(rst_link_l_host));
    reset_sync #(.STAGES(2)) u_rst_link_r_core    (.clk(clk_link_r), .rst_request(rst_link_r), .rst(rst_link_r_core));
    reset_sync #(.STAGES(2)) u_rst_link_r_host    (.clk(clk_link_r), .rst_request(rst_link_r), .rst(rst_link_r_host));

    // =========================================================================
    // Timebase
    // =========================================================================

    wire [1:0]   slot_setting;
    wire [15:0]  epoch_slot;
    wire         timebase_we;
    wire         timebase_re;
    wire [3:0]   timebase_addr;
    wire [31:0]  timebase_wdata;
    wire [31:0]  timebase_rdata;
    wire         steer_valid;
    wire signed [15:0] steer_error;
    wire [31:0]  tick;
    wire [31:0]  tick_gray;
    wire [15:0]  slot;
    wire         slot_start;
    wire [31:0]  slot_tick;
    wire [1:0]   slot_setting_q;
    wire [16:0]  slot_length;
    wire [63:0]  period_count;
    wire         step;
    wire         step_notice;
    wire [15:0]  notice_slot;
    wire         holdover;
    wire         pps_valid;
    wire         engine_enable;

    timebase u_timebase (
        .clk            (clk_proc),
        .rst            (rst_proc_timebase),
        .pps_in         (pps_in),
        .slot_setting   (slot_setting),
        .epoch_slot     (epoch_slot),
        .engine_enable  (engine_enable),
        .reg_we         (timebase_we),
        .reg_addr       (timebase_addr),
        .reg_wdata      (timebase_wdata),
        .reg_rdata      (timebase_rdata),
        .steer_valid    (steer_valid),
        .steer_error    (steer_error),
        .tick           (tick),
        .tick_gray      (tick_gray),
        .slot           (slot),
        .slot_start     (slot_start),
        .slot_tick      (slot_tick),
        .slot_setting_q (slot_setting_q),
        .slot_length    (slot_length),
        .period_count   (period_count),
        .step           (step),
        .step_notice    (step_notice),
        .notice_slot    (notice_slot),
        .holdover       (holdover),
        .pps_valid      (pps_valid)
    );

    // =========================================================================
    // Links
    // =========================================================================

    wire         link_l_data_push;
    wire         link_l_data_credit;
    wire [47:0]  link_l_data_word;
    wire [12:0]  link_l_data_level;
    wire         link_l_record_push;
    wire         link_l_record_credit;
    wire         link_l_record_crc_ok;
    wire         link_l_record_overflow;
    wire [15:0]  link_l_record_slot;
    wire [5:0]   link_l_record_index;
    wire [10:0]  link_l_record_n;
    wire [1:0]   link_l_record_comb;
    wire [15:0]  link_l_record_win_offset;
    wire [32:0]  link_l_record_stamp;
    wire         link_l_event_push;
    wire         link_l_event_credit;
    wire [15:0]  link_l_event_slot;
    wire [5:0]   link_l_event_index;
    wire [32:0]  link_l_event_stamp;
    wire         link_l_fifo_in_reset;
    wire         link_l_running;
    wire         link_l_trained;
    wire         link_l_frame_locked;
    wire         link_l_up;
    wire         link_l_reg_req;
    wire         link_l_reg_we;
    wire [7:0]   link_l_reg_addr;
    wire [31:0]  link_l_reg_wdata;
    wire         link_l_reg_ack;
    wire [31:0]  link_l_reg_rdata;
    wire         link_l_reg_error;

    link_rx u_link_l (
        .lvds_clk          (link_l_clk),
        .lvds_frame        (link_l_frame),
        .lvds_data         (link_l_data),
        .link_clk          (clk_link_l),
        .rst_link          (rst_link_l_core),
        .reg_req           (link_l_reg_req),
        .reg_we            (link_l_reg_we),
        .reg_addr          (link_l_reg_addr),
        .reg_wdata         (link_l_reg_wdata),
        .reg_ack           (link_l_reg_ack),
        .reg_rdata         (link_l_reg_rdata),
        .reg_error         (link_l_reg_error),
        .clk_proc          (clk_proc),
        .rst_proc          (rst_proc_link_l),
        .tick_gray         (tick_gray),
        .data_push         (link_l_data_push),
        .data_credit       (link_l_data_credit),
        .data_word         (link_l_data_word),
        .data_level        (link_l_data_level),
        .record_push       (link_l_record_push),
        .record_credit     (link_l_record_credit),
        .record_crc_ok     (link_l_record_crc_ok),
        .record_overflow   (link_l_record_overflow),
        .record_slot       (link_l_record_slot),
        .record_index      (link_l_record_index),
        .record_n          (link_l_record_n),
        .record_comb       (link_l_record_comb),
        .record_win_offset (link_l_record_win_offset),
        .record_stamp      (link_l_record_stamp),
        .event_push        (link_l_event_push),
        .event_credit      (link_l_event_credit),
        .event_slot        (link_l_event_slot),
        .event_index       (link_l_event_index),
        .event_stamp       (link_l_event_stamp),
        .fifo_in_reset     (link_l_fifo_in_reset),
        .clock_running     (link_l_running),
        .trained           (link_l_trained),
        .frame_locked      (link_l_frame_locked),
        .link_up           (link_l_up)
    );

    wire         link_r_data_push;
    wire         link_r_data_credit;
    wire [47:0]  link_r_data_word;
    wire [12:0]  link_r_data_level;
    wire         link_r_record_push;
    wire         link_r_record_credit;
    wire         link_r_record_crc_ok;
    wire         link_r_record_overflow;
    wire [15:0]  link_r_record_slot;
    wire [5:0]   link_r_record_index;
    wire [10:0]  link_r_record_n;
    wire [1:0]   link_r_record_comb;
    wire [15:0]  link_r_record_win_offset;
    wire [32:0]  link_r_record_stamp;
    wire         link_r_event_push;
    wire         link_r_event_credit;
    wire [15:0]  link_r_event_slot;
    wire [5:0]   link_r_event_index;
    wire [32:0]  link_r_event_stamp;
    wire         link_r_fifo_in_reset;
    wire         link_r_running;
    wire         link_r_trained;
    wire         link_r_frame_locked;
    wire         link_r_up;
    wire         link_r_reg_req;
    wire         link_r_reg_we;
    wire [7:0]   link_r_reg_addr;
    wire [31:0]  link_r_reg_wdata;
    wire         link_r_reg_ack;
    wire [31:0]  link_r_reg_rdata;
    wire         link_r_reg_error;

    link_rx u_link_r (
        .lvds_clk          (link_r_clk),
        .lvds_frame        (link_r_frame),
        .lvds_data         (link_r_data),
        .link_clk          (clk_link_r),
        .rst_link          (rst_link_r_core),
        .reg_req           (link_r_reg_req),
        .reg_we            (link_r_reg_we),
        .reg_addr          (link_r_reg_addr),
        .reg_wdata         (link_r_reg_wdata),
        .reg_ack           (link_r_reg_ack),
        .reg_rdata         (link_r_reg_rdata),
        .reg_error         (link_r_reg_error),
        .clk_proc          (clk_proc),
        .rst_proc          (rst_proc_link_r),
        .tick_gray         (tick_gray),
        .data_push         (link_r_data_push),
        .data_credit       (link_r_data_credit),
        .data_word         (link_r_data_word),
        .data_level        (link_r_data_level),
        .record_push       (link_r_record_push),
        .record_credit     (link_r_record_credit),
        .record_crc_ok     (link_r_record_crc_ok),
        .record_overflow   (link_r_record_overflow),
        .record_slot       (link_r_record_slot),
        .record_index      (link_r_record_index),
        .record_n          (link_r_record_n),
        .record_comb       (link_r_record_comb),
        .record_win_offset (link_r_record_win_offset),
        .record_stamp      (link_r_record_stamp),
        .event_push        (link_r_event_push),
        .event_credit      (link_r_event_credit),
        .event_slot        (link_r_event_slot),
        .event_index       (link_r_event_index),
        .event_stamp       (link_r_event_stamp),
        .fifo_in_reset     (link_r_fifo_in_reset),
        .clock_running     (link_r_running),
        .trained           (link_r_trained),
        .frame_locked      (link_r_frame_locked),
        .link_up           (link_r_up)
    );

    // =========================================================================
    // Symbol alignment
    // =========================================================================

    wire [2:0]   align_enable;
    wire         lane_valid;
    wire         lane_frame_b;
    wire [9:0]   lane_pos;
    wire [5:0]   lane_index;
    wire         lane_bank;
    wire [10:0]  lane_n;
    wire [23:0]  lane_sample_0;
    wire [23:0]  lane_sample_1;
    wire [23:0]  lane_sample_2;
    wire [23:0]  lane_sample_3;
    wire [31:0]  desc_p0;
    wire [31:0]  desc_d1;
    wire [31:0]  desc_d2;
    wire         order_valid;
    wire         order_ready;
    wire [72:0]  order_data;
    wire         release_start;
    wire         release_end;
    wire [1:0]   release_lost;
    wire         item_done;
    wire         item_bank;
    wire         flush_due;
    wire         flush_sized;
    wire         acc_ready;
    wire         commit_valid;
    wire [15:0]  commit_slot;
    wire         commit_pending;
    wire         active_bank;
    wire         tbl_we;
    wire [15:0]  tbl_addr;
    wire [31:0]  tbl_wdata;
    wire         tbl_bank;
    wire [1:0]   link_l_state;
    wire [1:0]   link_r_state;
    wire [7:0]   align_count_inc;
    wire         align_count_overflow;

    symbol_align u_symbol_align (
        .clk                         (clk_proc),
        .rst                         (rst_proc_align),
        .clk_ctrl                    (clk_ctrl),
        .link_l_record_push           (link_l_record_push),
        .link_l_record_sent           ({link_l_record_overflow, link_l_record_crc_ok,
                                        link_l_record_slot, link_l_record_index, link_l_record_n,
                                        link_l_record_comb, link_l_record_win_offset,
                                        link_l_record_stamp}),
        .link_l_record_credit         (link_l_record_credit),
        .link_l_event_push            (link_l_event_push),
        .link_l_event_sent            ({link_l_event_slot, link_l_event_index, link_l_event_stamp}),
        .link_l_event_credit          (link_l_event_credit),
        .link_l_data_push             (link_l_data_push),
        .link_l_data_sent             (link_l_data_word),
        .link_l_data_credit           (link_l_data_credit),
        .link_l_reset_sent            (link_l_fifo_in_reset),
        .link_l_up                    (link_l_up),
        .link_l_running               (link_l_running),
        .link_l_enable                (align_enable[1]),
        .link_r_record_push           (link_r_record_push),
        .link_r_record_sent           ({link_r_record_overflow, link_r_record_crc_ok,
                                        link_r_record_slot, link_r_record_index, link_r_record_n,
                                        link_r_record_comb, link_r_record_win_offset,
                                        link_r_record_stamp}),
        .link_r_record_credit         (link_r_record_credit),
        .link_r_event_push            (link_r_event_push),
        .link_r_event_sent            ({link_r_event_slot, link_r_event_index, link_r_event_stamp}),
        .link_r_event_credit          (link_r_event_credit),
        .link_r_data_push             (link_r_data_push),
        .link_r_data_sent             (link_r_data_word),
        .link_r_data_credit           (link_r_data_credit),
        .link_r_reset_sent            (link_r_fifo_in_reset),
        .link_r_up                    (link_r_up),
        .link_r_running               (link_r_running),
        .link_r_enable                (align_enable[2]),
        .engine_enable               (align_enable[0]),
        .tick                        (tick),
        .slot                        (slot),
        .slot_tick                   (slot_tick),
        .slot_length                 (slot_length),
        .grid_step                   (step),
        .holdover                    (holdover),
        .steer_valid                 (steer_valid),
        .steer_error                 (steer_error),
        .lane_valid                  (lane_valid),
        .lane_frame_b                (lane_frame_b),
        .lane_pos                    (lane_pos),
        .lane_index                  (lane_index),
        .lane_bank                   (lane_bank),
        .lane_n                      (lane_n),
        .lane_sample_0               (lane_sample_0),
        .lane_sample_1               (lane_sample_1),
        .lane_sample_2               (lane_sample_2),
        .lane_sample_3               (lane_sample_3),
        .desc_p0                     (desc_p0),
        .desc_d1                     (desc_d1),
        .desc_d2                     (desc_d2),
        .order_valid                 (order_valid),
        .order_ready                 (order_ready),
        .order_data                  (order_data),
        .release_start               (release_start),
        .release_end                 (release_end),
        .release_lost                (release_lost),
        .item_done                   (item_done),
        .item_bank                   (item_bank),
        .flush_due                   (flush_due),
        .flush_sized                 (flush_sized),
        .acc_ready                   (acc_ready),
        .commit_valid                (commit_valid),
        .commit_slot                 (commit_slot),
        .commit_pending              (commit_pending),
        .active_bank                 (active_bank),
        .tbl_we                      (tbl_we),
        .tbl_addr                    (tbl_addr),
        .tbl_wdata                   (tbl_wdata),
        .tbl_bank                    (tbl_bank),
        .link_l_state                (link_l_state),
        .link_r_state                (link_r_state),
        .count_inc                   (align_count_inc),
        .count_overflow              (align_count_overflow)
    );

    // =========================================================================
    // Lanes
    // =========================================================================

    wire [3:0]   sum_valid;
    wire [9:0]   sum_t      [0:3];
    wire [5:0]   sum_index  [0:3];
    wire [3:0]   sum_bank;
    wire [36:0]  lane_sum   [0:3];
    wire [23:0]  lane_sample [0:3];

    assign lane_sample[0] = lane_sample_0;
    assign lane_sample[1] = lane_sample_1;
    assign lane_sample[2] = lane_sample_2;
    assign lane_sample[3] = lane_sample_3;

    genvar lane_number;
    generate
        for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : g_lane
            lane u_lane (
                .clk          (clk_proc),
                .rst          (rst_proc_lane[lane_number]),
                .lane_valid   (lane_valid),
                .lane_frame_b (lane_frame_b),
                .lane_pos     (lane_pos),
                .lane_index   (lane_index),
                .lane_bank    (lane_bank),
                .lane_n       (lane_n),
                .lane_sample  (lane_sample[lane_number]),
                .desc_p0      (desc_p0),
                .desc_d1      (desc_d1),
                .desc_d2      (desc_d2),
                .sum_valid    (sum_valid[lane_number]),
                .sum_t        (sum_t[lane_number]),
                .sum_index    (sum_index[lane_number]),
                .sum_bank     (sum_bank[lane_number]),
                .lane_sum     (lane_sum[lane_number])
            );
        end
    endgenerate

    // =========================================================================
    // Window map, accumulator and estimator
    // =========================================================================

    wire         ta_confirm_valid;
    wire [8:0]   ta_confirm_user;
    wire [7:0]   ta_confirm_sequence;
    wire [15:0]  ta_confirm_slot;
    wire         ta_cancel_valid;
    wire [8:0]   ta_cancel_user;
    wire [7:0]   ta_cancel_sequence;
    wire         map_confirm_valid;
    wire [8:0]   map_confirm_user;
    wire [15:0]  map_confirm_slot;
    wire         map_cancel_valid;
    wire [8:0]   map_cancel_user;
    wire         user_release_valid;
    wire [8:0]   user_release_user;
    wire         upd_valid;
    wire [8:0]   upd_user;
    wire [5:0]   upd_block;
    wire [35:0]  upd_power;
    wire         upd_restart;
    wire         upd_last;
    wire [3:0]   upd_row;
    wire         upd_batch_end;
    wire         meta_valid;
    wire [3:0]   meta_row;
    wire [152:0] meta_data;
    wire [10:0]  meta_n_min;
    wire [5:0]   meta_target;
    wire         meta_enable;
    wire [1:0]   map_count_inc;

    window_map u_window_map (
        .clk                (clk_proc),
        .rst                (rst_proc_map),
        .clk_ctrl           (clk_ctrl),
        .tbl_we             (tbl_we),
        .tbl_addr           (tbl_addr),
        .tbl_wdata          (tbl_wdata),
        .tbl_bank           (tbl_bank),
        .order_valid        (order_valid),
        .order_ready        (order_ready),
        .order_data         (order_data),
        .release_start      (release_start),
        .release_end        (release_end),
        .release_lost       (release_lost),
        .item_done          (item_done),
        .item_bank          (item_bank),
        .flush_due          (flush_due),
        .flush_sized        (flush_sized),
        .sum_valid          (sum_valid[0]),
        .sum_t              (sum_t[0]),
        .lane_sum_0         (lane_sum[0]),
        .lane_sum_1         (lane_sum[1]),
        .lane_sum_2         (lane_sum[2]),
        .lane_sum_3         (lane_sum[3]),
        .slot               (slot),
        .slot_start         (slot_start),
        .period_count       (period_count),
        .grid_step          (step),
        .step_notice        (step_notice),
        .notice_slot        (notice_slot),
        // Commands reach window_map only once ta_loop has checked their
        // sequence. The cancel port carries a release, which clears a restart
        // confirmed before it in ta_loop's own order. A host cancel never
        // reaches it, because ta_loop accepts one only while window_map holds
        // no restart for that user.
        .ta_confirm_valid   (map_confirm_valid),
        .ta_confirm_user    (map_confirm_user),
        .ta_confirm_slot    (map_confirm_slot),
        .ta_cancel_valid    (map_cancel_valid),
        .ta_cancel_user     (map_cancel_user),
        .user_release_valid (user_release_valid),
        .user_release_user  (user_release_user),
        .upd_valid          (upd_valid),
        .upd_user           (upd_user),
        .upd_block          (upd_block),
        .upd_power          (upd_power),
        .upd_restart        (upd_restart),
        .upd_last           (upd_last),
        .upd_row            (upd_row),
        .upd_batch_end      (upd_batch_end),
        .meta_valid         (meta_valid),
        .meta_row           (meta_row),
        .meta_data          (meta_data),
        .meta_n_min         (meta_n_min),
        .meta_target        (meta_target),
        .meta_enable        (meta_enable),
        .count_inc          (map_count_inc)
    );

    wire         emit_valid;
    wire [3:0]   emit_row;
    wire [5:0]   emit_block;
    wire [35:0]  emit_value;
    wire         emit_batch_end;

    profile_acc u_profile_acc (
        .clk            (clk_proc),
        .rst            (rst_proc_acc),
        .acc_ready      (acc_ready),
        .upd_valid      (upd_valid),
        .upd_user       (upd_user),
        .upd_block      (upd_block),
        .upd_power      (upd_power),
        .upd_restart    (upd_restart),
        .upd_last       (upd_last),
        .upd_row        (upd_row),
        .upd_batch_end  (upd_batch_end),
        .emit_valid     (emit_valid),
        .emit_row       (emit_row),
        .emit_block     (emit_block),
        .emit_value     (emit_value),
        .emit_batch_end (emit_batch_end)
    );

    wire         est_valid;
    wire         est_ready;
    wire [255:0] est_data;
    wire [5:0]   est_target;
    wire         est_enable;
    wire         est_overrun;
    wire [15:0]  detect_threshold;
    wire [16:0]  ta_step_threshold;

    estimator u_estimator (
        .clk              (clk_proc),
        .rst              (rst_proc_estimator),
        .emit_valid       (emit_valid),
        .emit_row         (emit_row),
        .emit_block       (emit_block),
        .emit_value       (emit_value),
        .emit_batch_end   (emit_batch_end),
        .meta_valid       (meta_valid),
        .meta_row         (meta_row),
        .meta_data        (meta_data),
        .meta_n_min       (meta_n_min),
        .meta_target      (meta_target),
        .meta_enable      (meta_enable),
        .detect_threshold (detect_threshold),
        .est_valid        (est_valid),
        .est_ready        (est_ready),
        .est_data         (est_data),
        .est_target       (est_target),
        .est_enable       (est_enable),
        .est_overrun      (est_overrun)
    );

    // =========================================================================
    // Timing loop
    // =========================================================================

    wire         report_valid;
    wire [255:0] report_data;
    wire [1:0]   loop_count_inc;

    ta_loop u_ta_loop (
        .clk                 (clk_proc),
        .rst                 (rst_proc_loop),
        .est_valid           (est_valid),
        .est_ready           (est_ready),
        .est_data            (est_data),
        .est_target          (est_target),
        .est_enable          (est_enable),
        .step_threshold      (ta_step_threshold),
        .ta_confirm_valid    (ta_confirm_valid),
        .ta_confirm_user     (ta_confirm_user),
        .ta_confirm_sequence (ta_confirm_sequence),
        .ta_confirm_slot     (ta_confirm_slot),
        .ta_cancel_valid     (ta_cancel_valid),
        .ta_cancel_user      (ta_cancel_user),
        .ta_cancel_sequence  (ta_cancel_sequence),
        .user_release_valid  (user_release_valid),
        .user_release_user   (user_release_user),
        .slot                (slot),
        .map_confirm_valid   (map_confirm_valid),
        .map_confirm_user    (map_confirm_user),
        .map_confirm_slot    (map_confirm_slot),
        .map_cancel_valid    (map_cancel_valid),
        .map_cancel_user     (map_cancel_user),
        .report_valid        (report_valid),
        .report_data         (report_data),
        .count_inc           (loop_count_inc)
    );

    // =========================================================================
    // Host interface
    // =========================================================================

    wire mdio_o;
    wire mdio_oe;

    host_if u_host_if (
        .clk_ctrl           (clk_ctrl),
        .rst_ctrl           (rst_ctrl),
        .clk_proc           (clk_proc),
        .rst_proc           (rst_proc_host),
        .clk_eth_rx         (clk_eth_rx),
        .rst_eth_rx         (rst_eth_rx),
        .clk_eth_tx         (clk_eth_tx),
        .clk_eth_txc        (clk_eth_txc),
        .rst_eth_tx         (rst_eth_tx),
        .clk_link_l         (clk_link_l),
        .rst_link_l         (rst_link_l_host),
        .clk_link_r         (clk_link_r),
        .rst_link_r         (rst_link_r_host),
        .rgmii_rx_ctl       (rgmii_rx_ctl),
        .rgmii_rxd          (rgmii_rxd),
        .rgmii_txc          (rgmii_txc),
        .rgmii_tx_ctl       (rgmii_tx_ctl),
        .rgmii_txd          (rgmii_txd),
        .mdc                (mdc),
        .mdio_o             (mdio_o),
        .mdio_oe            (mdio_oe),
        .mdio_i             (mdio),
        .pll_locked         (pll_locked),
        .link_l_running     (link_l_running),
        .link_l_up          (link_l_up),
        .link_r_running     (link_r_running),
        .link_r_up          (link_r_up),
        .pps_valid          (pps_valid),
        .holdover           (holdover),
        .engine_enable      (engine_enable),
        .align_enable       (align_enable),
        .slot_setting       (slot_setting),
        .epoch_slot         (epoch_slot),
        .slot_number        (slot),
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
        .count_inc          ({align_count_overflow, loop_count_inc, est_overrun, map_count_inc,
                              align_count_inc}),
        .report_valid       (report_valid),
        .report_data        (report_data),
        .tbl_we             (tbl_we),
        .tbl_addr           (tbl_addr),
        .tbl_wdata          (tbl_wdata),
        .tbl_bank           (tbl_bank),
        .link_l_reg_req     (link_l_reg_req),
        .link_l_reg_we      (link_l_reg_we),
        .link_l_reg_addr    (link_l_reg_addr),
        .link_l_reg_wdata   (link_l_reg_wdata),
        .link_l_reg_ack     (link_l_reg_ack),
        .link_l_reg_error   (link_l_reg_error),
        .link_l_reg_rdata   (link_l_reg_rdata),
        .link_r_reg_req     (link_r_reg_req),
        .link_r_reg_we      (link_r_reg_we),
        .link_r_reg_addr    (link_r_reg_addr),
        .link_r_reg_wdata   (link_r_reg_wdata),
        .link_r_reg_ack     (link_r_reg_ack),
        .link_r_reg_error   (link_r_reg_error),
        .link_r_reg_rdata   (link_r_reg_rdata)
    );

    assign mdio = mdio_oe ? mdio_o : 1'bz;

    // =========================================================================
    // Unused outputs
    // =========================================================================

    // Lanes run in lockstep, so only lane 0's tags are read downstream
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = ^{timebase_re, slot_setting_q, link_l_state, link_r_state,
                    link_l_data_level, link_l_trained, link_l_frame_locked,
                    link_r_data_level, link_r_trained, link_r_frame_locked,
                    pll_clkos3, pll_intlock, pll_refclk, pll_clkintfb,
                    sum_valid[3:1], sum_t[1], sum_t[2], sum_t[3],
                    sum_index[0], sum_index[1], sum_index[2], sum_index[3], sum_bank};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
