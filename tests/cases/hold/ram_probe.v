// -----------------------------------------------------------------------------
// ram_probe.v  Registers into a distributed RAM write port
// -----------------------------------------------------------------------------

// The write address and data of a 16 x 4 distributed RAM come straight from
// registers on the RAM's own global clock. In the packed design they enter
// the RAMW cell of the RAM's slice, which passes them to the RAM cells.

module ram_probe (
    input  wire       clk,
    input  wire [1:0] d,
    output wire       q
);

    wire global_clock;

    DCCA buffer (
        .CLKI (clk),
        .CE   (1'b1),
        .CLKO (global_clock)
    );

    reg [3:0] write_address;
    reg [3:0] write_data;
    reg [3:0] read_address;
    reg [3:0] read_data;
    reg [3:0] memory [0:15];

    always @(posedge global_clock) begin
        write_address <= write_address + {3'b000, d[0]};
        write_data    <= {write_data[2:0], d[1]};
        read_address  <= read_address - 4'd1;
        memory[write_address] <= write_data;
        read_data     <= memory[read_address];
    end

    assign q = ^read_data;

endmodule
