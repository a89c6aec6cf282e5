// -----------------------------------------------------------------------------
// tx_arbiter.v  Response and report frame selection
// -----------------------------------------------------------------------------

`default_nettype none

module tx_arbiter (
    input  wire        clk,
    input  wire        rst,

    input  wire [47:0] engine_mac,
    input  wire [47:0] host_mac,

    input  wire        resp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 33:32 are spare flags of the response FIFO word
    input  wire [35:0] resp_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        resp_in_reset,
    input  wire [8:0]  resp_frames_written,
    output wire        resp_pop,

    input  wire        batch_ready,
    output wire        batch_chosen,
    output wire        batch_take,
    input  wire [7:0]  batch_byte,
    input  wire        batch_last,
    input  wire        batch_abort,

    output wire        out_valid,
    output reg  [7:0]  out_data,
    output reg         out_last,
    output reg         out_abort,
    input  wire        out_ready
);

    localparam [1:0] S_IDLE     = 2'd0,
                     S_HEADER   = 2'd1,
                     S_RESPONSE = 2'd2,
                     S_REPORT   = 2'd3;

    localparam [15:0] ETHER_TYPE = 16'h88B5;

    reg  [1:0]   state;
    reg          body_is_report;
    reg          last_was_report;
    reg  [111:0] header_shift;
    reg  [3:0]   header_count;
    reg  [1:0]   byte_index;
    reg  [8:0]   frames_read;
    reg  [31:0]  word;
    reg          word_last;
    reg          word_ok;
    reg          report_body;

    // Registered; the last word of a frame is popped four bytes before the
    // frame ends, so the count is current again by the next choice
    reg  resp_pending;

    // Words ahead of a start tag are the tail of a frame cut by a queue
    // reset. They are popped and dropped while idle, one every other cycle.
    // The flags of the head word are registered straight from the block RAM
    // output and are current from the second cycle after a pop, which every
    // pop of the arbiter leaves time for.
    reg  head_fresh;
    reg  head_tag;
    reg  head_last;
    wire head_start  = head_fresh && head_tag;
    wire head_orphan = head_fresh && !head_tag;
    wire orphan_pop  = (state == S_IDLE) && head_orphan;

    wire choose_report  = batch_ready && (!resp_pending || !last_was_report);
    wire choose_resp    = resp_pending && head_start && !choose_report;

    // The choice is registered and acted on one cycle later (timing)
    reg  pick_report;
    reg  pick_resp;
    wire resp_aborting  = !word_ok;
    wire resp_word_last = word_last && byte_index == 2'd3;

    // Response words are registered at the FIFO output because the block RAM
    // read has no output register. The load is decided a byte ahead, which
    // holds because the MAC takes a byte in every cycle until the last one.
    reg  resp_load;

    assign out_valid    = (state != S_IDLE);
    assign batch_chosen = pick_report;
    // The MAC takes a byte in every cycle from the first header byte to the
    // last byte, so the report body is taken on a register alone (timing)
    assign batch_take = report_body;
    assign resp_pop   = (resp_load || orphan_pop) && resp_valid && !resp_in_reset;

    // Byte presented to the MAC
    always @(*) begin
        out_last  = 1'b0;
        out_abort = 1'b0;
        case (state)
            S_RESPONSE: begin
                case (byte_index)
                    2'd0:    out_data = word[31:24];
                    2'd1:    out_data = word[23:16];
                    2'd2:    out_data = word[15:8];
                    default: out_data = word[7:0];
                endcase
                out_last  = resp_aborting || resp_word_last;
                out_abort = resp_aborting;
            end
            S_REPORT: begin
                out_data  = batch_byte;
                out_last  = batch_last;
                out_abort = batch_abort;
            end
            default:
                out_data = header_shift[111:104];
        endcase
    end

    always @(posedge clk) begin
        resp_load    <= !rst && out_ready &&
                        ((state == S_HEADER && header_count == 4'd12 && !body_is_report) ||
                         (state == S_RESPONSE && byte_index == 2'd2 && word_ok && !word_last));
        resp_pending <= !rst && !resp_in_reset && resp_frames_written != frames_read;
        head_fresh   <= !rst && !resp_in_reset && resp_valid && !resp_pop;
        pick_report  <= !rst && state == S_IDLE && !pick_report && !pick_resp && choose_report;
        pick_resp    <= !rst && state == S_IDLE && !pick_report && !pick_resp && choose_resp;
        head_tag     <= resp_data[34];
        head_last    <= resp_data[35];

        if (rst || resp_in_reset)
            frames_read <= 9'd0;
        else if (resp_pop && head_last)
            frames_read <= frames_read + 1'b1;

        if (resp_load) begin
            word      <= resp_data[31:0];
            word_last <= resp_data[35];
            word_ok   <= resp_valid && !resp_in_reset;
        end

        if (rst) begin
            state           <= S_IDLE;
            last_was_report <= 1'b0;
            report_body     <= 1'b0;
        end else begin
            case (state)
                // Alternate when both sources wait
                S_IDLE:
                    if (pick_report || pick_resp) begin
                        state           <= S_HEADER;
                        body_is_report  <= pick_report;
                        last_was_report <= pick_report;
                        header_shift    <= {host_mac, engine_mac, ETHER_TYPE};
                        header_count    <= 4'd0;
                        byte_index      <= 2'd0;
                    end

                S_HEADER:
                    if (out_ready) begin
                        header_shift <= {header_shift[103:0], 8'h00};
                        header_count <= header_count + 1'b1;
                        if (header_count == 4'd13) begin
                            state       <= body_is_report ? S_REPORT : S_RESPONSE;
                            report_body <= body_is_report;
                        end
                    end

                S_RESPONSE:
                    if (out_ready) begin
                        byte_index <= byte_index + 1'b1;
                        if (resp_aborting || resp_word_last)
                            state <= S_IDLE;
                    end

                default:
                    if (batch_last) begin
                        state       <= S_IDLE;
                        report_body <= 1'b0;
                    end
            endcase
        end
    end

endmodule

`default_nettype wire
