// -----------------------------------------------------------------------------
// reg_bridge.v  Register access handshake into another clock domain
// -----------------------------------------------------------------------------

`default_nettype none

module reg_bridge #(
    parameter ADDR_BITS = 16,
    parameter TIMEOUT   = 1024
) (
    input  wire                 clk_ctrl,
    input  wire                 rst_ctrl,
    input  wire                 start,
    input  wire                 we,
    /* verilator lint_off UNUSEDSIGNAL */
    // Link bridges carry only the low address byte
    input  wire [15:0]          addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]          wdata,
    output wire                 ready,
    output reg                  done,
    output reg  [2:0]           status,
    output reg  [31:0]          rdata,

    input  wire                 clk_target,
    input  wire                 rst_target,
    output reg                  target_req,
    output reg                  target_we,
    output reg  [ADDR_BITS-1:0] target_addr,
    output reg  [31:0]          target_wdata,
    input  wire                 target_ack,
    input  wire [2:0]           target_status,
    input  wire [31:0]          target_rdata
);

    localparam [2:0] REFUSED = 3'd1;
    localparam [2:0] EXPIRED = 3'd2;
    localparam       REQUEST_WIDTH  = 1 + ADDR_BITS + 32;
    localparam       RESPONSE_WIDTH = 3 + 32;

    // =========================================================================
    // Handshake carriers
    // =========================================================================

    // Both directions ride on one-word dual-clock FIFOs because their reset
    // handshake clears both halves together, whichever side started it.
    reg                       abort;
    wire                      request_ready;
    wire                      request_in_reset;
    wire                      request_valid;
    wire [REQUEST_WIDTH-1:0]  request_word;
    wire                      request_target_in_reset;
    wire                      response_valid;
    wire [RESPONSE_WIDTH-1:0] response_word;
    wire                      response_in_reset;
    wire                      response_ready;
    wire                      response_target_in_reset;
    wire                      request_push;
    wire                      response_push;
    reg                       target_busy;

    wire [1:0] request_free_unused, request_level_unused;
    wire [1:0] response_free_unused, response_level_unused;

    async_fifo #(
        .WIDTH      (REQUEST_WIDTH),
        .ADDR_WIDTH (1),
        .RAM_STYLE  ("distributed")
    ) request_fifo (
        .wr_clk      (clk_ctrl),
        .wr_rst      (rst_ctrl | abort),
        .wr_valid    (request_push),
        .wr_ready    (request_ready),
        .wr_data     ({we, addr[ADDR_BITS-1:0], wdata}),
        .wr_free     (request_free_unused),
        .wr_in_reset (request_in_reset),
        .rd_clk      (clk_target),
        .rd_rst      (rst_target),
        .rd_valid    (request_valid),
        .rd_ready    (!target_busy),
        .rd_data     (request_word),
        .rd_level    (request_level_unused),
        .rd_in_reset (request_target_in_reset)
    );

    async_fifo #(
        .WIDTH      (RESPONSE_WIDTH),
        .ADDR_WIDTH (1),
        .RAM_STYLE  ("distributed")
    ) response_fifo (
        .wr_clk      (clk_target),
        .wr_rst      (rst_target),
        .wr_valid    (response_push),
        .wr_ready    (response_ready),
        .wr_data     ({target_status, target_rdata}),
        .wr_free     (response_free_unused),
        .wr_in_reset (response_target_in_reset),
        .rd_clk      (clk_ctrl),
        .rd_rst      (rst_ctrl | abort),
        .rd_valid    (response_valid),
        .rd_ready    (1'b1),
        .rd_data     (response_word),
        .rd_level    (response_level_unused),
        .rd_in_reset (response_in_reset)
    );

    // =========================================================================
    // Control half
    // =========================================================================

    reg        waiting;
    reg [10:0] timer;

    assign ready        = !request_in_reset && !response_in_reset && !abort;
    assign request_push = start && ready && !waiting;

    always @(posedge clk_ctrl) begin
        done  <= 1'b0;
        abort <= 1'b0;

        if (rst_ctrl) begin
            waiting <= 1'b0;
        end else if (!waiting) begin
            timer <= 11'd0;
            if (start) begin
                if (request_push && request_ready)
                    waiting <= 1'b1;
                else begin
                    done   <= 1'b1;
                    status <= REFUSED;
                    rdata  <= 32'd0;
                end
            end
        end else begin
            timer <= timer + 1'b1;
            if (response_valid) begin
                waiting <= 1'b0;
                done    <= 1'b1;
                status  <= response_word[34:32];
                rdata   <= response_word[31:0];
            end else if (request_in_reset || response_in_reset) begin
                waiting <= 1'b0;
                done    <= 1'b1;
                status  <= REFUSED;
                rdata   <= 32'd0;
            end else if (timer == TIMEOUT - 1) begin
                // Reset the pair so a late answer cannot meet the next access
                waiting <= 1'b0;
                done    <= 1'b1;
                status  <= EXPIRED;
                rdata   <= 32'd0;
                abort   <= 1'b1;
            end
        end
    end

    // =========================================================================
    // Target half
    // =========================================================================

    wire target_clear = rst_target | request_target_in_reset | response_target_in_reset;

    assign response_push = target_busy && target_ack && response_ready && !target_clear;

    always @(posedge clk_target) begin
        target_req <= 1'b0;

        if (target_clear) begin
            target_busy <= 1'b0;
        end else if (!target_busy) begin
            if (request_valid) begin
                target_busy  <= 1'b1;
                target_req   <= 1'b1;
                target_we    <= request_word[REQUEST_WIDTH-1];
                target_addr  <= request_word[ADDR_BITS+31:32];
                target_wdata <= request_word[31:0];
            end
        end else if (target_ack) begin
            target_busy <= 1'b0;
        end
    end

endmodule

`default_nettype wire
