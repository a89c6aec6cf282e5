// -----------------------------------------------------------------------------
// tb_netlist_cells.sv  Synthesized block RAMs against their RTL
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_netlist_cells;

    reg          clk = 1'b0;
    reg  [127:0] stimulus = 128'd0;
    wire [255:0] rtl_result;
    wire [255:0] netlist_result;

    netlist_ram_cases     rtl     (.clk(clk), .stimulus(stimulus), .result(rtl_result));
    netlist_ram_cases_syn netlist (.clk(clk), .stimulus(stimulus), .result(netlist_result));

    always #5000 clk = !clk;

    integer cycles = 20000;
    integer passed = 0;
    integer failed = 0;
    integer seed   = 1;

    // RTL bits still unknown in a four-state run are not compared
    function automatic [255:0] known(input [255:0] value);
        for (int k = 0; k < 256; k++)
            known[k] = (value[k] === 1'b0 || value[k] === 1'b1);
    endfunction

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        repeat (cycles) begin
            @(negedge clk);
            if (((rtl_result ^ netlist_result) & known(rtl_result)) != 256'd0 || ^netlist_result === 1'bx) begin
                failed = failed + 1;
                if (failed <= 10)
                    $display("mismatch at %0t ps: rtl %h netlist %h", $time, rtl_result, netlist_result);
            end else
                passed = passed + 1;
            stimulus = {$random(seed), $random(seed), $random(seed), $random(seed)};
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
