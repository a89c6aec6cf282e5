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
        .monitor(tx_monitor),
        .mdc    (mdc),
        .mdio   (mdio)
    );

`ifndef TB_NETLIST
    always @(dut.mdio_oe or phy.mdio_drive)
        if (dut.mdio_oe === 1'b1 && phy.mdio_drive)
            fail("MDIO driven by the engine and the PHY at once");
`endif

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
            // A broken frame is judged by the checker, because a reset may cut one
            if (bad)
                $display("%0t ps: frame %0d from the engine has a bad preamble, FCS or TX_ER", $realtime, phy.tx_frames);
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

    // Start of every frame to the engine, the time at which RX_CTL leaves
    // the PHY. The line is written when the PHY picks the frame, just before.
    always @(phy.frames_started)
        if (phy.frames_started > 0)
            $fdisplay(log_file, "rx %0.0f", phy.start_pin_ps);

    // ---- receive capture training ------------------------------------------------------
    // Filler frames go to a unicast address and EtherType that the engine
    // ignores, so they train the capture without touching any counter
    localparam [47:0] FILLER_MAC  = 48'h02005E1000FE;
    localparam [47:0] FILLER_HOST = 48'h02005E100002;

    function automatic reg [31:0] frame_crc(ref byte frame [$], input integer first, input integer last);
        reg [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (integer k = first; k < last; k++) begin
            crc = crc ^ {24'd0, frame[k]};
            for (integer b = 0; b < 8; b++)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
        return ~crc;
    endfunction

    task automatic send_filler(input integer size);
        byte   frame [$];
        string hex;
        reg [31:0] crc;
        for (integer k = 0; k < 7; k++)
            frame.push_back(8'h55);
        frame.push_back(8'hD5);
        for (integer k = 5; k >= 0; k--)
            frame.push_back(FILLER_MAC[8 * k +: 8]);
        for (integer k = 5; k >= 0; k--)
            frame.push_back(FILLER_HOST[8 * k +: 8]);
        frame.push_back(8'h88);
        frame.push_back(8'hB6);
        for (integer k = 0; k < size - 18; k++)
            frame.push_back(8'($urandom_range(255, 0)));
        crc = frame_crc(frame, 8, frame.size());
        for (integer k = 0; k < 4; k++)
            frame.push_back(crc[8 * k +: 8]);
        hex = "";
        foreach (frame[k]) begin
            phy.send_byte(frame[k]);
            hex = {hex, $sformatf("%02x", frame[k])};
        end
        phy.end_frame(frame.size());
        $fdisplay(log_file, "sent %0.0f %s", $realtime, hex);
    endtask

`ifndef TB_NETLIST
    always @(negedge dut.rst_eth_rx)
        $fdisplay(log_file, "rxready %0.0f", $realtime);

    // Every tap change of a DELAYF outside the links is logged, so the
    // checker can tell whether a sampling point moved under a frame
    bind DELAYF delay_watch watch (.taps(taps));

    always @(dut.u_host_if.rx_training.locked)
        $fdisplay(log_file, "locked %0.0f %0d", $realtime, dut.u_host_if.rx_training.locked);

    // Every frame that the capture judges, with its FCS result, so that a
    // lost filler is seen as well as a lost request
    always @(posedge dut.u_host_if.rx_training.clk)
        if (dut.u_host_if.rx_training.fcs_done
                || (dut.u_host_if.rx_training.frame_end && !dut.u_host_if.rx_training.frame_sfd))
            $fdisplay(log_file, "rxresult %0.0f %0d", $realtime,
                      dut.u_host_if.rx_training.fcs_done && dut.u_host_if.rx_training.fcs_good);
`endif

    // ---- host program -------------------------------------------------------------------
    // Lines: "at NS", "send HEX", "wait SEQUENCE TIMEOUT_NS", "during DOMAIN TIMEOUT_NS",
    // "release DOMAIN TIMEOUT_NS", "sized TIMEOUT_NS", "train COUNT SIZE", "pause NS",
    // "phy SETTING VALUE", "reset DOMAIN LENGTH_NS", "end"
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
            end else if (command == "sized") begin
                // Waits until window_map has sized a slot-end item ahead of it
                void'($sscanf(line, "%s %f", command, value));
`ifdef TB_NETLIST
                fail("waiting for a slot-end sizing needs the RTL hierarchy");
`else
                limit = $realtime + value * 1000.0;
                while (dut.u_window_map.flush_sized !== 1'b1 && $realtime < limit)
                    @(posedge dut.clk_proc);
                if ($realtime >= limit)
                    fail($sformatf("no slot-end item sized within %0.0f ns", value));
                else
                    $fdisplay(log_file, "note %0.0f slot-end item sized", $realtime);
`endif
            end else if (command == "during") begin
                // Waits until a domain is in reset
                void'($sscanf(line, "%s %s %f", command, argument, value));
`ifdef TB_NETLIST
                fail("waiting for a domain reset needs the RTL hierarchy");
`else
                limit = $realtime + value * 1000.0;
                seq_number = domain_number(argument);
                if (seq_number < 0)
                    fail({"unknown domain in ", line});
                else begin
                    while (domain_resets[seq_number] !== 1'b1 && $realtime < limit)
                        #1000;
                    if ($realtime >= limit)
                        fail($sformatf("no %s reset within %0.0f ns", argument, value));
                end
`endif
            end else if (command == "release") begin
                // Waits for the end of a domain reset, so the next frame starts
                // at the first receive clock edge after it
                void'($sscanf(line, "%s %s %f", command, argument, value));
`ifdef TB_NETLIST
                fail("waiting for a domain reset needs the RTL hierarchy");
`else
                limit = $realtime + value * 1000.0;
                seq_number = domain_number(argument);
                if (seq_number < 0)
                    fail({"unknown domain in ", line});
                else begin
                    while (domain_resets[seq_number] !== 1'b1 && $realtime < limit)
                        #1000;
                    while (domain_resets[seq_number] !== 1'b0 && $realtime < limit)
                        #100;
                    if ($realtime >= limit)
                        fail($sformatf("no end of a %s reset within %0.0f ns", argument, value));
                end
`endif
            end else if (command == "train") begin
                // Filler frames of SIZE bytes without preamble, from the end
                // of any eth_rx reset on
                integer size;
                size = 64;
                void'($sscanf(line, "%s %d %d", command, seq_number, size));
                if (size < 64 || size > 1518)
                    fail({"filler size out of range in ", line});
`ifndef TB_NETLIST
                wait (dut.rst_eth_rx === 1'b0);
`endif
                $fdisplay(log_file, "train %0.0f %0d %0d", $realtime, seq_number, size);
                repeat (seq_number)
                    send_filler(size);
            end else if (command == "pause") begin
                void'($sscanf(line, "%s %f", command, value));
                #(value * 1000.0);
            end else if (command == "phy") begin
                // A PHY timing setting, taken while no frame is queued
                void'($sscanf(line, "%s %s %f", command, argument, value));
                while (!phy.idle())
                    #1000;
                phy.set_timing(argument, value);
                $fdisplay(log_file, "phy %0.0f %s %0.3f", $realtime, argument, value);
            end else if (command == "reset") begin
                // A domain reset now, returning once the domain is out of it
                void'($sscanf(line, "%s %s %f", command, argument, value));
                force_reset(argument, $realtime / 1000.0, value, "time", 0.0, "time", 0.0, 0.0);
            end else if (command == "end") begin
                if (program_tail_ns > 0.0)
                    -> program_done;
                break;
            end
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
    // Each reset K is given by reset<K>_domain and reset<K>_start_ns. The
    // domain's reset request is forced high from then, or from the first
    // trigger event after then (reset<K>_trigger, reset<K>_delay_ns), so its
    // synchronizer and everything behind it see a reset of that domain alone.
    // The request ends after reset<K>_length_ns, or on a release event:
    // "marker" ends it reset<K>_release_ns after the register bus takes a
    // read of address 0, "wait" as soon as a request waits for a response
    // queue that is in reset. reset<K>_hold_up_ns holds a link's up level.
`ifndef TB_NETLIST
    // Unit copies of the proc and link resets, which leave reset last
    wire [5:0] domain_resets = {dut.rst_link_r_host, dut.rst_link_l_host, dut.rst_eth_rx, dut.rst_eth_tx,
                                dut.rst_proc_host, dut.rst_ctrl};

    function automatic integer domain_number(input string domain);
        case (domain)
            "ctrl":   return 0;
            "proc":   return 1;
            "eth_tx": return 2;
            "eth_rx": return 3;
            "link_l": return 4;
            "link_r": return 5;
            default:  return -1;
        endcase
    endfunction

    task automatic wait_trigger(input string trigger);
        case (trigger)
            "time":     ;
            "burst":    wait (dut.upd_valid === 1'b1);
            "batch":    wait (dut.emit_valid === 1'b1);
            "request":  wait (dut.u_host_if.parser.state >= 4'd4 && dut.u_host_if.parser.state <= 4'd9);
            "rx_frame": wait (rgmii_rx_ctl === 1'b1);
            "tx_frame": wait (rgmii_tx_ctl === 1'b1);
            "release":  wait (dut.order_valid === 1'b1 && dut.order_ready === 1'b1 && dut.order_data[72:71] === 2'd0);
            default:    fail({"unknown reset trigger ", trigger});
        endcase
    endtask

    task automatic wait_release(input string mode, input real length_ns, input real release_ns);
        case (mode)
            "time":   #(length_ns * 1000.0);
            "marker": begin
                @(posedge clk_osc_25);
                while (!(dut.u_host_if.parser.reg_req === 1'b1 && dut.u_host_if.parser.reg_addr === 16'h0000))
                    @(posedge clk_osc_25);
                #(release_ns * 1000.0);
            end
            "wait":   wait (dut.u_host_if.parser.state === 4'd1 && dut.u_host_if.parser.resp_in_reset === 1'b1);
            default:  fail({"unknown reset release ", mode});
        endcase
    endtask
`endif

    task automatic force_reset(input string domain, input real start_ns, input real length_ns,
                               input string trigger, input real delay_ns, input string mode,
                               input real release_ns, input real hold_up_ns);
        integer number;
        if (start_ns * 1000.0 > $realtime)
            #(start_ns * 1000.0 - $realtime);
`ifdef TB_NETLIST
        fail("forced domain resets need the RTL hierarchy");
`else
        wait_trigger(trigger);
        #(delay_ns * 1000.0);
        $fdisplay(log_file, "reset %0.0f %s", $realtime, domain);
        case (domain)
            "ctrl":    force dut.rst_ctrl_request   = 1'b1;
            "proc":    force dut.rst_proc_request   = 1'b1;
            "eth_tx":  force dut.rst_eth_tx_request = 1'b1;
            "eth_rx":  force dut.rst_eth_rx_request = 1'b1;
            "link_l":  force dut.rst_link_l_request = 1'b1;
            "link_r":  force dut.rst_link_r_request = 1'b1;
            default:   fail({"unknown reset domain ", domain});
        endcase
        // The link's up level can be held for a while, so proc sees the FIFO
        // reset before link_up falls, as a slower synchronizer would show it
        if (hold_up_ns > 0.0) begin
            if (domain == "link_l")
                force dut.link_l_up = 1'b1;
            else if (domain == "link_r")
                force dut.link_r_up = 1'b1;
            fork
                begin
                    #(hold_up_ns * 1000.0);
                    if (domain == "link_l")
                        release dut.link_l_up;
                    else if (domain == "link_r")
                        release dut.link_r_up;
                    $fdisplay(log_file, "note %0.0f %s link_up released", $realtime, domain);
                end
            join_none
        end
        wait_release(mode, length_ns, release_ns);
        case (domain)
            "ctrl":    release dut.rst_ctrl_request;
            "proc":    release dut.rst_proc_request;
            "eth_tx":  release dut.rst_eth_tx_request;
            "eth_rx":  release dut.rst_eth_rx_request;
            "link_l":  release dut.rst_link_l_request;
            "link_r":  release dut.rst_link_r_request;
            default:   ;
        endcase
        if (domain_number(domain) >= 0) begin
            number = domain_number(domain);
            wait (domain_resets[number] === 1'b0);
        end
        $fdisplay(log_file, "release %0.0f %s", $realtime, domain);
`endif
    endtask

    task automatic scheduled_reset(input integer number);
        string domain;
        string trigger;
        string mode;
        real   start_ns;
        real   length_ns;
        real   delay_ns;
        real   release_ns;
        real   hold_up_ns;
        #1;
        if ($value$plusargs($sformatf("reset%0d_domain=%%s", number), domain)) begin
            hold_up_ns = 0.0;
            void'($value$plusargs($sformatf("reset%0d_hold_up_ns=%%f", number), hold_up_ns));
            trigger    = "time";
            mode       = "time";
            length_ns  = 0.0;
            delay_ns   = 0.0;
            release_ns = 0.0;
            void'($value$plusargs($sformatf("reset%0d_trigger=%%s", number), trigger));
            void'($value$plusargs($sformatf("reset%0d_delay_ns=%%f", number), delay_ns));
            void'($value$plusargs($sformatf("reset%0d_release=%%s", number), mode));
            void'($value$plusargs($sformatf("reset%0d_release_ns=%%f", number), release_ns));
            if (!$value$plusargs($sformatf("reset%0d_start_ns=%%f", number), start_ns) ||
                (mode == "time" && !$value$plusargs($sformatf("reset%0d_length_ns=%%f", number), length_ns)))
                fail($sformatf("reset%0d needs its start and length", number));
            else
                force_reset(domain, start_ns, length_ns, trigger, delay_ns, mode, release_ns, hold_up_ns);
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

    // ---- register accesses against domain resets -------------------------------------------
    // Each access that the register bus takes for proc or a link is logged
    // with the number of ctrl edges since that domain's units left reset (0
    // while in reset). An access answered OK must not have met a reset of
    // its target before the target executed it.
`ifndef TB_NETLIST
    integer since_release [3] = '{0, 0, 0};
    bit     reset_met [3] = '{1'b0, 1'b0, 1'b0};
    bit     executed [3] = '{1'b0, 1'b0, 1'b0};
    bit     target_reset [3];
    integer access_target = -1;
    string  target_names [3] = '{"proc", "link_l", "link_r"};

    always @(posedge dut.clk_proc)
        if (dut.u_host_if.registers.proc_bridge.target_busy && dut.u_host_if.registers.proc_bridge.target_ack)
            executed[0] = 1'b1;
    always @(posedge dut.clk_link_l)
        if (dut.u_host_if.registers.link_l_bridge.target_busy && dut.u_host_if.registers.link_l_bridge.target_ack)
            executed[1] = 1'b1;
    always @(posedge dut.clk_link_r)
        if (dut.u_host_if.registers.link_r_bridge.target_busy && dut.u_host_if.registers.link_r_bridge.target_ack)
            executed[2] = 1'b1;

    always @(posedge dut.clk_ctrl) begin
        target_reset[0] = dut.rst_proc_host;
        target_reset[1] = dut.rst_link_l_host;
        target_reset[2] = dut.rst_link_r_host;
        for (integer d = 0; d < 3; d++) begin
            since_release[d] = target_reset[d] ? 0 : since_release[d] + 1;
            if (target_reset[d] && !executed[d])
                reset_met[d] = 1'b1;
        end

        if (access_target >= 0 && dut.u_host_if.registers.reg_ack) begin
            if (dut.u_host_if.registers.reg_status == 3'd0 && reset_met[access_target])
                fail($sformatf("access to %s answered OK although its domain was reset during it",
                               target_names[access_target]));
            access_target = -1;
        end

        if (dut.u_host_if.registers.reg_req && !dut.u_host_if.registers.waiting) begin
            access_target = dut.u_host_if.registers.hit_proc   ? 0 :
                            dut.u_host_if.registers.hit_link_l ? 1 :
                            dut.u_host_if.registers.hit_link_r ? 2 : -1;
            if (access_target >= 0) begin
                reset_met[access_target] = target_reset[access_target];
                executed[access_target]  = 1'b0;
                $fdisplay(log_file, "access %0.0f %s %04x %0d", $realtime, target_names[access_target],
                          dut.u_host_if.registers.reg_addr, since_release[access_target]);
            end
        end
    end
`endif

    // ---- ports in reset ------------------------------------------------------------------
    // At every rising edge of a port side's clock at which the reset of the
    // logic behind it is asserted (the domain reset, the unit's own copy or
    // the FIFO side's copy), the side must show no ready or valid and take
    // no transfer. The netlist has no such hierarchy, so these checks run on
    // the RTL alone.
    localparam integer PORTS = 33;

    string  port_names [PORTS];
    longint port_edges [PORTS];
    longint port_violations [PORTS];
    integer plant_edge = 0;
    bit [PORTS-1:0] plant_on = '0;
    bit [PORTS-1:0] plant_applied = '0;

`ifndef TB_NETLIST
    initial void'($value$plusargs("plant_ports=%d", plant_edge));

    port_check #(.INDEX( 0), .NAME("rx_fifo_write"), .CLOCK("clk_eth_rx")) check_rx_fifo_write (
        .clk    (dut.clk_eth_rx),
        .resets ({dut.u_host_if.rx_fifo.reset_handshake.wr_rst_local, dut.u_host_if.receive_mac.rst_local, dut.rst_eth_rx}),
        .shown  (dut.u_host_if.rx_fifo.wr_ready),
        .taken  (dut.u_host_if.rx_fifo.wr_push));

    port_check #(.INDEX( 1), .NAME("mac_rx_write"), .CLOCK("clk_eth_rx")) check_mac_rx_write (
        .clk    (dut.clk_eth_rx),
        .resets ({dut.u_host_if.rx_fifo.reset_handshake.wr_rst_local, dut.u_host_if.receive_mac.rst_local, dut.rst_eth_rx}),
        .shown  (dut.u_host_if.receive_mac.fifo_valid),
        .taken  (dut.u_host_if.rx_fifo.wr_push));

    port_check #(.INDEX( 2), .NAME("rx_fifo_read"), .CLOCK("clk_ctrl")) check_rx_fifo_read (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.rx_fifo.rd_valid),
        .taken  (dut.u_host_if.rx_fifo.rd_pop));

    port_check #(.INDEX( 3), .NAME("response_fifo_write"), .CLOCK("clk_ctrl")) check_response_fifo_write (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.response_fifo.wr_ready),
        .taken  (dut.u_host_if.response_fifo.wr_push));

    port_check #(.INDEX( 4), .NAME("response_fifo_read"), .CLOCK("clk_eth_tx")) check_response_fifo_read (
        .clk    (dut.clk_eth_tx),
        .resets ({1'b0, 1'b0, dut.rst_eth_tx}),
        .shown  (dut.u_host_if.response_fifo.rd_valid),
        .taken  (dut.u_host_if.response_fifo.rd_pop));

    port_check #(.INDEX( 5), .NAME("report_fifo_write"), .CLOCK("clk_proc")) check_report_fifo_write (
        .clk    (dut.clk_proc),
        .resets ({dut.u_host_if.report_fifo.reset_handshake.wr_rst_local, dut.rst_proc_host, dut.rst_proc}),
        .shown  (dut.u_host_if.report_fifo.wr_ready),
        .taken  (dut.u_host_if.report_fifo.wr_push));

    port_check #(.INDEX( 6), .NAME("report_fifo_read"), .CLOCK("clk_eth_tx")) check_report_fifo_read (
        .clk    (dut.clk_eth_tx),
        .resets ({dut.u_host_if.report_fifo.reset_handshake.rd_rst_local | dut.u_host_if.report_fifo.reset_handshake.rd_status_local, dut.u_host_if.framer.rst_local, dut.rst_eth_tx}),
        .shown  (dut.u_host_if.report_fifo.rd_valid),
        .taken  (dut.u_host_if.report_fifo.rd_pop));

    port_check #(.INDEX( 7), .NAME("link_l_symbol_write"), .CLOCK("clk_link_l")) check_link_l_symbol_write (
        .clk    (dut.clk_link_l),
        .resets ({1'b0, dut.rst_link_l_core, dut.rst_link_l}),
        .shown  (dut.u_link_l.core.symbol_fifo.wr_record_free != 0),
        .taken  (dut.u_link_l.core.symbol_fifo.wr_accept | dut.u_link_l.core.symbol_fifo.wr_record_push));

    port_check #(.INDEX( 8), .NAME("link_l_symbol_read"), .CLOCK("clk_proc")) check_link_l_symbol_read (
        .clk    (dut.clk_proc),
        .resets ({dut.u_link_l.core.symbol_fifo.reset_handshake.rd_rst_local, dut.rst_proc_link_l, dut.rst_proc}),
        .shown  (dut.u_link_l.core.symbol_fifo.rd_data_valid | dut.u_link_l.core.symbol_fifo.rd_record_valid),
        .taken  (dut.u_link_l.core.symbol_fifo.rd_pop | (dut.u_link_l.core.symbol_fifo.rd_record_valid & dut.u_link_l.core.symbol_fifo.rd_record_ready)));

    port_check #(.INDEX( 9), .NAME("link_l_event_write"), .CLOCK("clk_link_l")) check_link_l_event_write (
        .clk    (dut.clk_link_l),
        .resets ({1'b0, dut.rst_link_l_core, dut.rst_link_l}),
        .shown  (dut.u_link_l.core.event_fifo.wr_ready),
        .taken  (dut.u_link_l.core.event_fifo.wr_push));

    port_check #(.INDEX(10), .NAME("link_l_event_read"), .CLOCK("clk_proc")) check_link_l_event_read (
        .clk    (dut.clk_proc),
        .resets ({dut.u_link_l.core.event_fifo.reset_handshake.rd_rst_local, dut.rst_proc_link_l, dut.rst_proc}),
        .shown  (dut.u_link_l.core.event_fifo.rd_valid),
        .taken  (dut.u_link_l.core.event_fifo.rd_pop));

    port_check #(.INDEX(11), .NAME("link_r_symbol_write"), .CLOCK("clk_link_r")) check_link_r_symbol_write (
        .clk    (dut.clk_link_r),
        .resets ({1'b0, dut.rst_link_r_core, dut.rst_link_r}),
        .shown  (dut.u_link_r.core.symbol_fifo.wr_record_free != 0),
        .taken  (dut.u_link_r.core.symbol_fifo.wr_accept | dut.u_link_r.core.symbol_fifo.wr_record_push));

    port_check #(.INDEX(12), .NAME("link_r_symbol_read"), .CLOCK("clk_proc")) check_link_r_symbol_read (
        .clk    (dut.clk_proc),
        .resets ({dut.u_link_r.core.symbol_fifo.reset_handshake.rd_rst_local, dut.rst_proc_link_r, dut.rst_proc}),
        .shown  (dut.u_link_r.core.symbol_fifo.rd_data_valid | dut.u_link_r.core.symbol_fifo.rd_record_valid),
        .taken  (dut.u_link_r.core.symbol_fifo.rd_pop | (dut.u_link_r.core.symbol_fifo.rd_record_valid & dut.u_link_r.core.symbol_fifo.rd_record_ready)));

    port_check #(.INDEX(13), .NAME("link_r_event_write"), .CLOCK("clk_link_r")) check_link_r_event_write (
        .clk    (dut.clk_link_r),
        .resets ({1'b0, dut.rst_link_r_core, dut.rst_link_r}),
        .shown  (dut.u_link_r.core.event_fifo.wr_ready),
        .taken  (dut.u_link_r.core.event_fifo.wr_push));

    port_check #(.INDEX(14), .NAME("link_r_event_read"), .CLOCK("clk_proc")) check_link_r_event_read (
        .clk    (dut.clk_proc),
        .resets ({dut.u_link_r.core.event_fifo.reset_handshake.rd_rst_local, dut.rst_proc_link_r, dut.rst_proc}),
        .shown  (dut.u_link_r.core.event_fifo.rd_valid),
        .taken  (dut.u_link_r.core.event_fifo.rd_pop));

    port_check #(.INDEX(15), .NAME("proc_bridge_start"), .CLOCK("clk_ctrl")) check_proc_bridge_start (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.registers.proc_bridge.ready),
        .taken  (dut.u_host_if.registers.proc_bridge.request_push));

    port_check #(.INDEX(16), .NAME("proc_bridge_request_write"), .CLOCK("clk_ctrl")) check_proc_bridge_request_write (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.registers.proc_bridge.request_fifo.wr_ready),
        .taken  (dut.u_host_if.registers.proc_bridge.request_fifo.wr_push));

    port_check #(.INDEX(17), .NAME("proc_bridge_request_read"), .CLOCK("clk_proc")) check_proc_bridge_request_read (
        .clk    (dut.clk_proc),
        .resets ({1'b0, dut.rst_proc_host, dut.rst_proc}),
        .shown  (dut.u_host_if.registers.proc_bridge.request_fifo.rd_valid),
        .taken  (dut.u_host_if.registers.proc_bridge.request_fifo.rd_pop));

    port_check #(.INDEX(18), .NAME("proc_bridge_target"), .CLOCK("clk_proc")) check_proc_bridge_target (
        .clk    (dut.clk_proc),
        .resets ({1'b0, dut.rst_proc_host, dut.rst_proc}),
        .shown  (dut.u_host_if.registers.proc_bridge.target_req),
        .taken  (dut.u_host_if.registers.proc_bridge.response_push));

    port_check #(.INDEX(19), .NAME("proc_bridge_response_write"), .CLOCK("clk_proc")) check_proc_bridge_response_write (
        .clk    (dut.clk_proc),
        .resets ({1'b0, dut.rst_proc_host, dut.rst_proc}),
        .shown  (dut.u_host_if.registers.proc_bridge.response_fifo.wr_ready),
        .taken  (dut.u_host_if.registers.proc_bridge.response_fifo.wr_push));

    port_check #(.INDEX(20), .NAME("proc_bridge_response_read"), .CLOCK("clk_ctrl")) check_proc_bridge_response_read (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.registers.proc_bridge.response_fifo.rd_valid),
        .taken  (dut.u_host_if.registers.proc_bridge.response_fifo.rd_pop));

    port_check #(.INDEX(21), .NAME("link_l_bridge_start"), .CLOCK("clk_ctrl")) check_link_l_bridge_start (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.registers.link_l_bridge.ready),
        .taken  (dut.u_host_if.registers.link_l_bridge.request_push));

    port_check #(.INDEX(22), .NAME("link_l_bridge_request_write"), .CLOCK("clk_ctrl")) check_link_l_bridge_request_write (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.registers.link_l_bridge.request_fifo.wr_ready),
        .taken  (dut.u_host_if.registers.link_l_bridge.request_fifo.wr_push));

    port_check #(.INDEX(23), .NAME("link_l_bridge_request_read"), .CLOCK("clk_link_l")) check_link_l_bridge_request_read (
        .clk    (dut.clk_link_l),
        .resets ({1'b0, dut.rst_link_l_host, dut.rst_link_l}),
        .shown  (dut.u_host_if.registers.link_l_bridge.request_fifo.rd_valid),
        .taken  (dut.u_host_if.registers.link_l_bridge.request_fifo.rd_pop));

    port_check #(.INDEX(24), .NAME("link_l_bridge_target"), .CLOCK("clk_link_l")) check_link_l_bridge_target (
        .clk    (dut.clk_link_l),
        .resets ({1'b0, dut.rst_link_l_host, dut.rst_link_l}),
        .shown  (dut.u_host_if.registers.link_l_bridge.target_req),
        .taken  (dut.u_host_if.registers.link_l_bridge.response_push));

    port_check #(.INDEX(25), .NAME("link_l_bridge_response_write"), .CLOCK("clk_link_l")) check_link_l_bridge_response_write (
        .clk    (dut.clk_link_l),
        .resets ({1'b0, dut.rst_link_l_host, dut.rst_link_l}),
        .shown  (dut.u_host_if.registers.link_l_bridge.response_fifo.wr_ready),
        .taken  (dut.u_host_if.registers.link_l_bridge.response_fifo.wr_push));

    port_check #(.INDEX(26), .NAME("link_l_bridge_response_read"), .CLOCK("clk_ctrl")) check_link_l_bridge_response_read (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.registers.link_l_bridge.response_fifo.rd_valid),
        .taken  (dut.u_host_if.registers.link_l_bridge.response_fifo.rd_pop));

    port_check #(.INDEX(27), .NAME("link_r_bridge_start"), .CLOCK("clk_ctrl")) check_link_r_bridge_start (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.registers.link_r_bridge.ready),
        .taken  (dut.u_host_if.registers.link_r_bridge.request_push));

    port_check #(.INDEX(28), .NAME("link_r_bridge_request_write"), .CLOCK("clk_ctrl")) check_link_r_bridge_request_write (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.registers.link_r_bridge.request_fifo.wr_ready),
        .taken  (dut.u_host_if.registers.link_r_bridge.request_fifo.wr_push));

    port_check #(.INDEX(29), .NAME("link_r_bridge_request_read"), .CLOCK("clk_link_r")) check_link_r_bridge_request_read (
        .clk    (dut.clk_link_r),
        .resets ({1'b0, dut.rst_link_r_host, dut.rst_link_r}),
        .shown  (dut.u_host_if.registers.link_r_bridge.request_fifo.rd_valid),
        .taken  (dut.u_host_if.registers.link_r_bridge.request_fifo.rd_pop));

    port_check #(.INDEX(30), .NAME("link_r_bridge_target"), .CLOCK("clk_link_r")) check_link_r_bridge_target (
        .clk    (dut.clk_link_r),
        .resets ({1'b0, dut.rst_link_r_host, dut.rst_link_r}),
        .shown  (dut.u_host_if.registers.link_r_bridge.target_req),
        .taken  (dut.u_host_if.registers.link_r_bridge.response_push));

    port_check #(.INDEX(31), .NAME("link_r_bridge_response_write"), .CLOCK("clk_link_r")) check_link_r_bridge_response_write (
        .clk    (dut.clk_link_r),
        .resets ({1'b0, dut.rst_link_r_host, dut.rst_link_r}),
        .shown  (dut.u_host_if.registers.link_r_bridge.response_fifo.wr_ready),
        .taken  (dut.u_host_if.registers.link_r_bridge.response_fifo.wr_push));

    port_check #(.INDEX(32), .NAME("link_r_bridge_response_read"), .CLOCK("clk_ctrl")) check_link_r_bridge_response_read (
        .clk    (dut.clk_ctrl),
        .resets ({1'b0, 1'b0, dut.rst_ctrl}),
        .shown  (dut.u_host_if.registers.link_r_bridge.response_fifo.rd_valid),
        .taken  (dut.u_host_if.registers.link_r_bridge.response_fifo.rd_pop));

    // Planted run: the shown signal of each port is forced for one edge of
    // its first reset, at that reset's edge plant_edge
    task automatic plant_force(input integer index);
        case (index)
             0: force dut.u_host_if.rx_fifo.wr_ready = 1'b1;
             1: force dut.u_host_if.receive_mac.fifo_valid = 1'b1;
             2: force dut.u_host_if.rx_fifo.rd_valid = 1'b1;
             3: force dut.u_host_if.response_fifo.wr_ready = 1'b1;
             4: force dut.u_host_if.response_fifo.rd_valid = 1'b1;
             5: force dut.u_host_if.report_fifo.wr_ready = 1'b1;
             6: force dut.u_host_if.report_fifo.rd_valid = 1'b1;
             7: force dut.u_link_l.core.symbol_fifo.wr_record_free = 1;
             8: force dut.u_link_l.core.symbol_fifo.rd_data_valid = 1'b1;
             9: force dut.u_link_l.core.event_fifo.wr_ready = 1'b1;
            10: force dut.u_link_l.core.event_fifo.rd_valid = 1'b1;
            11: force dut.u_link_r.core.symbol_fifo.wr_record_free = 1;
            12: force dut.u_link_r.core.symbol_fifo.rd_data_valid = 1'b1;
            13: force dut.u_link_r.core.event_fifo.wr_ready = 1'b1;
            14: force dut.u_link_r.core.event_fifo.rd_valid = 1'b1;
            15: force dut.u_host_if.registers.proc_bridge.ready = 1'b1;
            16: force dut.u_host_if.registers.proc_bridge.request_fifo.wr_ready = 1'b1;
            17: force dut.u_host_if.registers.proc_bridge.request_fifo.rd_valid = 1'b1;
            18: force dut.u_host_if.registers.proc_bridge.target_req = 1'b1;
            19: force dut.u_host_if.registers.proc_bridge.response_fifo.wr_ready = 1'b1;
            20: force dut.u_host_if.registers.proc_bridge.response_fifo.rd_valid = 1'b1;
            21: force dut.u_host_if.registers.link_l_bridge.ready = 1'b1;
            22: force dut.u_host_if.registers.link_l_bridge.request_fifo.wr_ready = 1'b1;
            23: force dut.u_host_if.registers.link_l_bridge.request_fifo.rd_valid = 1'b1;
            24: force dut.u_host_if.registers.link_l_bridge.target_req = 1'b1;
            25: force dut.u_host_if.registers.link_l_bridge.response_fifo.wr_ready = 1'b1;
            26: force dut.u_host_if.registers.link_l_bridge.response_fifo.rd_valid = 1'b1;
            27: force dut.u_host_if.registers.link_r_bridge.ready = 1'b1;
            28: force dut.u_host_if.registers.link_r_bridge.request_fifo.wr_ready = 1'b1;
            29: force dut.u_host_if.registers.link_r_bridge.request_fifo.rd_valid = 1'b1;
            30: force dut.u_host_if.registers.link_r_bridge.target_req = 1'b1;
            31: force dut.u_host_if.registers.link_r_bridge.response_fifo.wr_ready = 1'b1;
            32: force dut.u_host_if.registers.link_r_bridge.response_fifo.rd_valid = 1'b1;
            default: fail($sformatf("no planted force for port %0d", index));
        endcase
    endtask

    task automatic plant_release(input integer index);
        case (index)
             0: release dut.u_host_if.rx_fifo.wr_ready;
             1: release dut.u_host_if.receive_mac.fifo_valid;
             2: release dut.u_host_if.rx_fifo.rd_valid;
             3: release dut.u_host_if.response_fifo.wr_ready;
             4: release dut.u_host_if.response_fifo.rd_valid;
             5: release dut.u_host_if.report_fifo.wr_ready;
             6: release dut.u_host_if.report_fifo.rd_valid;
             7: release dut.u_link_l.core.symbol_fifo.wr_record_free;
             8: release dut.u_link_l.core.symbol_fifo.rd_data_valid;
             9: release dut.u_link_l.core.event_fifo.wr_ready;
            10: release dut.u_link_l.core.event_fifo.rd_valid;
            11: release dut.u_link_r.core.symbol_fifo.wr_record_free;
            12: release dut.u_link_r.core.symbol_fifo.rd_data_valid;
            13: release dut.u_link_r.core.event_fifo.wr_ready;
            14: release dut.u_link_r.core.event_fifo.rd_valid;
            15: release dut.u_host_if.registers.proc_bridge.ready;
            16: release dut.u_host_if.registers.proc_bridge.request_fifo.wr_ready;
            17: release dut.u_host_if.registers.proc_bridge.request_fifo.rd_valid;
            18: release dut.u_host_if.registers.proc_bridge.target_req;
            19: release dut.u_host_if.registers.proc_bridge.response_fifo.wr_ready;
            20: release dut.u_host_if.registers.proc_bridge.response_fifo.rd_valid;
            21: release dut.u_host_if.registers.link_l_bridge.ready;
            22: release dut.u_host_if.registers.link_l_bridge.request_fifo.wr_ready;
            23: release dut.u_host_if.registers.link_l_bridge.request_fifo.rd_valid;
            24: release dut.u_host_if.registers.link_l_bridge.target_req;
            25: release dut.u_host_if.registers.link_l_bridge.response_fifo.wr_ready;
            26: release dut.u_host_if.registers.link_l_bridge.response_fifo.rd_valid;
            27: release dut.u_host_if.registers.link_r_bridge.ready;
            28: release dut.u_host_if.registers.link_r_bridge.request_fifo.wr_ready;
            29: release dut.u_host_if.registers.link_r_bridge.request_fifo.rd_valid;
            30: release dut.u_host_if.registers.link_r_bridge.target_req;
            31: release dut.u_host_if.registers.link_r_bridge.response_fifo.wr_ready;
            32: release dut.u_host_if.registers.link_r_bridge.response_fifo.rd_valid;
            default: ;
        endcase
    endtask

    always @(plant_on)
        for (integer k = 0; k < PORTS; k++)
            if (plant_on[k] != plant_applied[k]) begin
                if (plant_on[k])
                    plant_force(k);
                else
                    plant_release(k);
                plant_applied[k] = plant_on[k];
            end
`endif

    task automatic log_ports;
`ifdef TB_NETLIST
        $fdisplay(log_file, "ports netlist");
`else
        for (integer k = 0; k < PORTS; k++)
            $fdisplay(log_file, "ports %s %0d %0d", port_names[k], port_edges[k], port_violations[k]);
`endif
    endtask

    // ---- forced underruns on both links -------------------------------------------------------
    // Both links' underrun strobes are forced high in the same proc cycles,
    // from underrun_start_ns for underrun_cycles cycles, to drive the held
    // second count of the counter block.
`ifndef TB_NETLIST
    initial begin
        real    start_ns;
        integer cycles;
        #1;
        if ($value$plusargs("underrun_start_ns=%f", start_ns) && $value$plusargs("underrun_cycles=%d", cycles)) begin
            #(start_ns * 1000.0 - $realtime);
            @(negedge dut.clk_proc);
            force dut.u_symbol_align.link[0].u_align.count_underrun = 1'b1;
            force dut.u_symbol_align.link[1].u_align.count_underrun = 1'b1;
            repeat (cycles) @(negedge dut.clk_proc);

            // A released reg keeps the forced 1 until its next assignment, which
            // the counter would see as one more underrun, so 0 is forced first
            force dut.u_symbol_align.link[0].u_align.count_underrun = 1'b0;
            force dut.u_symbol_align.link[1].u_align.count_underrun = 1'b0;
            @(negedge dut.clk_proc);
            release dut.u_symbol_align.link[0].u_align.count_underrun;
            release dut.u_symbol_align.link[1].u_align.count_underrun;
            $fdisplay(log_file, "note %0.0f underruns forced on both links for %0d cycles", $realtime, cycles);
        end
    end
`endif

    // ---- load monitors ------------------------------------------------------------------------
    // Occupancy of each link's data FIFO as its write side sees it, which is
    // what refuses words, and the symbols released into the lanes. The count
    // is skipped while the write side is held in a FIFO reset, because the
    // read pointer copy clears before the write pointer and the difference
    // then reads up to 8,191 words.
    integer fifo_peak [2] = '{0, 0};
    integer fifo_overflow_cycles [2] = '{0, 0};
    longint released = 0;
    longint released_elements = 0;
    real    first_release_ns = 0.0;
    real    last_release_ns = 0.0;

`ifndef TB_NETLIST
    always @(posedge dut.u_link_l.core.symbol_fifo.wr_clk) begin
        if (!dut.u_link_l.core.symbol_fifo.wr_busy && dut.u_link_l.core.symbol_fifo.wr_used > fifo_peak[0])
            fifo_peak[0] = dut.u_link_l.core.symbol_fifo.wr_used;
        if (dut.u_link_l.core.symbol_fifo.wr_overflow)
            fifo_overflow_cycles[0] = fifo_overflow_cycles[0] + 1;
    end

    always @(posedge dut.u_link_r.core.symbol_fifo.wr_clk) begin
        if (!dut.u_link_r.core.symbol_fifo.wr_busy && dut.u_link_r.core.symbol_fifo.wr_used > fifo_peak[1])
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

    // ---- slot grid monitor ------------------------------------------------------------------
    // Every slot start of the timebase with its number, step and holdover
`ifndef TB_NETLIST
    always @(posedge dut.clk_proc)
        if (dut.slot_start === 1'b1)
            $fdisplay(log_file, "slot %0.0f %0d %0d %0d", $realtime, dut.slot, dut.step, dut.holdover);
`endif

    // Slot-end items taken by window_map, reports taken by the loop, and
    // the host's confirmations and cancellations as they reach it
`ifndef TB_NETLIST
    always @(posedge dut.clk_proc) begin
        if (dut.order_valid === 1'b1 && dut.order_ready === 1'b1 && dut.order_data[72:71] == 2'd2)
            $fdisplay(log_file, "loop %0.0f mark 0 %0d", $realtime, dut.order_data[70:55]);
        if (dut.est_valid === 1'b1 && dut.est_ready === 1'b1)
            $fdisplay(log_file, "loop %0.0f report %0d %0d", $realtime, dut.est_data[255:247], dut.est_data[239:224]);
        if (dut.ta_confirm_valid === 1'b1)
            $fdisplay(log_file, "loop %0.0f confirm %0d 0", $realtime, dut.ta_confirm_user);
        if (dut.ta_cancel_valid === 1'b1)
            $fdisplay(log_file, "loop %0.0f cancel %0d 0", $realtime, dut.ta_cancel_user);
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

    // A run can also end a set time after the host program, which is what
    // the receive capture cases use, their end time then being a bound
    real  program_tail_ns = 0.0;
    event program_done;

    initial begin
        #1;
        void'($value$plusargs("program_tail_ns=%f", program_tail_ns));
        fork
            #(end_ps - $realtime);
            begin
                @(program_done);
                #(program_tail_ns * 1000.0);
            end
        join_any
        disable fork;
        if (phy.txc_errors > 0)
            fail($sformatf("%0d RGMII TXC periods off 8 ns", phy.txc_errors));
        if (phy.mdio_errors > 0)
            fail($sformatf("%0d MDIO frame errors", phy.mdio_errors));
        log_monitors();
        log_ports();
        $fdisplay(log_file, "end %0.0f %0d %0d %0d %0d", $realtime, responses, reports, batches, other_frames);
        $fclose(log_file);
        $display("tb_top: %0d responses, %0d reports in %0d batches, %0d other frames, %0d errors",
            responses, reports, batches, other_frames, errors);
        if (errors != 0)
            $fatal(1, "tb_top: %0d errors", errors);
        $finish;
    end

endmodule


// -----------------------------------------------------------------------------
// delay_watch  Tap changes of one DELAYF, for the receive capture checks
// -----------------------------------------------------------------------------
module delay_watch (
    input integer taps
);

    string path;
    bit    logged = 1'b0;

    function automatic bit in_link(input string name);
        for (integer k = 0; k + 7 <= name.len(); k++)
            if (name.substr(k, k + 6) == "u_link_")
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        path   = $sformatf("%m");
        logged = !in_link(path);
    end

    always @(taps)
        if (logged && tb_top.log_file != 0)
            $fdisplay(tb_top.log_file, "tap %0.0f %s %0d", $realtime, path, taps);

endmodule


// -----------------------------------------------------------------------------
// port_check  No ready, valid or transfer while in reset
// -----------------------------------------------------------------------------
module port_check #(
    parameter integer INDEX = 0,
    parameter string  NAME  = "",
    parameter string  CLOCK = ""
) (
    input wire       clk,
    input wire [2:0] resets,
    input wire       shown,
    input wire       taken
);

    localparam integer LOGGED = 20;

    // Edges are counted in the current reset and since the clock last
    // started, a gap of over three periods counting as a stop
    integer in_reset = 0;
    integer since_start = 0;
    integer resets_seen = 0;
    real    last_edge = -1.0;
    real    period = 0.0;
    bit     planted = 1'b0;
    bit     powered = 1'b0;
    bit [3:0] terms;
    real    asserted_at = -1.0;

    // A reset that asserts in the time step of an edge races that edge, as
    // an asynchronous assertion does in the device, so such an edge is not
    // counted as in reset
    always @(resets)
        if (resets !== 3'b000 && asserted_at < 0.0)
            asserted_at = $realtime;
        else if (resets === 3'b000)
            asserted_at = -1.0;

    initial begin
        tb_top.port_names[INDEX]      = NAME;
        tb_top.port_edges[INDEX]      = 0;
        tb_top.port_violations[INDEX] = 0;
    end

    always @(posedge clk) begin
        if (last_edge < 0.0 || (period > 0.0 && $realtime - last_edge > 3.0 * period))
            since_start = 1;
        else begin
            period = $realtime - last_edge;
            since_start = since_start + 1;
        end
        last_edge = $realtime;

        // Configuration leaves every domain in reset until its power-up
        // reset, so edges ahead of the first assertion count as in reset
        if (resets[0] === 1'b1)
            powered = 1'b1;
        terms = {!powered, resets};
        if (powered && in_reset == 0 && (asserted_at < 0.0 || asserted_at == $realtime))
            terms = 4'b0000;

        if (terms !== 4'b0000) begin
            in_reset = in_reset + 1;
            if (in_reset == 1)
                resets_seen = resets_seen + 1;
            tb_top.port_edges[INDEX] = tb_top.port_edges[INDEX] + 1;
            if (shown !== 1'b0 || taken !== 1'b0) begin
                tb_top.port_violations[INDEX] = tb_top.port_violations[INDEX] + 1;
                if (tb_top.port_violations[INDEX] <= LOGGED)
                    $fdisplay(tb_top.log_file, "port %0.0f %s %s %0d %0d %b %b %b", $realtime, NAME, CLOCK,
                              in_reset, since_start, terms, shown, taken);
            end
        end else
            in_reset = 0;

        // The force goes on just after the edge before the planted one
        if (planted) begin
            tb_top.plant_on[INDEX] = 1'b0;
            planted = 1'b0;
        end
        if (tb_top.plant_edge > 1 && resets_seen == 1 && in_reset == tb_top.plant_edge - 1) begin
            tb_top.plant_on[INDEX] = 1'b1;
            planted = 1'b1;
        end
    end

endmodule
