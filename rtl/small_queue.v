// -----------------------------------------------------------------------------
// small_queue.v  Register-file FIFO with level count
// -----------------------------------------------------------------------------

`default_nettype none

module small_queue #(
    parameter WIDTH      = 9,
    parameter DEPTH_LOG2 = 5
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head,
    output reg  [DEPTH_LOG2:0]   count,
    output reg                   filled,
    output wire                  full
);

    localparam [DEPTH_LOG2:0] DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]      slots [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0] head_ptr, tail_ptr;

    // A push into a full queue is dropped. The caller pops only a queue
    // that holds an entry.
    wire taken = push && !full;

    // The count after this cycle is formed for both outcomes of the pop and
    // chosen last, because a reader's pop can arrive late
    wire [DEPTH_LOG2:0] count_stay = count + {{DEPTH_LOG2{1'b0}}, taken};
    wire [DEPTH_LOG2:0] count_down = count_stay - 1'b1;

    assign full = (count == DEPTH);
    assign head = slots[head_ptr];

    always @(posedge clk) begin
        if (taken)
            slots[tail_ptr] <= push_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            head_ptr <= {DEPTH_LOG2{1'b0}};
            tail_ptr <= {DEPTH_LOG2{1'b0}};
            count    <= {(DEPTH_LOG2 + 1){1'b0}};
            filled   <= 1'b0;
        end else begin
            if (taken)
                tail_ptr <= tail_ptr + 1'b1;
            if (pop)
                head_ptr <= head_ptr + 1'b1;
            count <= pop ? count_down : count_stay;

            // Registered non-empty flag, so a reader's choice does not
            // wait for the count compare
            if (taken)
                filled <= 1'b1;
            else if (pop)
                filled <= (count > {{DEPTH_LOG2{1'b0}}, 1'b1});
        end
    end

endmodule

`default_nettype wire
