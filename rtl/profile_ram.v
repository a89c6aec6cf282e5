// -----------------------------------------------------------------------
// profile_ram.v  One 512 x 36 block of the profile store
// -----------------------------------------------------------------------
`default_nettype none

module profile_ram (
    input  wire        clk,
    input  wire [8:0]  read_addr,
    input  wire        read_select,
    output reg  [35:0] read_data,
    input  wire        write_enable,
    input  wire [8:0]  write_addr,
    input  wire [35:0] write_data
);

    // A read and a write of one word on one edge never meet here, because
    // the pipeline forwards that update, so no bypass logic is wanted.
    (* no_rw_check *)
    reg [35:0] store [0:511];

    always @(posedge clk)
        if (write_enable)
            store[write_addr] <= write_data;

    // Unselected blocks read zero, so the read tree is a plain OR.
    always @(posedge clk)
        if (!read_select)
            read_data <= 36'd0;
        else
            read_data <= store[read_addr];

endmodule

`default_nettype wire
