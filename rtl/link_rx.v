// -----------------------------------------------------------------------------
// link_rx.v  LVDS link receiver with deskew, deframer and FIFOs
// -----------------------------------------------------------------------------

`default_nettype none

module link_rx #(
    parameter TAP_BUDGET      = 4096,
    parameter DATA_ADDR_WIDTH = 12
) (
    input  wire        lvds_clk,
    input  wire        lvds_frame,
    input  wire [11:0] lvds_data,

    output wire        link_clk,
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

    output wire        fifo_in_reset,
    output wire        clock_running,
    output wire        trained,
    output wire        frame_locked,
    output wire        link_up
);

    localparam PAIRS = 13;

    // =========================================================================
    // Clocks
    // =========================================================================

    wire edge_clk;

    ECLKSYNCB edge_sync (
        .ECLKI (lvds_clk),
        .STOP  (1'b0),
        .ECLKO (edge_clk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (edge_clk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (link_clk)
    );

    // =========================================================================
    // Delay and 4:1 deserializer per pair
    // =========================================================================

    // Pairs 0 to 11 carry data and pair 12 the frame marker. Word slip is
    // left to the fabric, which also handles offsets beyond one word.
    wire [PAIRS-1:0]   pins = {lvds_frame, lvds_data};
    wire [PAIRS-1:0]   delayed;
    wire [PAIRS-1:0]   delay_move;
    wire [4*PAIRS-1:0] raw;
    wire               delay_loadn, delay_direction;
    wire [PAIRS-1:0]   delay_limit_unused;

    genvar g;
    generate
        for (g = 0; g < PAIRS; g = g + 1) begin : lane
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) delay (
                .A         (pins[g]),
                .LOADN     (delay_loadn),
                .MOVE      (delay_move[g]),
                .DIRECTION (delay_direction),
                .Z         (delayed[g]),
                .CFLAG     (delay_limit_unused[g])
            );

            IDDRX2F deserializer (
                .D       (delayed[g]),
                .SCLK    (link_clk),
                .ECLK    (edge_clk),
                .RST     (1'b0),
                .ALIGNWD (1'b0),
                .Q0      (raw[4*g+3]),
                .Q1      (raw[4*g+2]),
                .Q2      (raw[4*g+1]),
                .Q3      (raw[4*g])
            );
        end
    endgenerate

    // =========================================================================
    // Fabric logic
    // =========================================================================

    link_rx_core #(
        .TAP_BUDGET      (TAP_BUDGET),
        .DATA_ADDR_WIDTH (DATA_ADDR_WIDTH)
    ) core (
        .link_clk          (link_clk),
        .raw               (raw),
        .delay_loadn       (delay_loadn),
        .delay_move        (delay_move),
        .delay_direction   (delay_direction),
        .rst_link          (rst_link),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .reg_error         (reg_error),
        .clk_proc          (clk_proc),
        .rst_proc          (rst_proc),
        .tick_gray         (tick_gray),
        .data_push         (data_push),
        .data_credit       (data_credit),
        .data_word         (data_word),
        .data_level        (data_level),
        .record_push       (record_push),
        .record_credit     (record_credit),
        .record_crc_ok     (record_crc_ok),
        .record_overflow   (record_overflow),
        .record_slot       (record_slot),
        .record_index      (record_index),
        .record_n          (record_n),
        .record_comb       (record_comb),
        .record_win_offset (record_win_offset),
        .record_stamp      (record_stamp),
        .event_push        (event_push),
        .event_credit      (event_credit),
        .event_slot        (event_slot),
        .event_index       (event_index),
        .event_stamp       (event_stamp),
        .fifo_in_reset     (fifo_in_reset),
        .clock_running     (clock_running),
        .trained           (trained),
        .frame_locked      (frame_locked),
        .link_up           (link_up)
    );

endmodule

`default_nettype wire
