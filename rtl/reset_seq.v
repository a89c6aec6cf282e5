// -----------------------------------------------------------------------------
// reset_seq.v  Power-on, PLL lock and per-domain reset release
// -----------------------------------------------------------------------------

`default_nettype none

module reset_seq #(
    parameter POWER_ON_BITS = 8,
    parameter STABLE_BITS   = 8,
    parameter TIMEOUT_BITS  = 6
) (
    input  wire clk,
    input  wire pll_lock,
    input  wire clk_link_l,
    input  wire clk_link_r,
    // Every request is asserted from configuration
    /* verilator lint_off PROCASSINIT */
    output reg  rst_ctrl_request   = 1'b1,
    output reg  rst_proc_request   = 1'b1,
    output reg  rst_eth_tx_request = 1'b1,
    output reg  rst_eth_rx_request = 1'b1,
    output reg  rst_link_l_request = 1'b1,
    output reg  rst_link_r_request = 1'b1,
    /* verilator lint_on PROCASSINIT */
    output wire pll_locked
);

    // ---- Power-on count --------------------------------------------------

    // Power-up values come from the configuration's global reset
    /* verilator lint_off PROCASSINIT */
    reg [POWER_ON_BITS-1:0] power_on_count = {POWER_ON_BITS{1'b0}};
    reg                     power_on_done  = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        if (!power_on_done) begin
            power_on_count <= power_on_count + 1'b1;
            power_on_done  <= &power_on_count;
        end
    end

    // ---- Link clock toggles ----------------------------------------------

    // The toggles are cleared by power-on only. The link resets cannot be
    // used here because they are released on the toggles.
    wire       monitor_rst_l;
    wire       monitor_rst_r;
    reg  [4:0] divider_l;
    reg  [4:0] divider_r;

    reset_sync u_monitor_rst_l (.clk(clk_link_l), .rst_request(rst_ctrl_request), .rst(monitor_rst_l));
    reset_sync u_monitor_rst_r (.clk(clk_link_r), .rst_request(rst_ctrl_request), .rst(monitor_rst_r));

    always @(posedge clk_link_l) begin
        if (monitor_rst_l)
            divider_l <= 5'd0;
        else
            divider_l <= divider_l + 1'b1;
    end

    always @(posedge clk_link_r) begin
        if (monitor_rst_r)
            divider_r <= 5'd0;
        else
            divider_r <= divider_r + 1'b1;
    end

    // ---- Status synchronizers --------------------------------------------

    wire lock_sync;
    wire toggle_l_sync;
    wire toggle_r_sync;

    sync_bits #(.WIDTH(3)) u_status_sync (
        .clk (clk),
        .rst (!power_on_done),
        .d   ({pll_lock, divider_l[4], divider_r[4]}),
        .q   ({lock_sync, toggle_l_sync, toggle_r_sync})
    );

    // ---- Link clock monitors ---------------------------------------------

    reg                    toggle_l_last;
    reg                    toggle_r_last;
    reg [TIMEOUT_BITS-1:0] silent_l;
    reg [TIMEOUT_BITS-1:0] silent_r;

    always @(posedge clk) begin
        if (!power_on_done) begin
            toggle_l_last <= 1'b0;
            toggle_r_last <= 1'b0;
            silent_l      <= {TIMEOUT_BITS{1'b1}};
            silent_r      <= {TIMEOUT_BITS{1'b1}};
        end else begin
            toggle_l_last <= toggle_l_sync;
            toggle_r_last <= toggle_r_sync;
            if (toggle_l_sync != toggle_l_last)
                silent_l <= {TIMEOUT_BITS{1'b0}};
            else if (!(&silent_l))
                silent_l <= silent_l + 1'b1;
            if (toggle_r_sync != toggle_r_last)
                silent_r <= {TIMEOUT_BITS{1'b0}};
            else if (!(&silent_r))
                silent_r <= silent_r + 1'b1;
        end
    end

    wire link_l_running = !(&silent_l);
    wire link_r_running = !(&silent_r);

    // ---- Stability counters ----------------------------------------------

    reg [STABLE_BITS-1:0] lock_count;
    reg [STABLE_BITS-1:0] link_l_count;
    reg [STABLE_BITS-1:0] link_r_count;
    reg                   lock_stable;
    reg                   link_l_stable;
    reg                   link_r_stable;

    always @(posedge clk) begin
        if (!power_on_done || !lock_sync) begin
            lock_count  <= {STABLE_BITS{1'b0}};
            lock_stable <= 1'b0;
        end else if (!lock_stable) begin
            lock_count  <= lock_count + 1'b1;
            lock_stable <= &lock_count;
        end
    end

    always @(posedge clk) begin
        if (!power_on_done || !lock_stable || !link_l_running) begin
            link_l_count  <= {STABLE_BITS{1'b0}};
            link_l_stable <= 1'b0;
        end else if (!link_l_stable) begin
            link_l_count  <= link_l_count + 1'b1;
            link_l_stable <= &link_l_count;
        end
    end

    always @(posedge clk) begin
        if (!power_on_done || !lock_stable || !link_r_running) begin
            link_r_count  <= {STABLE_BITS{1'b0}};
            link_r_stable <= 1'b0;
        end else if (!link_r_stable) begin
            link_r_count  <= link_r_count + 1'b1;
            link_r_stable <= &link_r_count;
        end
    end

    assign pll_locked = lock_stable;

    // ---- Reset requests --------------------------------------------------

    always @(posedge clk) begin
        rst_ctrl_request   <= !power_on_done;
        rst_eth_rx_request <= !power_on_done;
        rst_proc_request   <= !lock_stable;
        rst_eth_tx_request <= !lock_stable;
        rst_link_l_request <= !link_l_stable;
        rst_link_r_request <= !link_r_stable;
    end

endmodule

`default_nettype wire
