// -----------------------------------------------------------------------------
// identity_probe.v  Register bus with its identification LUTs on two pins
// -----------------------------------------------------------------------------

`default_nettype none

module identity_probe (
    input  wire clk,
    input  wire d,
    output reg  q
);

    // Request stream
    reg [17:0] shift;
    reg        rst = 1'b1;

    always @(posedge clk) begin
        shift <= {shift[16:0], d};
        rst   <= 1'b0;
    end

    wire [31:0] rdata;

    reg_bus registers (
        .clk               (clk),
        .rst               (rst),
        .reg_req           (shift[17]),
        .reg_we            (shift[16]),
        .reg_addr          (shift[15:0]),
        .reg_wdata         ({2{shift[15:0]}}),
        .reg_ack           (),
        .reg_status        (),
        .reg_rdata         (rdata),
        .status_levels     (9'd0),
        .commit_pending    (1'b0),
        .active_bank       (1'b0),
        .link_l_running    (1'b0),
        .link_r_running    (1'b0),
        .engine_mac        (),
        .host_mac          (),
        .mac_write         (),
        .rx_frame_accepted (1'b0),
        .rx_frame_error    (1'b0),
        .rx_frame_dropped  (1'b0),
        .request_bad       (1'b0),
        .tbl_we            (),
        .tbl_addr          (),
        .tbl_wdata         (),
        .tbl_bank          (),
        .mdc               (),
        .mdio_o            (),
        .mdio_oe           (),
        .mdio_i            (1'b1),
        .clk_proc          (clk),
        .rst_proc          (rst),
        .proc_req          (),
        .proc_we           (),
        .proc_addr         (),
        .proc_wdata        (),
        .proc_ack          (1'b0),
        .proc_status       (3'd0),
        .proc_rdata        (32'd0),
        .clk_link_l        (clk),
        .rst_link_l        (rst),
        .link_l_req        (),
        .link_l_we         (),
        .link_l_addr       (),
        .link_l_wdata      (),
        .link_l_ack        (1'b0),
        .link_l_status     (3'd0),
        .link_l_rdata      (32'd0),
        .clk_link_r        (clk),
        .rst_link_r        (rst),
        .link_r_req        (),
        .link_r_we         (),
        .link_r_addr       (),
        .link_r_wdata      (),
        .link_r_ack        (1'b0),
        .link_r_status     (3'd0),
        .link_r_rdata      (32'd0)
    );

    // Read data out
    always @(posedge clk)
        q <= ^rdata;

endmodule

`default_nettype wire
