// -----------------------------------------------------------------------
// tb_profile_acc.v  Cycle replay testbench for the profile accumulator
// -----------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module tb_profile_acc;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         upd_valid = 1'b0;
    reg  [8:0]  upd_user = 9'd0;
    reg  [5:0]  upd_block = 6'd0;
    reg  [35:0] upd_power = 36'd0;
    reg         upd_restart = 1'b0;
    reg         upd_last = 1'b0;
    reg  [3:0]  upd_row = 4'd0;
    reg         upd_batch_end = 1'b0;

    wire        acc_ready;
    wire        emit_valid;
    wire [3:0]  emit_row;
    wire [5:0]  emit_block;
    wire [35:0] emit_value;
    wire        emit_batch_end;

    profile_acc dut (
        .clk            (clk),
        .rst            (rst),
        .acc_ready      (acc_ready),
        .upd_valid      (upd_valid),
        .upd_user       (upd_user),
        .upd_block      (upd_block),
        .upd_power      (upd_power),
        .upd_restart    (upd_restart),
        .upd_last       (upd_last),
        .upd_row        (upd_row),
        .upd_batch_end  (upd_batch_end),
        .emit_valid     (emit_valid),
        .emit_row       (emit_row),
        .emit_block     (emit_block),
        .emit_value     (emit_value),
        .emit_batch_end (emit_batch_end)
    );

    always #5 clk = ~clk;

    integer log;
    integer cycle;

    // -------------------------------------------------------------------
    // Read and write of one word on one edge
    // -------------------------------------------------------------------
    // The block gives no defined data then, so a selected read must never
    // meet a write of its address.
    genvar b;
    generate
        for (b = 0; b < 64; b = b + 1) begin : collision
            always @(posedge clk)
                if (dut.bank[b].ram.read_select && dut.bank[b].ram.write_enable
                    && dut.bank[b].ram.read_addr == dut.bank[b].ram.write_addr)
                    $fdisplay(log, "C %0d %0d", cycle, b);
        end
    endgenerate

    // -------------------------------------------------------------------
    // Replay
    // -------------------------------------------------------------------
    // Each stimulus line is one cycle: rst valid user block power restart
    // last row batch_end, in hex. Outputs are logged at the falling edge,
    // then the next line is driven.
    reg [8*512-1:0] stim_path;
    reg [8*512-1:0] log_path;
    integer         stim;
    integer         status;
    reg             ready_seen;
    reg [31:0]      f_rst, f_valid, f_user, f_block, f_restart, f_last, f_row, f_end;
    reg [35:0]      f_power;

    initial begin
        if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("log=%s", log_path)) begin
            $display("tb_profile_acc: +stim= and +log= are required");
            $fatal(1);
        end
        stim = $fopen(stim_path, "r");
        log  = $fopen(log_path, "w");
        if (stim == 0 || log == 0) begin
            $display("tb_profile_acc: cannot open the stimulus or log file");
            $fatal(1);
        end

        cycle      = 0;
        ready_seen = 1'b0;
        while (!$feof(stim)) begin
            @(negedge clk);

            if (^{emit_valid, emit_batch_end, acc_ready} === 1'bx)
                $fdisplay(log, "X %0d", cycle);
            if (emit_valid)
                $fdisplay(log, "E %0d %0d %0d %09h", cycle, emit_row, emit_block, emit_value);
            if (emit_batch_end)
                $fdisplay(log, "B %0d", cycle);
            if (acc_ready !== ready_seen) begin
                $fdisplay(log, "R %0d %0d", cycle, acc_ready);
                ready_seen = acc_ready;
            end

            status = $fscanf(stim, "%h %h %h %h %h %h %h %h %h\n", f_rst, f_valid, f_user,
                             f_block, f_power, f_restart, f_last, f_row, f_end);
            if (status != 9) begin
                $display("tb_profile_acc: bad stimulus line after cycle %0d", cycle);
                $fatal(1);
            end
            rst           = f_rst[0];
            upd_valid     = f_valid[0];
            upd_user      = f_user[8:0];
            upd_block     = f_block[5:0];
            upd_power     = f_power;
            upd_restart   = f_restart[0];
            upd_last      = f_last[0];
            upd_row       = f_row[3:0];
            upd_batch_end = f_end[0];
            cycle         = cycle + 1;
        end

        $fdisplay(log, "D %0d", cycle);
        $fclose(log);
        $finish;
    end

endmodule

`default_nettype wire
