// -----------------------------------------------------------------------------
// tb_icarus.v  Four-state check of control outputs after reset
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_icarus;

    reg         clk_osc_25 = 1'b0;
    reg         pps_in = 1'b0;
    reg         link_l_clk = 1'b0;
    reg         link_r_clk = 1'b0;
    reg         link_l_frame = 1'b0;
    reg         link_r_frame = 1'b0;
    reg  [11:0] link_l_data = 12'd0;
    reg  [11:0] link_r_data = 12'd0;
    reg         rgmii_rxc = 1'b0;
    reg         rgmii_rx_ctl = 1'b0;
    reg  [3:0]  rgmii_rxd = 4'd0;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        mdc;
    tri1        mdio;

    top dut (
        .clk_osc_25   (clk_osc_25),
        .pps_in       (pps_in),
        .link_l_clk   (link_l_clk),
        .link_l_frame (link_l_frame),
        .link_l_data  (link_l_data),
        .link_r_clk   (link_r_clk),
        .link_r_frame (link_r_frame),
        .link_r_data  (link_r_data),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .mdc          (mdc),
        .mdio         (mdio)
    );

    integer checks = 0;
    integer failures = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            checks = checks + 1;
            if (condition !== 1'b1) begin
                failures = failures + 1;
                $display("FAIL %0t ps: %0s", $realtime, what);
            end
        end
    endtask

    // ---- clocks -----------------------------------------------------------------------
    always #20000 clk_osc_25 = ~clk_osc_25;
    always #4000  rgmii_rxc = ~rgmii_rxc;

    // Idle training words on both links, the clock in the middle of each bit
    initial begin
        #1234;
        forever begin
            link_l_data  = 12'hFFF;
            link_l_frame = 1'b1;
            #1250 link_l_clk = 1'b1;
            #1250 link_l_data = 12'h000;
            link_l_frame = 1'b0;
            #1250 link_l_clk = 1'b0;
            #1250 link_l_data = 12'h000;
            link_l_frame = 1'b0;
            #1250 link_l_clk = 1'b1;
            #1250 link_l_data = 12'hFFF;
            link_l_frame = 1'b1;
            #1250 link_l_clk = 1'b0;
            #1250;
        end
    end

    initial begin
        #3321;
        forever begin
            link_r_data  = 12'hFFF;
            link_r_frame = 1'b1;
            #1250 link_r_clk = 1'b1;
            #1250 link_r_data = 12'h000;
            link_r_frame = 1'b0;
            #1250 link_r_clk = 1'b0;
            #1250 link_r_data = 12'h000;
            link_r_frame = 1'b0;
            #1250 link_r_clk = 1'b1;
            #1250 link_r_data = 12'hFFF;
            link_r_frame = 1'b1;
            #1250 link_r_clk = 1'b0;
            #1250;
        end
    end

    // ---- one register read to the reset address, after training ----------------------
    // The receive capture drops the frames of its search, so 40 filler
    // frames to another address go first
    localparam integer FILLERS   = 40;
    localparam integer OFFSET_PS = 2600;

    reg [7:0] frame [0:71];
    reg [31:0] crc;
    reg [31:0] seed = 32'd4801;
    integer k;
    integer b;
    integer filler;

    task seal_frame;
        begin
            for (k = 0; k < 7; k = k + 1)
                frame[k] = 8'h55;
            frame[7] = 8'hD5;
            crc = 32'hFFFFFFFF;
            for (k = 8; k < 68; k = k + 1) begin
                crc = crc ^ {24'd0, frame[k]};
                for (b = 0; b < 8; b = b + 1)
                    crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
            end
            crc = ~crc;
            {frame[71], frame[70], frame[69], frame[68]} = crc;
        end
    endtask

    task build_request;
        begin
            {frame[8], frame[9], frame[10], frame[11], frame[12], frame[13]} = 48'h025354410001;
            {frame[14], frame[15], frame[16], frame[17], frame[18], frame[19]} = 48'h02005E100002;
            {frame[20], frame[21]} = 16'h88B5;
            {frame[22], frame[23], frame[24], frame[25], frame[26], frame[27], frame[28], frame[29]} =
                64'h01_00_0001_0001_0000;
            {frame[30], frame[31], frame[32], frame[33], frame[34], frame[35], frame[36], frame[37]} =
                64'h02_00_0000_00000000;
            for (k = 38; k < 68; k = k + 1)
                frame[k] = 8'h00;
            seal_frame;
        end
    endtask

    task build_filler;
        begin
            {frame[8], frame[9], frame[10], frame[11], frame[12], frame[13]} = 48'h02005E1000FE;
            {frame[14], frame[15], frame[16], frame[17], frame[18], frame[19]} = 48'h02005E100002;
            {frame[20], frame[21]} = 16'h88B6;
            for (k = 22; k < 68; k = k + 1)
                frame[k] = $random(seed);
            seal_frame;
        end
    endtask

    // Data and RX_CTL change OFFSET_PS ahead of each RXC edge, as a PHY with
    // its receive delay off seen through a clock insertion of that size
    task send_frame;
        integer n;
        begin
            @(posedge rgmii_rxc);
            #(8000 - OFFSET_PS);
            for (n = 0; n < 72; n = n + 1) begin
                rgmii_rxd    = frame[n][3:0];
                rgmii_rx_ctl = 1'b1;
                #4000 rgmii_rxd = frame[n][7:4];
                #4000;
            end
            rgmii_rx_ctl = 1'b0;
            rgmii_rxd    = 4'd0;
            #96000;
        end
    endtask

    // ---- reset release and output checks ------------------------------------------------
    wire resets_x = (^{dut.rst_ctrl, dut.rst_proc, dut.rst_eth_tx, dut.rst_eth_rx,
                       dut.rst_link_l, dut.rst_link_r}) === 1'bx;
    wire in_reset = dut.rst_ctrl | dut.rst_proc | dut.rst_eth_tx | dut.rst_eth_rx
                  | dut.rst_link_l | dut.rst_link_r;
    reg  watching = 1'b0;
    integer tx_bytes = 0;

    always @(posedge rgmii_txc or negedge rgmii_txc)
        if (watching) begin
            #2000;
            check(rgmii_tx_ctl !== 1'bx && rgmii_tx_ctl !== 1'bz, "rgmii_tx_ctl known");
            if (rgmii_tx_ctl === 1'b1) begin
                check((^rgmii_txd) !== 1'bx, "rgmii_txd known while TX_CTL is high");
                tx_bytes = tx_bytes + 1;
            end
        end

    always @(mdc or mdio)
        if (watching) begin
            check(mdc !== 1'bx && mdc !== 1'bz, "mdc known");
            check(mdio !== 1'bx, "mdio known");
        end

    initial begin
        #100000000;
        check(!resets_x && !in_reset, "every domain out of reset by 100 us");
        watching = 1'b1;
        check(rgmii_txc !== 1'bx && rgmii_tx_ctl !== 1'bx && mdc !== 1'bx, "outputs known at reset end");
        for (filler = 0; filler < FILLERS; filler = filler + 1) begin
            build_filler;
            send_frame;
        end
        check(tx_bytes == 0, "no response to a filler frame");
        build_request;
        send_frame;
        #30000000;
        check(tx_bytes > 0, "a response frame was sent");
        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

endmodule
