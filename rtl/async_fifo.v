// -----------------------------------------------------------------------------
// async_fifo.v  Dual-clock FIFO reset as one unit
// -----------------------------------------------------------------------------

`default_nettype none

module async_fifo #(
    parameter WIDTH      = 48,
    parameter ADDR_WIDTH = 12,
    parameter RAM_STYLE  = "block",
    parameter OUTPUT_REG = 0,
    parameter PACED_READ = 0,
    // Reset inputs straight from synchronizer registers only (fifo_reset.v)
    parameter LOCAL_WR_RESET = 0,
    parameter LOCAL_RD_RESET = 0,
    parameter SPLIT_RD_RESET = 0
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [ADDR_WIDTH:0]   wr_free,
    output wire                  wr_in_reset,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [WIDTH-1:0]      rd_data,
    output wire [ADDR_WIDTH:0]   rd_level,
    output wire                  rd_in_reset
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    // =========================================================================
    // Reset handshake
    // =========================================================================

    wire wr_busy, wr_clear, rd_busy, rd_clear, rd_status_busy;

    fifo_reset #(
        .LOCAL_WR_RESET (LOCAL_WR_RESET),
        .LOCAL_RD_RESET (LOCAL_RD_RESET),
        .SPLIT_RD_RESET (SPLIT_RD_RESET)
    ) reset_handshake (
        .wr_clk (wr_clk), .wr_rst (wr_rst), .wr_busy (wr_busy), .wr_clear (wr_clear),
        .rd_clk (rd_clk), .rd_rst (rd_rst), .rd_busy (rd_busy), .rd_clear (rd_clear),
        .rd_status_busy (rd_status_busy));

    // The read outputs take the status copy, equal to rd_busy in every cycle
    assign wr_in_reset = wr_busy;
    assign rd_in_reset = rd_status_busy;

    // =========================================================================
    // Write side
    // =========================================================================

    reg  [ADDR_WIDTH:0] wr_pointer;
    reg  [ADDR_WIDTH:0] wr_pointer_gray;
    reg  [ADDR_WIDTH:0] wr_space;
    reg                 wr_full;
    wire [ADDR_WIDTH:0] wr_read_pointer;
    wire                wr_push = wr_valid & wr_ready;

    // Fill state for both outcomes of the push, from registers alone, so the
    // push only selects. The busy and push terms come from a reset copy and
    // the pushing unit, and a carry chain behind them was the worst eth_rx
    // path at grade 7.
    wire [ADDR_WIDTH:0] wr_used      = wr_pointer - wr_read_pointer;
    wire [ADDR_WIDTH:0] wr_room      = DEPTH[ADDR_WIDTH:0] - wr_used;
    wire [ADDR_WIDTH:0] wr_room_push = wr_room - 1'b1;
    wire                wr_full_stay = (wr_used == DEPTH[ADDR_WIDTH:0]);
    wire                wr_full_push = (wr_used == DEPTH[ADDR_WIDTH:0] - 1'b1);

    assign wr_ready = !wr_busy && !wr_full;
    assign wr_free  = wr_busy ? {(ADDR_WIDTH+1){1'b0}} : wr_space;

    always @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_pointer      <= {(ADDR_WIDTH+1){1'b0}};
            wr_pointer_gray <= {(ADDR_WIDTH+1){1'b0}};
        end else if (wr_push) begin
            wr_pointer      <= wr_pointer + 1'b1;
            wr_pointer_gray <= (wr_pointer + 1'b1) ^ ((wr_pointer + 1'b1) >> 1);
        end

        // Fill state is registered from the pointers after this cycle's push,
        // so it can only lag the read side and err towards full
        if (wr_busy) begin
            wr_space <= {(ADDR_WIDTH+1){1'b0}};
            wr_full  <= 1'b1;
        end else begin
            wr_space <= wr_push ? wr_room_push : wr_room;
            wr_full  <= wr_push ? wr_full_push : wr_full_stay;
        end
    end

    // =========================================================================
    // Read side
    // =========================================================================

    // With OUTPUT_REG the RAM output passes through a second register, and
    // the level is registered too. Both keep first-word fall-through and one
    // word per cycle, and a word shows one read cycle later.
    //
    // PACED_READ (with OUTPUT_REG) takes a word from the pointers one cycle
    // and reads the RAM the next, from registered enable and address. The
    // RAM output then passes a landing register without an enable before the
    // output register, at most one word every four cycles. The RAM's enable,
    // address and output all meet flops, so the blocks of a wide FIFO can lie
    // anywhere on the die. Without the landing register the output register
    // was placed 17 rows from a block, after its 4.10 ns clock to output.
    reg  [ADDR_WIDTH:0]   rd_pointer;
    reg  [ADDR_WIDTH:0]   rd_pointer_gray;
    reg  [ADDR_WIDTH:0]   rd_pointer_gray_plus;
    reg                   rd_empty;
    wire [ADDR_WIDTH:0]   rd_write_gray;
    wire [ADDR_WIDTH:0]   rd_write_pointer;
    reg                   rd_fetched_valid;
    reg                   rd_landed_valid;
    reg                   rd_output_valid;
    reg                   rd_reading;
    reg  [ADDR_WIDTH-1:0] rd_read_address;
    reg  [ADDR_WIDTH:0]   rd_popped;
    reg  [ADDR_WIDTH:0]   rd_level_q;
    wire                  rd_pop     = rd_output_valid && rd_ready && !rd_busy;
    wire                  rd_advance = (OUTPUT_REG != 0) && (!rd_output_valid || rd_pop)
                                       && ((PACED_READ != 0) ? rd_landed_valid : rd_fetched_valid);
    wire                  rd_fetch   = !rd_busy && !rd_empty
                                       && ((PACED_READ != 0) ? (!rd_reading && !rd_fetched_valid && !rd_landed_valid)
                                           : (OUTPUT_REG != 0) ? (!rd_fetched_valid || rd_advance)
                                           : (!rd_output_valid || rd_ready));
    wire                  rd_read    = (PACED_READ != 0) ? rd_reading : rd_fetch;

    assign rd_valid = rd_output_valid & !rd_status_busy;
    assign rd_level = rd_status_busy ? {(ADDR_WIDTH+1){1'b0}}
                    : (OUTPUT_REG != 0) ? rd_level_q
                    : rd_write_pointer - rd_pointer + {{ADDR_WIDTH{1'b0}}, rd_output_valid};

    // Empty is compared in Gray code against the synchronized write pointer
    // and registered for the pointer after this cycle's fetch, which gives
    // the cycle timing of a compare with a one-stage binary decode. The
    // staged decode then serves the level alone, which may lag.
    wire [ADDR_WIDTH:0] rd_pointer_plus = rd_pointer + 1'b1 + 1'b1;

    always @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_pointer           <= {(ADDR_WIDTH+1){1'b0}};
            rd_pointer_gray      <= {(ADDR_WIDTH+1){1'b0}};
            rd_pointer_gray_plus <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            rd_popped            <= {(ADDR_WIDTH+1){1'b0}};
        end else begin
            if (rd_fetch) begin
                rd_pointer           <= rd_pointer + 1'b1;
                rd_pointer_gray      <= rd_pointer_gray_plus;
                rd_pointer_gray_plus <= rd_pointer_plus ^ (rd_pointer_plus >> 1);
            end
            if (rd_pop)
                rd_popped <= rd_popped + 1'b1;
        end

        if (rd_clear)
            rd_empty <= (rd_write_gray == {(ADDR_WIDTH+1){1'b0}});
        else
            rd_empty <= rd_fetch ? (rd_write_gray == rd_pointer_gray_plus)
                                 : (rd_write_gray == rd_pointer_gray);

        if (rd_busy) begin
            rd_fetched_valid <= 1'b0;
            rd_landed_valid  <= 1'b0;
            rd_output_valid  <= 1'b0;
        end else if (PACED_READ != 0) begin
            rd_fetched_valid <= rd_read;
            rd_landed_valid  <= rd_fetched_valid | (rd_landed_valid & !rd_advance);
            rd_output_valid  <= rd_advance | (rd_output_valid & !rd_pop);
        end else if (OUTPUT_REG != 0) begin
            rd_fetched_valid <= rd_read | (rd_fetched_valid & !rd_advance);
            rd_landed_valid  <= 1'b0;
            rd_output_valid  <= rd_advance | (rd_output_valid & !rd_pop);
        end else begin
            rd_fetched_valid <= 1'b0;
            rd_landed_valid  <= 1'b0;
            if (rd_fetch)
                rd_output_valid <= 1'b1;
            else if (rd_ready)
                rd_output_valid <= 1'b0;
        end

        // Level after this cycle's pop against this cycle's write pointer,
        // so it can lag a write but never exceeds the words present
        rd_level_q <= rd_write_pointer - rd_popped - {{ADDR_WIDTH{1'b0}}, rd_pop};

        rd_reading <= (PACED_READ != 0) && rd_fetch;
        if (rd_fetch)
            rd_read_address <= rd_pointer[ADDR_WIDTH-1:0];
    end

    // =========================================================================
    // Pointer crossings
    // =========================================================================

    wire [ADDR_WIDTH:0] rd_pointer_gray_unused;

    gray_sync #(.WIDTH(ADDR_WIDTH + 1)) read_pointer_to_wr (
        .dst_clk    (wr_clk),
        .dst_rst    (wr_busy),
        .src_gray   (rd_pointer_gray),
        .dst_gray   (rd_pointer_gray_unused),
        .dst_binary (wr_read_pointer)
    );

    gray_sync #(.WIDTH(ADDR_WIDTH + 1)) write_pointer_to_rd (
        .dst_clk    (rd_clk),
        .dst_rst    (rd_busy),
        .src_gray   (wr_pointer_gray),
        .dst_gray   (rd_write_gray),
        .dst_binary (rd_write_pointer)
    );

    // =========================================================================
    // Storage
    // =========================================================================

    wire [ADDR_WIDTH-1:0] wr_address = wr_pointer[ADDR_WIDTH-1:0];
    wire [ADDR_WIDTH-1:0] rd_address = (PACED_READ != 0) ? rd_read_address : rd_pointer[ADDR_WIDTH-1:0];
    reg  [WIDTH-1:0]      rd_fetched;
    reg  [WIDTH-1:0]      rd_output;

    generate
        if (RAM_STYLE == "block") begin : block_storage
            (* ram_style = "block" *) reg [WIDTH-1:0] memory [0:DEPTH-1];

            always @(posedge wr_clk)
                if (wr_push)
                    memory[wr_address] <= wr_data;

            always @(posedge rd_clk)
                if (rd_read)
                    rd_fetched <= memory[rd_address];
        end else begin : lut_storage
            (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:DEPTH-1];

            always @(posedge wr_clk)
                if (wr_push)
                    memory[wr_address] <= wr_data;

            always @(posedge rd_clk)
                if (rd_read)
                    rd_fetched <= memory[rd_address];
        end

        // The block RAM output register is not inferred, so the second
        // stage is a fabric register next to the RAM
        if (PACED_READ != 0) begin : landing_stage
            reg [WIDTH-1:0] rd_landed;

            always @(posedge rd_clk) begin
                rd_landed <= rd_fetched;
                if (rd_advance)
                    rd_output <= rd_landed;
            end
        end else if (OUTPUT_REG != 0) begin : output_stage
            always @(posedge rd_clk)
                if (rd_advance)
                    rd_output <= rd_fetched;
        end else begin : no_output_stage
            always @(*)
                rd_output = rd_fetched;
        end
    endgenerate

    assign rd_data = rd_output;

endmodule

`default_nettype wire
