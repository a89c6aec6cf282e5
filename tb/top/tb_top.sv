// -----------------------------------------------------------------------------
// tb_top.sv  Top-level testbench at the device pins
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_top;

    // ---- pins -------------------------------------------------------------------------
    reg         clk_osc_25 = 1'b0;
    reg         pps_in = 1'b0;
    wire        link_l_clk;
    wire        link_l_frame;
    wire [11:0] link_l_data;
    wire        link_r_clk;
    wire        link_r_frame;
    wire [11:0] link_r_data;
    wire        rgmii_rxc;
    wire        rgmii_rx_ctl;
    wire [3:0]  rgmii_rxd;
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

    link_driver #(.NAME("link_l")) link_l (.clk(link_l_clk), .frame(link_l_frame), .data(link_l_data));
    link_driver #(.NAME("link_r")) link_r (.clk(link_r_clk), .frame(link_r_frame), .data(link_r_data));

    // Flops start random here, where the device has them cleared by the
    // global reset, so the transmit pins are watched only once eth_tx has
    // come out of its power-up reset
    bit tx_monitor = 1'b0;

`ifdef TB_NETLIST
    // The netlist's flops start at their initial values, as in the device
    initial tx_monitor = 1'b1;
`else
    initial begin
        wait (dut.rst_eth_tx === 1'b1);
        wait (dut.rst_eth_tx === 1'b0);
        tx_monitor = 1'b1;
    end
`endif

    rgmii_phy phy (
        .rxc    (rgmii_rxc),
        .rx_ctl (rgmii_rx_ctl),
        .rxd    (rgmii_rxd),
        .txc    (rgmii_txc),
        .tx_ctl (rgmii_tx_ctl),
        .txd    (rgmii_txd),
        .monitor(tx_monitor)
    );

    // ---- oscillator ------------------------------------------------------------------
    real osc_ppm = 0.0;

    initial begin
        longint edges = 0;
        real    half;
        void'($value$plusargs("osc_ppm=%f", osc_ppm));
        half = 20000.0 * (1.0 - 1.0e-6 * osc_ppm);
        forever begin
            edges = edges + 1;
            #(edges * half - $realtime);
            clk_osc_25 = ~clk_osc_25;
        end
    end

    // ---- run control -------------------------------------------------------------------
    string  case_dir = ".";
    integer log_file;
    integer errors = 0;
    real    end_ps = 1.0e9;
    real    progress_ns = 100000.0;
    integer responses = 0;
    integer reports = 0;
    integer batches = 0;
    integer other_frames = 0;
    integer last_response = -1;
    bit     response_seen [int];

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %0t ps: %s", $realtime, message);
        $fdisplay(log_file, "error %0.0f %s", $realtime, message);
    endtask

    initial begin
        real end_ns = 1.0e6;
        void'($value$plusargs("case_dir=%s", case_dir));
        void'($value$plusargs("end_ns=%f", end_ns));
        end_ps = end_ns * 1000.0;
        log_file = $fopen({case_dir, "/tb_frames.txt"}, "w");
        if (log_file == 0)
            $fatal(1, "cannot write %s/tb_frames.txt", case_dir);
    end

    // ---- frames from the engine ------------------------------------------------------
    // Every frame is logged for the checker, and responses are noted so the
    // host program can wait for them
    always @(negedge rgmii_txc) begin
        while (phy.done_hex.size() > 0) begin
            string hex;
            real   when;
            bit    bad;
            hex  = phy.done_hex.pop_front();
            when = phy.done_time.pop_front();
            bad  = phy.done_error.pop_front();
            $fdisplay(log_file, "frame %0.0f %0d %s", when, bad, hex);
            if (bad)
                fail($sformatf("frame %0d from the engine has a bad preamble, FCS or TX_ER", phy.tx_frames));
            else if (hex.len() >= 2 * 24 && hex.substr(2 * 20, 2 * 22 - 1) == "88b5") begin
                string message;
                integer seq_number;
                integer count;
                message = hex.substr(2 * 22, 2 * 23 - 1);
                seq_number = hex.substr(2 * 24, 2 * 26 - 1).atohex();
                count    = hex.substr(2 * 26, 2 * 28 - 1).atohex();
                if (message == "81") begin
                    responses = responses + 1;
                    response_seen[seq_number] = 1'b1;
                    last_response = seq_number;
                end else if (message == "82") begin
                    batches = batches + 1;
                    reports = reports + count;
                end else
                    other_frames = other_frames + 1;
            end else
                other_frames = other_frames + 1;
        end
    end

    // ---- host program -------------------------------------------------------------------
    // Lines: "at NS", "send HEX", "wait SEQUENCE TIMEOUT_NS", "end"
    initial begin
        integer file;
        string  line;
        string  command;
        string  argument;
        real    value;
        integer seq_number;
        real    limit;
        integer status;
        #1;
        file = $fopen({case_dir, "/host.txt"}, "r");
        if (file == 0)
            $fatal(1, "cannot open %s/host.txt", case_dir);
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() == 0 || line.substr(0, 1) == "//")
                continue;
            status = $sscanf(line, "%s", command);
            if (status != 1)
                continue;
            if (command == "at") begin
                void'($sscanf(line, "%s %f", command, value));
                if (value * 1000.0 > $realtime)
                    #(value * 1000.0 - $realtime);
            end else if (command == "send") begin
                void'($sscanf(line, "%s %s", command, argument));
                for (integer k = 0; k + 1 < argument.len(); k += 2)
                    phy.send_byte(argument.substr(k, k + 1).atohex());
                phy.end_frame(argument.len() / 2);
                $fdisplay(log_file, "sent %0.0f %s", $realtime, argument);
            end else if (command == "wait") begin
                void'($sscanf(line, "%s %d %f", command, seq_number, value));
                limit = $realtime + value * 1000.0;
                while (!response_seen.exists(seq_number) && $realtime < limit)
                    #100000;
                if (!response_seen.exists(seq_number))
                    fail($sformatf("no response to request %0d within %0.0f ns", seq_number, value));
            end else if (command == "end")
                break;
            else
                fail({"unknown host program line: ", line});
        end
        $fclose(file);
    end

    // ---- PPS ------------------------------------------------------------------------------
    // Lines: "RISE_NS FALL_NS"
    initial begin
        integer file;
        real    rise;
        real    fall;
        #1;
        file = $fopen({case_dir, "/pps.txt"}, "r");
        if (file != 0) begin
            while ($fscanf(file, "%f %f\n", rise, fall) == 2) begin
                if (rise * 1000.0 > $realtime)
                    #(rise * 1000.0 - $realtime);
                pps_in = 1'b1;
                $fdisplay(log_file, "pps %0.0f", $realtime);
                #(fall * 1000.0 - $realtime);
                pps_in = 1'b0;
            end
            $fclose(file);
        end
    end

    // ---- forced domain resets ------------------------------------------------------------
    // Each reset K is given by reset<K>_domain, reset<K>_start_ns and
    // reset<K>_length_ns. The domain's reset request is forced high for that
    // time, so its synchronizer and everything behind it see a reset of that
    // domain alone.
    task automatic force_reset(input string domain, input real start_ns, input real length_ns);
        if (start_ns * 1000.0 > $realtime)
            #(start_ns * 1000.0 - $realtime);
        $fdisplay(log_file, "reset %0.0f %s", $realtime, domain);
`ifdef TB_NETLIST
        fail("forced domain resets need the RTL hierarchy");
`else
        case (domain)
            "ctrl":    force dut.rst_ctrl_request   = 1'b1;
            "proc":    force dut.rst_proc_request   = 1'b1;
            "eth_tx":  force dut.rst_eth_tx_request = 1'b1;
            "eth_rx":  force dut.rst_eth_rx_request = 1'b1;
            "link_l":  force dut.rst_link_l_request = 1'b1;
            "link_r":  force dut.rst_link_r_request = 1'b1;
            default:   fail({"unknown reset domain ", domain});
        endcase
        #(length_ns * 1000.0);
        case (domain)
            "ctrl":    release dut.rst_ctrl_request;
            "proc":    release dut.rst_proc_request;
            "eth_tx":  release dut.rst_eth_tx_request;
            "eth_rx":  release dut.rst_eth_rx_request;
            "link_l":  release dut.rst_link_l_request;
            "link_r":  release dut.rst_link_r_request;
            default:   ;
        endcase
`endif
    endtask

    task automatic scheduled_reset(input integer number);
        string domain;
        real   start_ns;
        real   length_ns;
        #1;
        if ($value$plusargs($sformatf("reset%0d_domain=%%s", number), domain)) begin
            if (!$value$plusargs($sformatf("reset%0d_start_ns=%%f", number), start_ns) ||
                !$value$plusargs($sformatf("reset%0d_length_ns=%%f", number), length_ns))
                fail($sformatf("reset%0d needs its start and length", number));
            else
                force_reset(domain, start_ns, length_ns);
        end
    endtask

    // Up to eight resets per run, one process each
    initial scheduled_reset(0);
    initial scheduled_reset(1);
    initial scheduled_reset(2);
    initial scheduled_reset(3);
    initial scheduled_reset(4);
    initial scheduled_reset(5);
    initial scheduled_reset(6);
    initial scheduled_reset(7);

    // ---- load monitors ------------------------------------------------------------------------
    // Occupancy of each link's data FIFO as its write side sees it, which is
    // what refuses words, and the symbols released into the lanes
    integer fifo_peak [2] = '{0, 0};
    integer fifo_overflow_cycles [2] = '{0, 0};
    longint released = 0;
    longint released_elements = 0;
    real    first_release_ns = 0.0;
    real    last_release_ns = 0.0;

`ifndef TB_NETLIST
    always @(posedge dut.u_link_l.core.symbol_fifo.wr_clk) begin
        if (dut.u_link_l.core.symbol_fifo.wr_used > fifo_peak[0])
            fifo_peak[0] = dut.u_link_l.core.symbol_fifo.wr_used;
        if (dut.u_link_l.core.symbol_fifo.wr_overflow)
            fifo_overflow_cycles[0] = fifo_overflow_cycles[0] + 1;
    end

    always @(posedge dut.u_link_r.core.symbol_fifo.wr_clk) begin
        if (dut.u_link_r.core.symbol_fifo.wr_used > fifo_peak[1])
            fifo_peak[1] = dut.u_link_r.core.symbol_fifo.wr_used;
        if (dut.u_link_r.core.symbol_fifo.wr_overflow)
            fifo_overflow_cycles[1] = fifo_overflow_cycles[1] + 1;
    end

    // Order item: kind [72:71], n [47:37], links present [34:33]
    always @(posedge dut.clk_proc) begin
        if (dut.order_valid && dut.order_ready && dut.order_data[72:71] == 2'd0) begin
            released = released + 1;
            released_elements = released_elements
                + 4 * dut.order_data[47:37] * (dut.order_data[33] + dut.order_data[34]);
            if (released == 1)
                first_release_ns = $realtime / 1000.0;
            last_release_ns = $realtime / 1000.0;
        end
    end
`endif

    task automatic log_monitors;
`ifndef TB_NETLIST
        $fdisplay(log_file, "monitor fifo link_l %0d %0d", fifo_peak[0], fifo_overflow_cycles[0]);
        $fdisplay(log_file, "monitor fifo link_r %0d %0d", fifo_peak[1], fifo_overflow_cycles[1]);
        $fdisplay(log_file, "monitor release %0d %0d %0.0f %0.0f", released, released_elements,
            first_release_ns, last_release_ns);
`endif
    endtask

    // ---- progress and end -------------------------------------------------------------------
    initial begin
        void'($value$plusargs("progress_ns=%f", progress_ns));
        forever begin
            #(progress_ns * 1000.0);
            $display("%0.3f us: link_l element %0d, link_r element %0d, %0d responses, %0d reports in %0d batches",
                $realtime / 1.0e6, link_l.elements_played, link_r.elements_played, responses, reports, batches);
        end
    end

    initial begin
        #1;
        #(end_ps - $realtime);
        if (phy.txc_errors > 0)
            fail($sformatf("%0d RGMII TXC periods off 8 ns", phy.txc_errors));
        log_monitors();
        $fdisplay(log_file, "end %0.0f %0d %0d %0d %0d", $realtime, responses, reports, batches, other_frames);
        $fclose(log_file);
        $display("tb_top: %0d responses, %0d reports in %0d batches, %0d other frames, %0d errors",
            responses, reports, batches, other_frames, errors);
        if (errors != 0)
            $fatal(1, "tb_top: %0d errors", errors);
        $finish;
    end

endmodule
