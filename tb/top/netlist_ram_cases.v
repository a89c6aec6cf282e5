// -----------------------------------------------------------------------------
// netlist_ram_cases.v  Block RAM shapes for the cell model check
// -----------------------------------------------------------------------------
`default_nettype none

module netlist_ram_cases (
    input  wire         clk,
    input  wire [127:0] stimulus,
    output wire [255:0] result
);

    wire [13:0] write_addr  = stimulus[13:0];
    wire [13:0] read_addr   = stimulus[27:14];
    wire [35:0] write_data  = stimulus[63:28];
    wire [3:0]  write_bytes = stimulus[67:64];
    wire        read_enable = stimulus[68];
    wire        read_select = stimulus[69];

    // Collisions are made frequent by a small address space on some cases
    wire [13:0] near_write = {10'd0, write_addr[3:0]};
    wire [13:0] near_read  = {10'd0, read_addr[3:0]};

    // Write enables one apiece
    wire [7:0] write_enable = stimulus[77:70];

    // ---- 512 x 36, reset read select -----------------------------------------

    wire [35:0] profile_data;

    profile_ram u_profile (
        .clk          (clk),
        .read_addr    (near_read[8:0] | read_addr[12:4]),
        .read_select  (read_select),
        .read_data    (profile_data),
        .write_enable (write_enable[0]),
        .write_addr   (near_write[8:0] | write_addr[12:4]),
        .write_data   (write_data)
    );

    // ---- 512 x 36, byte enables ---------------------------------------------

    reg [35:0] byte_mem [0:511];
    reg [35:0] byte_q;

    always @(posedge clk) begin
        if (write_enable[1] && write_bytes[0]) byte_mem[near_write[8:0]][8:0]   <= write_data[8:0];
        if (write_enable[1] && write_bytes[1]) byte_mem[near_write[8:0]][17:9]  <= write_data[17:9];
        if (write_enable[1] && write_bytes[2]) byte_mem[near_write[8:0]][26:18] <= write_data[26:18];
        if (write_enable[1] && write_bytes[3]) byte_mem[near_write[8:0]][35:27] <= write_data[35:27];
    end

    always @(posedge clk)
        if (read_enable)
            byte_q <= byte_mem[near_read[8:0]];

    // ---- 1,024 x 18, read enable -------------------------------------------------

    reg [17:0] mem18 [0:1023];
    reg [17:0] q18;

    always @(posedge clk)
        if (write_enable[2])
            mem18[near_write[9:0]] <= write_data[17:0];

    always @(posedge clk)
        if (read_enable)
            q18 <= mem18[near_read[9:0]];

    // ---- 2,048 x 9 and 4,096 x 4 ------------------------------------------------

    reg [8:0] mem9 [0:2047];
    reg [8:0] q9;
    reg [3:0] mem4 [0:4095];
    reg [3:0] q4;

    always @(posedge clk) begin
        if (write_enable[3])
            mem9[near_write[10:0] | write_addr[13:3]] <= write_data[8:0];
        q9 <= mem9[near_read[10:0] | read_addr[13:3]];
    end

    always @(posedge clk) begin
        if (write_enable[4])
            mem4[write_addr[11:0]] <= write_data[3:0];
        q4 <= mem4[read_addr[11:0]];
    end

    // ---- 16,384 x 1 and 8,192 x 2 ------------------------------------------------

    reg       mem1 [0:16383];
    reg       q1;
    reg [1:0] mem2 [0:8191];
    reg [1:0] q2;

    always @(posedge clk) begin
        if (write_enable[5])
            mem1[write_addr] <= write_data[0];
        q1 <= mem1[read_addr];
    end

    always @(posedge clk) begin
        if (write_enable[6])
            mem2[write_addr[12:0]] <= write_data[1:0];
        q2 <= mem2[read_addr[12:0]];
    end

    // ---- Single port, write first -----------------------------------------------

    reg [17:0] first_mem [0:1023];
    reg [17:0] first_q;

    always @(posedge clk)
        if (write_enable[7]) begin
            first_mem[near_write[9:0]] <= write_data[17:0];
            first_q <= write_data[17:0];
        end else
            first_q <= first_mem[near_write[9:0]];

    // ---- Tables with initial contents --------------------------------------------

    reg [17:0] table18 [0:1023];
    reg [8:0]  table9  [0:2047];
    reg [3:0]  table4  [0:4095];
    reg [17:0] table18_q;
    reg [8:0]  table9_q;
    reg [3:0]  table4_q;

    integer i;
    initial begin
        for (i = 0; i < 1024; i = i + 1)
            table18[i] = (i * 18'd2731 + 18'd99) ^ (i << 7);
        for (i = 0; i < 2048; i = i + 1)
            table9[i] = (i * 9'd37) ^ (i >> 2);
        for (i = 0; i < 4096; i = i + 1)
            table4[i] = (i * 4'd5) ^ (i >> 4) ^ (i >> 8);
    end

    always @(posedge clk) begin
        table18_q <= table18[read_addr[9:0]];
        table9_q  <= table9[read_addr[13:3]];
        table4_q  <= table4[read_addr[11:0]];
    end

    assign result = {profile_data, byte_q, q18, q9, q4, q1, q2, first_q, table18_q, table9_q, table4_q};

endmodule

`default_nettype wire
