// -----------------------------------------------------------------------------
// mdio_master.v  Clause 22 management interface master
// -----------------------------------------------------------------------------

`default_nettype none

module mdio_master (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 31:30 and 27:26 of the command word are reserved
    input  wire [31:0] command,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]  divider,
    output reg         busy,
    output reg  [15:0] read_data,

    output reg         mdc,
    output reg         mdio_o,
    output reg         mdio_oe,
    input  wire        mdio_i
);

    wire mdio_sync;

    sync_bits #(.WIDTH(1)) mdio_synchronizer (
        .clk (clk),
        .rst (rst),
        .d   (mdio_i),
        .q   (mdio_sync)
    );

    reg [7:0]  count;
    reg [6:0]  bit_index;
    reg [63:0] shift;
    reg        read;

    // Preamble, start, op, PHY, register, turnaround, data
    wire        read_op = (command[29:28] == 2'b10);
    wire [63:0] frame   = {32'hFFFFFFFF, 2'b01, command[29:28], command[25:21],
                           command[20:16], 2'b10, command[15:0]};

    always @(posedge clk) begin
        if (rst) begin
            busy    <= 1'b0;
            mdc     <= 1'b0;
            mdio_o  <= 1'b1;
            mdio_oe <= 1'b0;
        end else if (!busy) begin
            mdc <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                read      <= read_op;
                shift     <= {frame[62:0], 1'b1};
                mdio_o    <= frame[63];
                mdio_oe   <= 1'b1;
                bit_index <= 7'd0;
                count     <= 8'd0;
            end
        end else if (count != divider) begin
            count <= count + 1'b1;
        end else begin
            count <= 8'd0;
            mdc   <= !mdc;

            // The PHY drives each read bit after the rising edge before it, so
            // D15 is taken on rising edge 48 and D0 on edge 63. Edge 64 is the
            // idle period with MDIO released.
            if (!mdc) begin
                if (read && bit_index >= 7'd48 && bit_index <= 7'd63)
                    read_data <= {read_data[14:0], mdio_sync};
            end else if (bit_index == 7'd64) begin
                busy    <= 1'b0;
                mdio_oe <= 1'b0;
            end else begin
                bit_index <= bit_index + 1'b1;
                mdio_o    <= shift[63];
                shift     <= {shift[62:0], 1'b1};
                mdio_oe   <= (bit_index + 1'b1 < 7'd46) || (!read && bit_index + 1'b1 < 7'd64);
            end
        end
    end

endmodule

`default_nettype wire
