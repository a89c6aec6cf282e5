// -----------------------------------------------------------------------------
// link_receive_equiv.sv  Base and current receive buffer side by side
// -----------------------------------------------------------------------------

`default_nettype none

module link_receive_equiv #(
    parameter WIDTH      = 4,
    parameter ADDR_WIDTH = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             flush,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             ready
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    wire             base_valid, base_credit;
    wire             current_valid, current_credit;
    wire [WIDTH-1:0] base_data, current_data;

    link_receive_base #(.WIDTH (WIDTH), .ADDR_WIDTH (ADDR_WIDTH), .HEAD_REGISTER (0)) u_base (
        .clk       (clk),
        .rst       (rst),
        .flush     (flush),
        .push      (push),
        .push_data (push_data),
        .valid     (base_valid),
        .ready     (ready),
        .data      (base_data),
        .credit    (base_credit)
    );

    link_receive #(.WIDTH (WIDTH), .ADDR_WIDTH (ADDR_WIDTH), .HEAD_REGISTER (0)) u_current (
        .clk       (clk),
        .rst       (rst),
        .flush     (flush),
        .push      (push),
        .push_data (push_data),
        .valid     (current_valid),
        .ready     (ready),
        .data      (current_data),
        .credit    (current_credit)
    );

    // ---- credit rule -----------------------------------------------------------

    // The sender pushes only while it holds a credit, so no entry reaches a
    // buffer that already holds DEPTH. The count follows the buffer's own
    // input register and pops.
    reg                 push_q;
    reg [ADDR_WIDTH:0]  entries;

    wire write = push_q && !flush;
    wire taken = ready && base_valid;

    always @(posedge clk)
        push_q <= push;

    always @(posedge clk) begin
        if (rst || flush)
            entries <= {(ADDR_WIDTH+1){1'b0}};
        else
            entries <= entries + {{ADDR_WIDTH{1'b0}}, write} - {{ADDR_WIDTH{1'b0}}, taken};
    end

    always @(*)
        if (entries == DEPTH)
            assume (!write);

    // ---- outputs after the first reset ----------------------------------------

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (!started)
            assume (rst);

        if (started) begin
            assert (current_valid == base_valid);
            assert (current_credit == base_credit);
            if (base_valid)
                assert (current_data == base_data);
        end
    end

endmodule

`default_nettype wire
