// -----------------------------------------------------------------------------
// link_receive.v  Credit receiver buffer beside the aligner
// -----------------------------------------------------------------------------

`default_nettype none

module link_receive #(
    parameter WIDTH         = 48,
    parameter ADDR_WIDTH    = 4,
    parameter HEAD_REGISTER = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             flush,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,

    output wire             valid,
    input  wire             ready,
    output wire [WIDTH-1:0] data,
    output reg              credit
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    // =========================================================================
    // Input stage
    // =========================================================================

    // Plain registers with no enable, so the path from the sender ends at a
    // flop with no logic in front of it
    reg             push_q;
    reg [WIDTH-1:0] push_data_q;

    always @(posedge clk) begin
        push_q      <= push;
        push_data_q <= push_data;
    end

    // =========================================================================
    // Buffer
    // =========================================================================

    // The sender holds one credit per entry, so the buffer never overflows.
    // A flush comes through the same stages as the entries, so every entry
    // sent before a FIFO reset is here by the time the flush clears it.
    wire head_valid;
    wire pop = ready && head_valid && !flush;

    generate
        if (HEAD_REGISTER != 0) begin : registered_head

            // The head is a register, so compares on it start at a flop. An
            // entry that finds the buffer empty goes straight to the head,
            // which keeps the latency at one cycle.
            (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:DEPTH-1];

            reg  [ADDR_WIDTH-1:0] write_pointer, read_pointer;
            reg  [WIDTH-1:0]      head;
            reg                   head_full;

            wire stored_none = (write_pointer == read_pointer);
            wire write       = push_q && !flush;
            wire bypass      = write && stored_none && (!head_full || pop);
            wire store       = write && !bypass;
            wire refill      = pop && !stored_none;

            always @(posedge clk)
                if (store)
                    memory[write_pointer] <= push_data_q;

            always @(posedge clk) begin
                if (bypass)
                    head <= push_data_q;
                else if (refill)
                    head <= memory[read_pointer];
            end

            always @(posedge clk) begin
                if (rst || flush) begin
                    write_pointer <= {ADDR_WIDTH{1'b0}};
                    read_pointer  <= {ADDR_WIDTH{1'b0}};
                    head_full     <= 1'b0;
                end else begin
                    if (store)
                        write_pointer <= write_pointer + 1'b1;
                    if (refill)
                        read_pointer <= read_pointer + 1'b1;
                    head_full <= bypass || refill || (head_full && !pop);
                end
            end

            assign head_valid = head_full;
            assign data       = head;

        end else begin : ram_head

            // The head is read from the queue's RAM, so a pop only moves a
            // pointer. A flush clears the queue as a reset does.
            wire write = push_q && !flush;

            /* verilator lint_off PINCONNECTEMPTY */
            small_queue #(
                .WIDTH      (WIDTH),
                .DEPTH_LOG2 (ADDR_WIDTH)
            ) u_queue (
                .clk       (clk),
                .rst       (rst || flush),
                .push      (write),
                .push_data (push_data_q),
                .pop       (pop),
                .head      (data),
                .count     (),
                .filled    (head_valid),
                .full      ()
            );
            /* verilator lint_on PINCONNECTEMPTY */

        end
    endgenerate

    always @(posedge clk) begin
        if (rst || flush)
            credit <= 1'b0;
        else
            credit <= pop;
    end

    assign valid = head_valid && !flush;

endmodule

`default_nettype wire
