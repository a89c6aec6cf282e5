// -----------------------------------------------------------------------------
// cmd_parser.v  Host request frames to register accesses
// -----------------------------------------------------------------------------

`default_nettype none

module cmd_parser (
    input  wire        clk,
    input  wire        rst,

    input  wire        rx_in_reset,
    input  wire        rx_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bit 32 is a spare flag of the receive FIFO word
    input  wire [35:0] rx_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        rx_pop,

    output reg         resp_valid,
    output reg  [35:0] resp_data,
    input  wire [9:0]  resp_free,
    input  wire        resp_in_reset,
    output reg         frame_done,

    output reg         reg_req,
    output reg         reg_we,
    output reg  [15:0] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [2:0]  reg_status,
    input  wire [31:0] reg_rdata,

    output reg         request_bad
);

    localparam [7:0] TYPE_REQUEST  = 8'h01;
    localparam [7:0] TYPE_RESPONSE = 8'h81;
    localparam [7:0] OP_WRITE      = 8'h01;
    localparam [7:0] OP_READ       = 8'h02;
    localparam [2:0] BAD_ADDRESS   = 3'd3;
    localparam [6:0] MAX_ENTRIES   = 7'd64;

    localparam [3:0] S_RECEIVE = 4'd0,
                     S_SPACE   = 4'd1,
                     S_HEAD0   = 4'd2,
                     S_HEAD1   = 4'd3,
                     S_FETCH0  = 4'd4,
                     S_FETCH1  = 4'd5,
                     S_ISSUE   = 4'd6,
                     S_WAIT    = 4'd7,
                     S_PUSH0   = 4'd8,
                     S_PUSH1   = 4'd9,
                     S_DONE    = 4'd10;

    reg  [3:0]  state;
    reg  [7:0]  word_index;
    reg         header_ok;
    reg  [15:0] sequence_number;
    reg  [15:0] entry_count;
    reg  [6:0]  entry;
    reg  [7:0]  op;
    reg  [2:0]  status;
    reg  [31:0] result;
    reg         response_lost;
    reg         in_frame;

    // Words outside a frame are the tail of one cut by a queue reset, and
    // are read and dropped until the next start tag
    wire        frame_start = rx_data[33];
    wire        rx_take     = rx_valid && (frame_start || in_frame);
    wire [7:0]  rx_index    = frame_start ? 8'd0 : word_index;

    // Request entries, two words each
    reg  [31:0] entry_ram [0:127];
    reg  [31:0] entry_q;
    reg  [6:0]  entry_read_address;
    wire        entry_write = rx_take && !rx_data[35] && state == S_RECEIVE &&
                              rx_index >= 8'd2 && rx_index < 8'd130;
    wire [6:0]  entry_write_address = rx_index[6:0] - 7'd2;

    always @(posedge clk) begin
        if (entry_write)
            entry_ram[entry_write_address] <= rx_data[31:0];
        entry_q <= entry_ram[entry_read_address];
    end

    assign rx_pop = (state == S_RECEIVE);

    // Frame checks on the closing status word
    wire [15:0] needed_length = {6'd0, entry_count[6:0], 3'b000} + 16'd8;
    wire        request_ok    = rx_data[34] && header_ok && rx_index >= 8'd2 &&
                                entry_count <= {9'd0, MAX_ENTRIES} &&
                                rx_data[15:0] >= needed_length;
    wire [9:0]  response_words = {entry_count[7:0], 1'b0} + 10'd2;
    wire        last_entry     = ({9'd0, entry} == entry_count - 1'b1);

    always @(posedge clk) begin
        resp_valid  <= 1'b0;
        frame_done  <= 1'b0;
        reg_req     <= 1'b0;
        request_bad <= 1'b0;

        // A queue reset drops the rest of the response being written
        if (resp_in_reset && state != S_RECEIVE && state != S_SPACE)
            response_lost <= 1'b1;

        if (rst) begin
            state      <= S_RECEIVE;
            word_index <= 8'd0;
            header_ok  <= 1'b0;
            in_frame   <= 1'b0;
        end else if (rx_in_reset && state == S_RECEIVE) begin
            word_index <= 8'd0;
            in_frame   <= 1'b0;
        end else begin
            case (state)
                S_RECEIVE:
                    if (rx_take) begin
                        if (rx_data[35]) begin
                            word_index <= 8'd0;
                            in_frame   <= 1'b0;
                            if (request_ok)
                                state <= S_SPACE;
                            else if (rx_data[34])
                                request_bad <= 1'b1;
                        end else begin
                            in_frame <= 1'b1;
                            if (rx_index != 8'hFF)
                                word_index <= rx_index + 1'b1;
                            if (rx_index == 8'd0) begin
                                header_ok       <= rx_data[31:24] == TYPE_REQUEST &&
                                                   rx_data[23:16] == 8'h00;
                                sequence_number <= rx_data[15:0];
                            end
                            if (rx_index == 8'd1)
                                entry_count <= rx_data[31:16];
                        end
                    end

                // Whole response must fit before anything is executed
                S_SPACE: begin
                    response_lost <= 1'b0;
                    if (!resp_in_reset && resp_free >= response_words)
                        state <= S_HEAD0;
                end

                S_HEAD0: begin
                    resp_valid <= !response_lost && !resp_in_reset;
                    resp_data  <= {4'b0100, TYPE_RESPONSE, 8'h00, sequence_number};
                    state      <= S_HEAD1;
                end

                S_HEAD1: begin
                    resp_valid         <= !response_lost && !resp_in_reset;
                    resp_data          <= {(entry_count == 16'd0), 3'b000, entry_count, 16'h0000};
                    entry              <= 7'd0;
                    entry_read_address <= 7'd0;
                    state              <= (entry_count == 16'd0) ? S_DONE : S_FETCH0;
                end

                S_FETCH0: begin
                    entry_read_address <= {entry[5:0], 1'b1};
                    state              <= S_FETCH1;
                end

                S_FETCH1: begin
                    op       <= entry_q[31:24];
                    reg_addr <= entry_q[15:0];
                    state    <= S_ISSUE;
                end

                S_ISSUE: begin
                    reg_wdata <= entry_q;
                    reg_we    <= (op == OP_WRITE);
                    if (op == OP_WRITE || op == OP_READ) begin
                        reg_req <= 1'b1;
                        state   <= S_WAIT;
                    end else begin
                        status <= BAD_ADDRESS;
                        result <= 32'd0;
                        state  <= S_PUSH0;
                    end
                end

                S_WAIT:
                    if (reg_ack) begin
                        status <= reg_status;
                        result <= reg_we ? reg_wdata : reg_rdata;
                        state  <= S_PUSH0;
                    end

                S_PUSH0: begin
                    resp_valid <= !response_lost && !resp_in_reset;
                    resp_data  <= {4'b0000, op, 5'd0, status, reg_addr};
                    state      <= S_PUSH1;
                end

                S_PUSH1: begin
                    resp_valid         <= !response_lost && !resp_in_reset;
                    resp_data          <= {last_entry, 3'b000, result};
                    entry              <= entry + 1'b1;
                    entry_read_address <= {entry[5:0] + 1'b1, 1'b0};
                    state              <= last_entry ? S_DONE : S_FETCH0;
                end

                S_DONE: begin
                    frame_done <= !response_lost && !resp_in_reset;
                    state      <= S_RECEIVE;
                end

                default:
                    state <= S_RECEIVE;
            endcase
        end
    end

endmodule

`default_nettype wire
