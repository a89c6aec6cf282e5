// -----------------------------------------------------------------------------
// rgmii_phy.sv  Gigabit RGMII PHY model, receive clock edge-aligned
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module rgmii_phy (
    // to the engine
    output reg       rxc = 1'b0,
    output reg       rx_ctl = 1'b0,
    output reg [3:0] rxd = 4'd0,
    // from the engine
    input  wire      txc,
    input  wire      tx_ctl,
    input  wire [3:0] txd,
    input  wire      monitor,
    // management
    input  wire      mdc,
    inout  wire      mdio
);

    localparam real    NOMINAL_PS = 8000.0;
    localparam integer GAP_BYTES  = 12;
    localparam integer PINS       = 5;

    // Every data transition is scheduled this long ahead of its earliest
    // pin event, so the skew and hold terms together must stay below it
    localparam real    LEAD_PS    = 1000.0;

    real    rx_ppm = 0.0;
    real    rx_start_ps = 3100.0;

    // ---- receive timing --------------------------------------------------------------
    // The clock insertion inside the device is modelled at the pins: each
    // data and RX_CTL edge leaves offset_ps ahead of the RXC edge that
    // launches it, so the IDDRX1F sees the clock offset_ps late against its
    // data. A toggling pin reads a random bit from hold_ps before to
    // setup_ps after its edge, which is where the IDDRX1F samples nothing
    // certain. Pins 0 to 3 are RXD[3:0] and pin 4 is RX_CTL.
    real    offset_ps = 2000.0;
    real    drift_frame_ps = 0.0;
    real    drift_us_ps = 0.0;
    real    drift_origin_ps = 0.0;
    real    setup_ps = 305.0;
    real    hold_ps = 197.0;
    real    skew_ps [PINS] = '{0.0, 0.0, 0.0, 0.0, 0.0};
    bit     pin_level [PINS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};

    // ---- receive side of the engine --------------------------------------------------
    // Frames are queued whole, preamble and FCS included, and sent in order
    byte    send_queue [$];
    integer frame_lengths [$];
    integer frame_left = 0;
    integer gap_left = GAP_BYTES;
    integer frames_sent = 0;
    integer frames_started = 0;
    real    start_pin_ps = 0.0;
    longint cycle = 0;
    longint data_cycle = 0;

    function automatic real rx_edge(input longint n);
        real nn;
        nn = n;
        return rx_start_ps + NOMINAL_PS * nn * (1.0 - 1.0e-6 * rx_ppm);
    endfunction

    function automatic real data_offset();
        return offset_ps + drift_us_ps * ($realtime - drift_origin_ps) / 1.0e6;
    endfunction

    task automatic send_byte(input byte value);
        send_queue.push_back(value);
    endtask

    task automatic end_frame(input integer length);
        frame_lengths.push_back(length);
    endtask

    function automatic bit idle();
        return frame_lengths.size() == 0 && frame_left == 0 && gap_left == 0;
    endfunction

    // Offset changes take effect from the next data edge; a drift per
    // microsecond runs from the time it is set
    task automatic set_timing(input string name, input real value);
        case (name)
            "offset_ps":      offset_ps = value;
            "drift_frame_ps": drift_frame_ps = value;
            "drift_us_ps":    begin
                offset_ps       = data_offset();
                drift_origin_ps = $realtime;
                drift_us_ps     = value;
            end
            "skew0_ps":       skew_ps[0] = value;
            "skew1_ps":       skew_ps[1] = value;
            "skew2_ps":       skew_ps[2] = value;
            "skew3_ps":       skew_ps[3] = value;
            "skew4_ps":       skew_ps[4] = value;
            default:          $fatal(1, "rgmii_phy: unknown timing setting %s", name);
        endcase
    endtask

    function automatic bit timing_legal();
        foreach (skew_ps[p])
            if (skew_ps[p] - hold_ps < -LEAD_PS || skew_ps[p] > LEAD_PS)
                return 1'b0;
        return setup_ps >= 0.0 && hold_ps >= 0.0;
    endfunction

    // ---- receive clock ---------------------------------------------------------------
    // RXC can be absent from configuration (phy_rxc_absent_ns) or stop once
    // inside a frame: armed at phy_rxc_stop_ns, it stops phy_rxc_stop_delay_ns
    // after the next rise of RX_CTL for phy_rxc_stop_length_ns. The pulses in
    // between are left out while the data pins run on. The first pulse after
    // either is high for phy_rxc_first_high_ps if that is given.
    real    rxc_gap_start_ps = -1.0;
    real    rxc_gap_end_ps = -1.0;
    real    rxc_first_high_ps = 0.0;

    initial begin
        real absent_ns;
        real armed_ns;
        real delay_ns;
        real length_ns;
        if ($value$plusargs("phy_rxc_absent_ns=%f", absent_ns)) begin
            rxc_gap_start_ps = 0.0;
            rxc_gap_end_ps   = absent_ns * 1000.0;
        end else if ($value$plusargs("phy_rxc_stop_ns=%f", armed_ns)) begin
            delay_ns  = 0.0;
            length_ns = 0.0;
            void'($value$plusargs("phy_rxc_stop_delay_ns=%f", delay_ns));
            void'($value$plusargs("phy_rxc_stop_length_ns=%f", length_ns));
            #(armed_ns * 1000.0);

            // Polled, because an event control on this output did not wake
            while (rx_ctl !== 1'b1)
                #500;
            #(delay_ns * 1000.0);
            rxc_gap_start_ps = $realtime;
            rxc_gap_end_ps   = $realtime + length_ns * 1000.0;
            $fdisplay(tb_top.log_file, "note %0.0f RXC stopped for %0.0f ns", $realtime, length_ns);
        end
    end

    initial begin
        bit  resumed;
        real high_ps;
        resumed = 1'b0;
        void'($value$plusargs("phy_ppm=%f", rx_ppm));
        void'($value$plusargs("phy_start_ps=%f", rx_start_ps));
        void'($value$plusargs("phy_rxc_first_high_ps=%f", rxc_first_high_ps));
        forever begin
            #(rx_edge(cycle) - $realtime);
            if (rxc_gap_start_ps >= 0.0 && $realtime >= rxc_gap_start_ps && $realtime < rxc_gap_end_ps) begin
                resumed = 1'b1;
                cycle   = cycle + 1;
                continue;
            end
            high_ps = NOMINAL_PS / 2.0;
            if (resumed && rxc_first_high_ps > 0.0)
                high_ps = rxc_first_high_ps;
            if (resumed)
                $fdisplay(tb_top.log_file, "note %0.0f RXC back, first pulse high for %0.0f ps", $realtime, high_ps);
            resumed = 1'b0;
            rxc = 1'b1;
            #(rx_edge(cycle) + high_ps - $realtime);
            rxc = 1'b0;
            cycle = cycle + 1;
        end
    end

    // ---- receive data ----------------------------------------------------------------
    // One RXC cycle at a time: pick the byte, then play the pin events of
    // its two nibbles in time order
    real    event_time [$];
    integer event_pin [$];
    bit     event_level [$];
    bit     event_random [$];

    task automatic add_event(input real time_ps, input integer pin, input bit level, input bit random_bit);
        integer k;
        k = event_time.size();
        while (k > 0 && event_time[k - 1] > time_ps)
            k = k - 1;
        event_time.insert(k, time_ps);
        event_pin.insert(k, pin);
        event_level.insert(k, level);
        event_random.insert(k, random_bit);
    endtask

    task automatic add_nibble(input real launch_ps, input reg [3:0] nibble, input bit control);
        bit level;
        for (integer p = 0; p < PINS; p++) begin
            level = (p == PINS - 1) ? control : nibble[p];
            if (level != pin_level[p]) begin
                add_event(launch_ps + skew_ps[p] - hold_ps, p, level, 1'b1);
                add_event(launch_ps + skew_ps[p] + setup_ps, p, level, 1'b0);
                pin_level[p] = level;
            end
        end
    endtask

    task automatic drive_pin(input integer pin, input bit level);
        if (pin == PINS - 1)
            rx_ctl = level;
        else
            rxd[pin] = level;
    endtask

    initial begin
        real offset;
        real skew;
        void'($value$plusargs("phy_offset_ps=%f", offset_ps));
        void'($value$plusargs("phy_drift_frame_ps=%f", drift_frame_ps));
        void'($value$plusargs("phy_drift_us_ps=%f", drift_us_ps));
        void'($value$plusargs("phy_setup_ps=%f", setup_ps));
        void'($value$plusargs("phy_hold_ps=%f", hold_ps));
        for (integer p = 0; p < PINS; p++)
            if ($value$plusargs($sformatf("phy_skew%0d_ps=%%f", p), skew))
                skew_ps[p] = skew;
        if (!timing_legal())
            $fatal(1, "rgmii_phy: pin skew and hold must stay within %0.0f ps", LEAD_PS);

        forever begin
            bit       valid;
            reg [7:0] value;

            offset = data_offset();
            if (rx_edge(data_cycle) - offset - LEAD_PS > $realtime)
                #(rx_edge(data_cycle) - offset - LEAD_PS - $realtime);
            if (!timing_legal())
                $fatal(1, "rgmii_phy: pin skew and hold must stay within %0.0f ps", LEAD_PS);

            valid = 1'b0;
            value = 8'h00;
            if (frame_left == 0 && gap_left > 0)
                gap_left = gap_left - 1;
            else if (frame_left == 0 && frame_lengths.size() > 0) begin
                frame_left     = frame_lengths.pop_front();
                start_pin_ps   = rx_edge(data_cycle) - offset + skew_ps[PINS - 1];
                frames_started = frames_started + 1;
            end
            if (frame_left > 0) begin
                valid      = 1'b1;
                value      = send_queue.pop_front();
                frame_left = frame_left - 1;
                if (frame_left == 0) begin
                    frames_sent = frames_sent + 1;
                    gap_left    = GAP_BYTES;
                    offset_ps   = offset_ps + drift_frame_ps;
                end
            end

            add_nibble(rx_edge(data_cycle) - offset, value[3:0], valid);
            add_nibble(rx_edge(data_cycle) + NOMINAL_PS / 2.0 - offset, value[7:4], valid);
            while (event_time.size() > 0) begin
                if (event_time[0] > $realtime)
                    #(event_time[0] - $realtime);
                drive_pin(event_pin[0], event_random[0] ? 1'($urandom_range(1, 0)) : event_level[0]);
                void'(event_time.pop_front());
                void'(event_pin.pop_front());
                void'(event_level.pop_front());
                void'(event_random.pop_front());
            end
            data_cycle = data_cycle + 1;
        end
    end

    // ---- management interface -------------------------------------------------------
    // Clause 22 slave at address mdio_address. A bit from the engine is taken
    // on the rising MDC edge. In a read the PHY drives the second turnaround
    // bit and the data each MDIO_DELAY_PS after the rising edge that ends the
    // bit before, so the engine samples each one on the following rising edge.
    localparam real MDIO_DELAY_PS = 100000.0;

    reg [15:0] mdio_registers [32];
    integer    mdio_address = 1;
    bit        mdio_drive = 1'b0;
    bit        mdio_bit = 1'b1;
    integer    mdio_ones = 0;
    integer    mdio_index = -1;
    reg [13:0] mdio_header;
    reg [15:0] mdio_data;
    bit        mdio_read = 1'b0;
    bit        mdio_selected = 1'b0;
    integer    mdio_reads = 0;
    integer    mdio_writes = 0;
    integer    mdio_errors = 0;

    assign mdio = mdio_drive ? mdio_bit : 1'bz;

    initial begin
        void'($value$plusargs("mdio_address=%d", mdio_address));
        foreach (mdio_registers[r])
            mdio_registers[r] = 16'h0000;
        mdio_registers[0] = 16'h1140;
        mdio_registers[1] = 16'h796D;
        mdio_registers[2] = 16'h5354;
        mdio_registers[3] = 16'h4101;
    end

    task automatic mdio_error(input string message);
        mdio_errors = mdio_errors + 1;
        $display("ERROR %0t ps: MDIO %s", $realtime, message);
    endtask

    // Frame bits are counted from the first start bit (index 0) to the last
    // data bit (index 31)
    always @(posedge mdc) begin
        bit sample;
        sample = (mdio === 1'b0) ? 1'b0 : 1'b1;
        if (mdio_index < 0) begin
            if (!sample && mdio_ones >= 32)
                mdio_index = 0;
            mdio_ones = sample ? mdio_ones + 1 : 0;
        end else begin
            mdio_index = mdio_index + 1;
            if (mdio_index == 1 && !sample) begin
                mdio_error("start field is 00");
                mdio_index = -1;
            end else if (mdio_index >= 2 && mdio_index <= 13) begin
                mdio_header = {mdio_header[12:0], sample};
                if (mdio_index == 13) begin
                    mdio_read     = mdio_header[11:10] == 2'b10;
                    mdio_selected = mdio_header[9:5] == mdio_address[4:0];
                    if (mdio_header[11:10] != 2'b10 && mdio_header[11:10] != 2'b01) begin
                        mdio_error($sformatf("opcode %b", mdio_header[11:10]));
                        mdio_index = -1;
                    end
                end
            end else if (mdio_index == 14) begin
                if (!sample)
                    mdio_error("first turnaround bit driven low");
                if (mdio_read && mdio_selected) begin
                    mdio_data = mdio_registers[mdio_header[4:0]];
                    #(MDIO_DELAY_PS);
                    mdio_drive = 1'b1;
                    mdio_bit   = 1'b0;
                end
            end else if (mdio_index == 15) begin
                if (mdio_read && mdio_selected) begin
                    #(MDIO_DELAY_PS);
                    mdio_bit  = mdio_data[15];
                    mdio_data = {mdio_data[14:0], 1'b0};
                end else if (!mdio_read && sample)
                    mdio_error("second turnaround bit of a write is 1");
            end else if (mdio_index >= 16 && mdio_index <= 31) begin
                if (mdio_read && mdio_selected) begin
                    #(MDIO_DELAY_PS);
                    if (mdio_index == 31) begin
                        mdio_drive = 1'b0;
                        mdio_reads = mdio_reads + 1;
                    end else begin
                        mdio_bit  = mdio_data[15];
                        mdio_data = {mdio_data[14:0], 1'b0};
                    end
                end else if (!mdio_read) begin
                    mdio_data = {mdio_data[14:0], sample};
                    if (mdio_index == 31 && mdio_selected) begin
                        mdio_registers[mdio_header[4:0]] = mdio_data;
                        mdio_writes = mdio_writes + 1;
                    end
                end
                if (mdio_index == 31) begin
                    mdio_index = -1;
                    mdio_ones  = 0;
                end
            end
        end
    end


    // ---- transmit side of the engine ----------------------------------------------------
    // The engine sends TXC centred in the data, so the PHY runs with its
    // transmit delay off and samples at each TXC edge
    byte    tx_bytes [$];
    bit     tx_active = 1'b0;
    reg [3:0] low_nibble;
    bit     low_valid;
    integer tx_frames = 0;
    integer tx_errors = 0;
    integer txc_errors = 0;
    real    last_txc = -1.0;
    real    frame_start = 0.0;

    // Completed frames for the testbench, as hex text with the time of the
    // last byte and an error flag for TX_ER or a broken preamble or FCS
    string  done_hex [$];
    real    done_time [$];
    bit     done_error [$];
    bit     frame_error = 1'b0;

    function automatic bit frame_check(ref byte frame [$]);
        reg [31:0] crc;
        reg [31:0] sent;
        integer    last;
        if (frame.size() < 8 + 64)
            return 1'b0;
        for (integer k = 0; k < 7; k++)
            if (frame[k] != 8'h55)
                return 1'b0;
        if (frame[7] != 8'hD5)
            return 1'b0;
        crc  = 32'hFFFF_FFFF;
        last = frame.size() - 4;
        for (integer k = 8; k < last; k++) begin
            crc = crc ^ {24'd0, frame[k]};
            for (integer b = 0; b < 8; b++)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
        crc  = ~crc;
        sent = {frame[last + 3], frame[last + 2], frame[last + 1], frame[last]};
        return crc == sent;
    endfunction

    function automatic string to_hex(ref byte frame [$]);
        string text = "";
        for (integer k = 0; k < frame.size(); k++)
            text = {text, $sformatf("%02x", frame[k])};
        return text;
    endfunction

    always @(posedge txc) begin
        if (last_txc >= 0.0 && ($realtime - last_txc > NOMINAL_PS + 1.0 || $realtime - last_txc < NOMINAL_PS - 1.0)) begin
            txc_errors = txc_errors + 1;
            if (txc_errors <= 5)
                $display("ERROR %0t ps: RGMII TXC period %0.0f ps, should be 8000", $realtime, $realtime - last_txc);
        end
        last_txc = $realtime;
        low_nibble = txd;
        low_valid  = tx_ctl;
    end

    always @(negedge txc) begin
        if (!monitor) begin
            tx_active = 1'b0;
            tx_bytes.delete();
        end else if (low_valid) begin
            if (!tx_active) begin
                tx_active   = 1'b1;
                frame_start = $realtime;
                frame_error = 1'b0;
            end
            // Transmit error is TX_EN xor TX_ER on the falling edge
            if (!tx_ctl)
                frame_error = 1'b1;
            tx_bytes.push_back({txd, low_nibble});
        end else if (tx_active) begin
            tx_active = 1'b0;
            if (tx_ctl)
                frame_error = 1'b1;
            if (!frame_check(tx_bytes))
                frame_error = 1'b1;
            done_hex.push_back(to_hex(tx_bytes));
            done_time.push_back($realtime);
            done_error.push_back(frame_error);
            tx_bytes.delete();
            tx_frames = tx_frames + 1;
        end
    end

endmodule
