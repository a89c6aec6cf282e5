// -----------------------------------------------------------------------------
// link_driver.sv  Bit-level LVDS link source with drift and skew
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module link_driver #(
    parameter string NAME = "link_l"
) (
    output reg        clk = 1'b0,
    output reg        frame = 1'b0,
    output reg [11:0] data = 12'd0
);

    localparam real    NOMINAL_PS  = 5000.0;
    localparam integer BUFFER      = 8192;
    localparam integer PAIRS       = 13;
    localparam integer FRAME_PAIR  = 12;

    // ---- settings ---------------------------------------------------------------
    string  file_name;
    integer file = 0;
    real    start_ps = 0.0;
    real    ppm = 0.0;
    real    ppm_per_ms = 0.0;
    integer skew_ps [PAIRS];
    bit     enabled = 1'b0;
    real    restart_high_ps = 0.0;

    // ---- element buffer ---------------------------------------------------------
    // Each entry is {stopped, frame_rise, frame_fall, element[23:0]}
    reg [26:0] element_buffer [BUFFER];
    longint    expanded = 0;
    longint    run_left = 0;
    reg [3:0]  run_code = 4'd0;
    bit        at_end = 1'b0;
    longint    symbols_seen = 0;
    longint    elements_played = 0;

    // Absolute time of the rising clock edge of element k
    function automatic real edge_time(input longint k);
        real kk;
        kk = k;
        return start_ps + NOMINAL_PS * (kk - 1.0e-6 * (ppm * kk + ppm_per_ms * 5.0e-6 * kk * kk / 2.0));
    endfunction

    function automatic reg [26:0] idle_element(input longint k);
        return k[0] ? {1'b0, 2'b01, 24'h000FFF} : {1'b0, 2'b10, 24'hFFF000};
    endfunction

    // Decode file records until element k is in the buffer
    task automatic ensure(input longint k);
        reg [31:0] word;
        integer    status;
        while (expanded <= k) begin
            if (run_left == 0) begin
                word = 32'hF000_0000;
                if (!at_end) begin
                    status = $fscanf(file, "%h\n", word);
                    if (status != 1)
                        word = 32'hF000_0000;
                end
                case (word[31:28])
                    4'h0: begin
                        element_buffer[expanded % BUFFER] = {1'b0, word[25:0]};
                        if (word[25:24] == 2'b11 && (expanded == 0 ||
                            element_buffer[(expanded - 1) % BUFFER][25:24] != 2'b11))
                            symbols_seen = symbols_seen + 1;
                        expanded = expanded + 1;
                    end
                    4'h1, 4'h2: begin
                        run_code = word[31:28];
                        run_left = word[27:0];
                    end
                    default: begin
                        // Past the end of the stream the link keeps sending idle
                        at_end   = 1'b1;
                        run_code = 4'h1;
                        run_left = 64'd1 << 40;
                    end
                endcase
            end else begin
                if (run_code == 4'h1)
                    element_buffer[expanded % BUFFER] = idle_element(expanded);
                else
                    element_buffer[expanded % BUFFER] = {1'b1, 26'd0};
                expanded = expanded + 1;
                run_left = run_left - 1;
            end
        end
    endtask

    function automatic bit pair_bit(input reg [26:0] entry, input integer pair, input bit falling);
        if (pair == FRAME_PAIR)
            return falling ? entry[24] : entry[25];
        return falling ? entry[pair] : entry[12 + pair];
    endfunction

    // ---- forwarded clock ------------------------------------------------------------
    // The clock edge sits in the middle of each bit, one element per period
    // The first pulse after a stop is high for restart_high_ps when that is
    // given, a runt as a source may give it when its clock returns
    task automatic run_clock();
        longint k = 0;
        reg [26:0] entry;
        bit        stopped = 1'b0;
        real       half;
        forever begin
            ensure(k + 4);
            entry = element_buffer[k % BUFFER];
            if ($realtime < edge_time(k))
                #(edge_time(k) - $realtime);
            half = (edge_time(k + 1) - edge_time(k)) / 2.0;
            if (!entry[26]) begin
                clk = 1'b1;
                if (stopped && restart_high_ps > 0.0 && restart_high_ps < half) begin
                    $fdisplay(tb_top.log_file, "note %0.0f %s clock back, first pulse high for %0.0f ps",
                              $realtime, NAME, restart_high_ps);
                    #(restart_high_ps);
                    clk = 1'b0;
                end
            end
            stopped = entry[26];
            elements_played = k;
            if (edge_time(k) + half > $realtime)
                #(edge_time(k) + half - $realtime);
            clk = 1'b0;
            k = k + 1;
        end
    endtask

    // ---- data pairs --------------------------------------------------------------------
    // One process per distinct skew. A pair's rising-edge bit starts a quarter
    // period before the edge, its falling-edge bit a quarter period after it.
    // The process wakes only when one of its pairs changes, because every
    // distinct event time costs a full evaluation of the design.
    task automatic run_group(input integer group_skew);
        longint    h = 0;
        longint    k;
        longint    idle_halves = 0;
        reg [26:0] entry;
        reg [12:0] mask;
        reg [12:0] value;
        reg [12:0] driven;
        bit        changed;
        real       when;
        mask = 13'd0;
        for (integer pair = 0; pair < PAIRS; pair++)
            if (skew_ps[pair] == group_skew)
                mask[pair] = 1'b1;
        driven = ~13'd0;
        forever begin
            k = h / 2;
            ensure(k + 4);
            entry = element_buffer[k % BUFFER];
            for (integer pair = 0; pair < PAIRS; pair++)
                value[pair] = pair_bit(entry, pair, h[0]);
            changed = !entry[26] && ((value ^ driven) & mask) != 13'd0;
            if (changed || idle_halves >= 64) begin
                when = edge_time(k) + (h[0] ? 0.25 : -0.25) * (edge_time(k + 1) - edge_time(k)) + group_skew;
                if ($realtime < when)
                    #(when - $realtime);
                idle_halves = 0;
            end else
                idle_halves = idle_halves + 1;
            if (changed) begin
                for (integer pair = 0; pair < PAIRS; pair++)
                    if (mask[pair]) begin
                        if (pair == FRAME_PAIR)
                            frame = value[pair];
                        else
                            data[pair] = value[pair];
                    end
                driven = (driven & ~mask) | (value & mask);
            end
            h = h + 1;
        end
    endtask

    // ---- start -----------------------------------------------------------------------------
    initial begin
        integer value;
        bit     seen;
        if ($value$plusargs({NAME, "_file=%s"}, file_name)) begin
            file = $fopen(file_name, "r");
            if (file == 0)
                $fatal(1, "%s: cannot open link stream %s", NAME, file_name);
            enabled = 1'b1;
        end
        void'($value$plusargs({NAME, "_start_ps=%f"}, start_ps));
        void'($value$plusargs({NAME, "_ppm=%f"}, ppm));
        void'($value$plusargs({NAME, "_ppm_per_ms=%f"}, ppm_per_ms));
        void'($value$plusargs({NAME, "_restart_high_ps=%f"}, restart_high_ps));
        for (integer pair = 0; pair < PAIRS; pair++) begin
            skew_ps[pair] = 0;
            if ($value$plusargs($sformatf("%s_skew%0d=%%d", NAME, pair), value))
                skew_ps[pair] = value;
        end

        if (enabled) begin
            // Skip the comment line that names the generator
            void'($fgets(file_name, file));
            fork
                run_clock();
            join_none
            for (integer pair = 0; pair < PAIRS; pair++) begin
                seen = 1'b0;
                for (integer other = 0; other < pair; other++)
                    if (skew_ps[other] == skew_ps[pair])
                        seen = 1'b1;
                if (!seen) begin
                    automatic integer group_skew = skew_ps[pair];
                    fork
                        run_group(group_skew);
                    join_none
                end
            end
        end
    end

endmodule
