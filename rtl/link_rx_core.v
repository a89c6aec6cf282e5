// -----------------------------------------------------------------------------
// link_rx_core.v  Link receiver fabric logic behind the deserializers
// -----------------------------------------------------------------------------

`default_nettype none

module link_rx_core #(
    parameter TAP_BUDGET      = 4096,
    parameter DATA_ADDR_WIDTH = 12,
    parameter CREDITS         = 16
) (
    input  wire        link_clk,
    input  wire [51:0] raw,
    output wire        delay_loadn,
    output wire [12:0] delay_move,
    output wire        delay_direction,

    input  wire        rst_link,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        reg_error,

    input  wire        clk_proc,
    input  wire        rst_proc,
    input  wire [31:0] tick_gray,

    output wire        data_push,
    input  wire        data_credit,
    output wire [47:0] data_word,
    output wire [DATA_ADDR_WIDTH:0] data_level,

    output wire        record_push,
    input  wire        record_credit,
    output wire        record_crc_ok,
    output wire        record_overflow,
    output wire [15:0] record_slot,
    output wire [5:0]  record_index,
    output wire [10:0] record_n,
    output wire [1:0]  record_comb,
    output wire [15:0] record_win_offset,
    output wire [32:0] record_stamp,

    output wire        event_push,
    input  wire        event_credit,
    output wire [15:0] event_slot,
    output wire [5:0]  event_index,
    output wire [32:0] event_stamp,

    output reg         fifo_in_reset,
    output reg         clock_running,
    output wire        trained,
    output wire        frame_locked,
    output wire        link_up
);

    localparam PAIRS = 13;

    // =========================================================================
    // Deskew and deframer
    // =========================================================================

    wire [4*PAIRS-1:0] aligned;
    wire [7*PAIRS-1:0] pair_tap;
    wire [4*PAIRS-1:0] pair_offset;
    wire [8*PAIRS-1:0] pair_width;
    wire               link_trained, training, training_pass;
    wire               register_retrain, relock;

    link_deskew #(
        .PAIRS      (PAIRS),
        .TAP_BUDGET (TAP_BUDGET)
    ) deskew (
        .clk             (link_clk),
        .rst             (rst_link),
        .retrain         (register_retrain | relock),
        .raw             (raw),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .aligned         (aligned),
        .trained         (link_trained),
        .training        (training),
        .training_pass   (training_pass),
        .pair_tap        (pair_tap),
        .pair_offset     (pair_offset),
        .pair_width      (pair_width)
    );

    wire [31:0] link_tick;
    wire [31:0] link_tick_gray_unused;

    // The 32-bit decode takes three stages, two more than the stamp latency
    // was set for. The tick advances once per proc cycle and the link clock
    // runs at the same rate, so a lead of two counts keeps the stamp as it was.
    gray_sync #(.WIDTH(32), .LEAD(2)) tick_crossing (
        .dst_clk    (link_clk),
        .dst_rst    (rst_link),
        .src_gray   (tick_gray),
        .dst_gray   (link_tick_gray_unused),
        .dst_binary (link_tick)
    );

    wire        push_data, push_record, push_event;
    wire        commit_record;
    wire [47:0] write_data;
    wire [84:0] write_record;
    wire [54:0] write_event;
    wire [6:0]  record_free, event_free;
    wire        symbol_wr_reset, event_wr_reset;
    wire        crc_error, header_error, ra_symbol, overflow_drop, aborted_symbol;
    wire        symbol_kept, symbol_lost;
    wire        link_frame_locked, link_link_up;

    // FIFO write status into the deframer, registered. The FIFO logic sits by
    // its block RAMs and the deframer by the pins, so no path may run from one
    // back to the other within a cycle. The one-cycle lag is covered by the
    // room margin and by the FIFO reset lasting at least two cycles.
    reg         write_blocked;
    reg  [6:0]  write_record_free, write_event_free;

    always @(posedge link_clk) begin
        write_blocked     <= symbol_wr_reset | event_wr_reset;
        write_record_free <= record_free;
        write_event_free  <= event_free;
    end

    link_deframer deframer (
        .clk            (link_clk),
        .rst            (rst_link),
        .enable         (link_trained),
        .aligned        (aligned),
        .tick           (link_tick),
        .data_push      (push_data),
        .data_word      (write_data),
        .record_push    (push_record),
        .record_commit  (commit_record),
        .record         (write_record),
        .record_free    (write_record_free),
        .event_push     (push_event),
        .event_data     (write_event),
        .event_free     (write_event_free),
        .fifo_in_reset  (write_blocked),
        .crc_error      (crc_error),
        .header_error   (header_error),
        .ra_symbol      (ra_symbol),
        .overflow_drop  (overflow_drop),
        .aborted_symbol (aborted_symbol),
        .frame_locked   (link_frame_locked),
        .link_up        (link_link_up),
        .relock         (relock)
    );

    // =========================================================================
    // Register target
    // =========================================================================

    link_regs #(
        .PAIRS (PAIRS)
    ) registers (
        .clk            (link_clk),
        .rst            (rst_link),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .trained        (link_trained),
        .training       (training),
        .frame_locked   (link_frame_locked),
        .link_up        (link_link_up),
        .crc_error      (crc_error),
        .header_error   (header_error),
        .ra_symbol      (ra_symbol),
        .overflow_drop  ({symbol_lost, overflow_drop}),
        .training_pass  (training_pass),
        .pilot_symbol   (symbol_kept),
        .aborted_symbol (aborted_symbol),
        .pair_tap       (pair_tap),
        .pair_offset    (pair_offset),
        .pair_width     (pair_width),
        .retrain        (register_retrain)
    );

    // =========================================================================
    // Link to proc FIFOs
    // =========================================================================

    wire        data_rd_valid, record_rd_valid, event_rd_valid;
    wire        data_rd_ready, record_rd_ready, event_rd_ready;
    wire [47:0] read_data;
    wire        symbol_rd_reset, event_rd_reset;
    wire [84:0] read_record;
    wire [54:0] read_event;
    wire        read_overflow, data_overflow_unused;
    wire [6:0]  event_level_unused;
    wire        event_space_unused;
    wire        fifo_rd_reset = symbol_rd_reset | event_rd_reset;

    link_fifo #(
        .DATA_WIDTH        (48),
        .ADDR_WIDTH        (DATA_ADDR_WIDTH),
        .RECORD_WIDTH      (85),
        .RECORD_ADDR_WIDTH (6),
        .LOCAL_RD_RESET    (1)
    ) symbol_fifo (
        .wr_clk             (link_clk),
        .wr_rst             (rst_link),
        .wr_data_valid      (push_data),
        .wr_data            (write_data),
        .wr_overflow        (data_overflow_unused),
        .wr_record_valid    (push_record),
        .wr_commit          (commit_record),
        .wr_record          (write_record),
        .wr_record_free     (record_free),
        .wr_in_reset        (symbol_wr_reset),
        .wr_symbol_kept     (symbol_kept),
        .wr_symbol_lost     (symbol_lost),
        .rd_clk             (clk_proc),
        .rd_rst             (rst_proc),
        .rd_data_valid      (data_rd_valid),
        .rd_data_ready      (data_rd_ready),
        .rd_data            (read_data),
        .rd_level           (data_level),
        .rd_record_valid    (record_rd_valid),
        .rd_record_ready    (record_rd_ready),
        .rd_record          (read_record),
        .rd_record_overflow (read_overflow),
        .rd_in_reset        (symbol_rd_reset)
    );

    async_fifo #(
        .WIDTH          (55),
        .ADDR_WIDTH     (6),
        .RAM_STYLE      ("block"),
        .LOCAL_RD_RESET (1)
    ) event_fifo (
        .wr_clk      (link_clk),
        .wr_rst      (rst_link),
        .wr_valid    (push_event),
        .wr_ready    (event_space_unused),
        .wr_data     (write_event),
        .wr_free     (event_free),
        .wr_in_reset (event_wr_reset),
        .rd_clk      (clk_proc),
        .rd_rst      (rst_proc),
        .rd_valid    (event_rd_valid),
        .rd_ready    (event_rd_ready),
        .rd_data     (read_event),
        .rd_level    (event_level_unused),
        .rd_in_reset (event_rd_reset)
    );

    // =========================================================================
    // Senders towards the aligner
    // =========================================================================

    // The aligner sits in the middle of the die and these FIFOs beside the
    // bank, so every signal between them leaves a register here and enters
    // one there. Entries move under credits, and the FIFO reset travels
    // through the same stages as the entries it follows.
    wire [85:0] sent_record;
    wire        sent_crc_match;

    link_send #(
        .WIDTH   (48),
        .CREDITS (CREDITS)
    ) data_send (
        .clk        (clk_proc),
        .rst        (fifo_rd_reset),
        .fifo_valid (data_rd_valid && !fifo_rd_reset),
        .fifo_ready (data_rd_ready),
        .fifo_data  (read_data),
        .push       (data_push),
        .push_data  (data_word),
        .credit     (data_credit)
    );

    link_send #(
        .WIDTH   (86),
        .CREDITS (CREDITS)
    ) record_send (
        .clk        (clk_proc),
        .rst        (fifo_rd_reset),
        .fifo_valid (record_rd_valid && !fifo_rd_reset),
        .fifo_ready (record_rd_ready),
        .fifo_data  ({read_overflow, read_record}),
        .push       (record_push),
        .push_data  (sent_record),
        .credit     (record_credit)
    );

    link_send #(
        .WIDTH   (55),
        .CREDITS (CREDITS)
    ) event_send (
        .clk        (clk_proc),
        .rst        (fifo_rd_reset),
        .fifo_valid (event_rd_valid && !fifo_rd_reset),
        .fifo_ready (event_rd_ready),
        .fifo_data  (read_event),
        .push       (event_push),
        .push_data  ({event_slot, event_index, event_stamp}),
        .credit     (event_credit)
    );

    always @(posedge clk_proc)
        fifo_in_reset <= fifo_rd_reset;

    // A symbol with a refused word was rolled back whatever its CRC verdict
    assign {record_overflow, sent_crc_match, record_slot, record_index, record_n, record_comb,
            record_win_offset, record_stamp} = sent_record;
    assign record_crc_ok = sent_crc_match && !record_overflow;

    // =========================================================================
    // Status into proc
    // =========================================================================

    // The divider is held in link reset, so a link in reset reads as stopped
    reg  [2:0] link_divider;
    wire       divider_sync;
    reg        divider_last;
    reg  [5:0] quiet_cycles;

    always @(posedge link_clk) begin
        if (rst_link)
            link_divider <= 3'd0;
        else
            link_divider <= link_divider + 1'b1;
    end

    sync_bits #(.WIDTH(1)) divider_crossing (
        .clk (clk_proc),
        .rst (rst_proc),
        .d   (link_divider[2]),
        .q   (divider_sync)
    );

    always @(posedge clk_proc) begin
        divider_last <= divider_sync;
        if (rst_proc)
            quiet_cycles <= 6'd63;
        else if (divider_sync != divider_last)
            quiet_cycles <= 6'd0;
        else if (quiet_cycles != 6'd63)
            quiet_cycles <= quiet_cycles + 1'b1;
    end

    // Registered because host_if synchronizes it again into ctrl
    always @(posedge clk_proc)
        clock_running <= !rst_proc && (quiet_cycles < 6'd32);

    sync_bits #(.WIDTH(3)) status_crossing (
        .clk (clk_proc),
        .rst (rst_proc),
        .d   ({link_trained, link_frame_locked, link_link_up}),
        .q   ({trained, frame_locked, link_up})
    );

endmodule

`default_nettype wire
