// -----------------------------------------------------------------------------
// reg_bus.v  Control-domain register bus and target bridges
// -----------------------------------------------------------------------------

`default_nettype none

module reg_bus #(
    parameter [47:0] ENGINE_MAC_RESET = 48'h025354410001,
    parameter [47:0] HOST_MAC_RESET   = 48'hFFFFFFFFFFFF,
    parameter [31:0] SOURCE_COMMIT    = 32'hFFFFFFFF,
    parameter [0:0]  SOURCE_DIRTY     = 1'b1
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [2:0]   reg_status,
    output reg  [31:0]  reg_rdata,

    input  wire [8:0]   status_levels,
    input  wire         commit_pending,
    input  wire         active_bank,
    input  wire         link_l_running,
    input  wire         link_r_running,

    output reg  [47:0]  engine_mac,
    output reg  [47:0]  host_mac,
    output reg          mac_write,

    input  wire         rx_frame_accepted,
    input  wire         rx_frame_error,
    input  wire         rx_frame_dropped,
    input  wire [31:0]  rx_capture,
    input  wire         rx_capture_retrain,
    input  wire         request_bad,

    output reg          tbl_we,
    output reg  [15:0]  tbl_addr,
    output reg  [31:0]  tbl_wdata,
    output wire         tbl_bank,

    output wire         mdc,
    output wire         mdio_o,
    output wire         mdio_oe,
    input  wire         mdio_i,

    input  wire         clk_proc,
    input  wire         rst_proc,
    output wire         proc_req,
    output wire         proc_we,
    output wire [15:0]  proc_addr,
    output wire [31:0]  proc_wdata,
    input  wire         proc_ack,
    input  wire [2:0]   proc_status,
    input  wire [31:0]  proc_rdata,

    input  wire         clk_link_l,
    input  wire         rst_link_l,
    output wire         link_l_req,
    output wire         link_l_we,
    output wire [7:0]   link_l_addr,
    output wire [31:0]  link_l_wdata,
    input  wire         link_l_ack,
    input  wire [2:0]   link_l_status,
    input  wire [31:0]  link_l_rdata,

    input  wire         clk_link_r,
    input  wire         rst_link_r,
    output wire         link_r_req,
    output wire         link_r_we,
    output wire [7:0]   link_r_addr,
    output wire [31:0]  link_r_wdata,
    input  wire         link_r_ack,
    input  wire [2:0]   link_r_status,
    input  wire [31:0]  link_r_rdata
);

    localparam [31:0] ID            = 32'h53544101;
    localparam [7:0]  RELEASE_MAJOR = 8'd2;
    localparam [7:0]  RELEASE_MINOR = 8'd2;

    // =========================================================================
    // Source identification
    // =========================================================================

    // Each bit of the commit and the dirty flag is one kept LUT4 with a
    // constant function. The flow writes its INIT after routing, so the commit
    // changes no cell, placement or route of the netlist.
    localparam [32:0] IDENTITY = {SOURCE_DIRTY, SOURCE_COMMIT};
    wire       [32:0] identity;

`ifdef SYNTHESIS
    genvar identity_bit;
    generate
        for (identity_bit = 0; identity_bit < 33; identity_bit = identity_bit + 1) begin : g_identity
            (* keep *)
            LUT4 #(.INIT(IDENTITY[identity_bit] ? 16'hFFFF : 16'h0000)) lut (
                .A (1'b0),
                .B (1'b0),
                .C (1'b0),
                .D (1'b0),
                .Z (identity[identity_bit])
            );
        end
    endgenerate
`else
    assign identity = IDENTITY;
`endif

    wire [31:0] release_word = {15'd0, identity[32], RELEASE_MAJOR, RELEASE_MINOR};

    localparam [2:0] OK          = 3'd0;
    localparam [2:0] REFUSED     = 3'd1;
    localparam [2:0] BAD_ADDRESS = 3'd3;
    localparam [2:0] BUSY        = 3'd4;

    // =========================================================================
    // Address decode
    // =========================================================================

    wire hit_id       = reg_addr == 16'h0000;
    wire hit_status   = reg_addr == 16'h0002;
    wire hit_commit   = reg_addr == 16'h0004;
    wire hit_mac      = reg_addr >= 16'h0007 && reg_addr <= 16'h000A;
    wire hit_release  = reg_addr[15:1] == 15'h0007;
    wire hit_mdio     = reg_addr[15:2] == 14'h0010;
    wire hit_eth      = reg_addr[15:2] == 14'h0011;
    wire hit_capture  = reg_addr[15:1] == 15'h0024;
    wire hit_proc     = reg_addr == 16'h0001 ||
                        (reg_addr >= 16'h0003 && reg_addr <= 16'h0006) ||
                        reg_addr == 16'h000B ||
                        reg_addr[15:4] == 12'h001 ||
                        (reg_addr >= 16'h0020 && reg_addr <= 16'h0025) ||
                        reg_addr[15:4] == 12'h003;
    wire hit_link_l   = reg_addr[15:8] == 8'h01;
    wire hit_link_r   = reg_addr[15:8] == 8'h02;
    wire hit_table    = reg_addr[15:10] == 6'b000100 ||
                        reg_addr[15:9]  == 7'b0010000 ||
                        reg_addr[15:8]  == 8'h30;

    // =========================================================================
    // Commit guard
    // =========================================================================

    // Pending and bank cross on separate synchronizers, so one sample can
    // show pending clear beside the old bank. ctrl therefore keeps its own
    // copy of the active bank and takes a new value only from a settled
    // sample, with pending clear and the same pair seen twice in a row.
    reg  [1:0] bank_state_last;
    reg        table_bank;
    reg        commit_open;
    reg        commit_target;
    reg        commit_start;
    reg        commit_failed;
    wire       proc_ready;

    wire bank_state_stable = bank_state_last == {commit_pending, active_bank};
    wire bank_settled      = bank_state_stable && !commit_pending;

    always @(posedge clk) begin
        bank_state_last <= {commit_pending, active_bank};

        if (rst)
            table_bank <= 1'b0;
        else if (bank_settled)
            table_bank <= active_bank;

        // Open from the COMMIT write until the other bank has settled
        if (rst || !proc_ready || commit_failed)
            commit_open <= 1'b0;
        else if (commit_start) begin
            commit_open   <= 1'b1;
            commit_target <= !table_bank;
        end else if (table_bank == commit_target)
            commit_open <= 1'b0;
    end

    wire commit_busy = commit_open || commit_pending || !bank_state_stable || table_bank != active_bank;

    assign tbl_bank = !table_bank;

    // =========================================================================
    // Bridges
    // =========================================================================

    reg         bridge_start;
    reg         bridge_we;
    reg  [15:0] bridge_addr;
    reg  [31:0] bridge_wdata;
    reg  [1:0]  bridge_select;

    wire        proc_done,   link_l_done,   link_r_done;
    wire [2:0]  proc_result, link_l_result, link_r_result;
    wire [31:0] proc_data,   link_l_data,   link_r_data;
    wire        link_l_ready, link_r_ready;

    reg_bridge #(.ADDR_BITS(16)) proc_bridge (
        .clk_ctrl      (clk),
        .rst_ctrl      (rst),
        .start         (bridge_start && bridge_select == 2'd0),
        .we            (bridge_we),
        .addr          (bridge_addr),
        .wdata         (bridge_wdata),
        .ready         (proc_ready),
        .done          (proc_done),
        .status        (proc_result),
        .rdata         (proc_data),
        .clk_target    (clk_proc),
        .rst_target    (rst_proc),
        .target_req    (proc_req),
        .target_we     (proc_we),
        .target_addr   (proc_addr),
        .target_wdata  (proc_wdata),
        .target_ack    (proc_ack),
        .target_status (proc_status),
        .target_rdata  (proc_rdata)
    );

    reg_bridge #(.ADDR_BITS(8)) link_l_bridge (
        .clk_ctrl      (clk),
        .rst_ctrl      (rst),
        .start         (bridge_start && bridge_select == 2'd1),
        .we            (bridge_we),
        .addr          (bridge_addr),
        .wdata         (bridge_wdata),
        .ready         (link_l_ready),
        .done          (link_l_done),
        .status        (link_l_result),
        .rdata         (link_l_data),
        .clk_target    (clk_link_l),
        .rst_target    (rst_link_l),
        .target_req    (link_l_req),
        .target_we     (link_l_we),
        .target_addr   (link_l_addr),
        .target_wdata  (link_l_wdata),
        .target_ack    (link_l_ack),
        .target_status (link_l_status),
        .target_rdata  (link_l_rdata)
    );

    reg_bridge #(.ADDR_BITS(8)) link_r_bridge (
        .clk_ctrl      (clk),
        .rst_ctrl      (rst),
        .start         (bridge_start && bridge_select == 2'd2),
        .we            (bridge_we),
        .addr          (bridge_addr),
        .wdata         (bridge_wdata),
        .ready         (link_r_ready),
        .done          (link_r_done),
        .status        (link_r_result),
        .rdata         (link_r_data),
        .clk_target    (clk_link_r),
        .rst_target    (rst_link_r),
        .target_req    (link_r_req),
        .target_we     (link_r_we),
        .target_addr   (link_r_addr),
        .target_wdata  (link_r_wdata),
        .target_ack    (link_r_ack),
        .target_status (link_r_status),
        .target_rdata  (link_r_rdata)
    );

    wire bridge_done = proc_done | link_l_done | link_r_done;

    // =========================================================================
    // MDIO and Ethernet counters
    // =========================================================================

    reg         mdio_start;
    reg  [31:0] mdio_command;
    reg  [7:0]  mdio_divider;
    wire        mdio_busy;
    wire [15:0] mdio_read_data;

    mdio_master management (
        .clk       (clk),
        .rst       (rst),
        .start     (mdio_start),
        .command   (mdio_command),
        .divider   (mdio_divider),
        .busy      (mdio_busy),
        .read_data (mdio_read_data),
        .mdc       (mdc),
        .mdio_o    (mdio_o),
        .mdio_oe   (mdio_oe),
        .mdio_i    (mdio_i)
    );

    reg  [31:0] eth_counter [0:3];
    wire [3:0]  eth_event = {request_bad, rx_frame_dropped, rx_frame_error, rx_frame_accepted};
    wire        eth_read  = reg_req && !reg_we && hit_eth;

    genvar counter_index;
    generate
        for (counter_index = 0; counter_index < 4; counter_index = counter_index + 1) begin : eth_counters
            wire clear = eth_read && reg_addr[1:0] == counter_index;
            always @(posedge clk) begin
                if (rst)
                    eth_counter[counter_index] <= 32'd0;
                else if (clear)
                    eth_counter[counter_index] <= {31'd0, eth_event[counter_index]};
                else if (eth_event[counter_index] && eth_counter[counter_index] != 32'hFFFFFFFF)
                    eth_counter[counter_index] <= eth_counter[counter_index] + 1'b1;
            end
        end
    endgenerate

    // Searches started after a loss of lock, never cleared by a read
    reg [31:0] capture_retrains;

    always @(posedge clk) begin
        if (rst)
            capture_retrains <= 32'd0;
        else if (rx_capture_retrain && capture_retrains != 32'hFFFFFFFF)
            capture_retrains <= capture_retrains + 1'b1;
    end

    // =========================================================================
    // Access
    // =========================================================================

    reg waiting;
    reg commit_write;

    always @(posedge clk) begin
        reg_ack       <= 1'b0;
        bridge_start  <= 1'b0;
        tbl_we        <= 1'b0;
        mac_write     <= 1'b0;
        mdio_start    <= 1'b0;
        commit_start  <= 1'b0;
        commit_failed <= 1'b0;

        if (rst) begin
            waiting       <= 1'b0;
            commit_write  <= 1'b0;
            engine_mac    <= ENGINE_MAC_RESET;
            host_mac      <= HOST_MAC_RESET;
            mdio_command  <= 32'd0;
            mdio_divider  <= 8'd4;
        end else if (waiting) begin
            if (bridge_done) begin
                waiting    <= 1'b0;
                reg_ack    <= 1'b1;
                reg_status <= proc_done ? proc_result : link_l_done ? link_l_result : link_r_result;
                reg_rdata  <= proc_done ? proc_data   : link_l_done ? link_l_data   : link_r_data;
                commit_failed <= commit_write && proc_result != OK;
            end
        end else if (reg_req) begin
            reg_ack      <= 1'b1;
            reg_status   <= OK;
            reg_rdata    <= 32'd0;
            bridge_we    <= reg_we;
            bridge_addr  <= reg_addr;
            bridge_wdata <= reg_wdata;
            commit_write <= 1'b0;

            if (hit_proc) begin
                if (hit_commit && reg_we && reg_wdata[16] && commit_busy)
                    reg_status <= BUSY;
                else begin
                    reg_ack       <= 1'b0;
                    waiting       <= 1'b1;
                    bridge_start  <= 1'b1;
                    bridge_select <= 2'd0;
                    commit_write  <= hit_commit && reg_we && reg_wdata[16];
                    commit_start  <= hit_commit && reg_we && reg_wdata[16];
                end
            end else if (hit_link_l || hit_link_r) begin
                if (hit_link_l ? !(link_l_running && link_l_ready) : !(link_r_running && link_r_ready))
                    reg_status <= REFUSED;
                else begin
                    reg_ack       <= 1'b0;
                    waiting       <= 1'b1;
                    bridge_start  <= 1'b1;
                    bridge_select <= hit_link_l ? 2'd1 : 2'd2;
                end
            end else if (hit_table) begin
                if (!reg_we)
                    reg_status <= BAD_ADDRESS;
                else if (!proc_ready)
                    reg_status <= REFUSED;
                else if (commit_busy)
                    reg_status <= BUSY;
                else begin
                    tbl_we    <= 1'b1;
                    tbl_addr  <= reg_addr;
                    tbl_wdata <= reg_wdata;
                end
            end else if (hit_id) begin
                if (reg_we)
                    reg_status <= BAD_ADDRESS;
                reg_rdata <= ID;
            end else if (hit_release) begin
                if (reg_we)
                    reg_status <= BAD_ADDRESS;
                reg_rdata <= reg_addr[0] ? identity[31:0] : release_word;
            end else if (hit_status) begin
                if (reg_we)
                    reg_status <= BAD_ADDRESS;
                reg_rdata <= {20'd0, link_r_ready, link_l_ready, proc_ready, status_levels};
            end else if (hit_mac) begin
                if (reg_we) begin
                    mac_write <= 1'b1;
                    case (reg_addr[3:0])
                        4'h7:    engine_mac[47:32] <= reg_wdata[15:0];
                        4'h8:    engine_mac[31:0]  <= reg_wdata;
                        4'h9:    host_mac[47:32]   <= reg_wdata[15:0];
                        default: host_mac[31:0]    <= reg_wdata;
                    endcase
                end
                case (reg_addr[3:0])
                    4'h7:    reg_rdata <= {16'd0, engine_mac[47:32]};
                    4'h8:    reg_rdata <= engine_mac[31:0];
                    4'h9:    reg_rdata <= {16'd0, host_mac[47:32]};
                    default: reg_rdata <= host_mac[31:0];
                endcase
            end else if (hit_mdio) begin
                case (reg_addr[1:0])
                    2'd0:
                        if (!reg_we)
                            reg_rdata <= mdio_command;
                        else if (mdio_busy)
                            reg_status <= BUSY;
                        else begin
                            mdio_command <= reg_wdata;
                            mdio_start   <= 1'b1;
                        end
                    2'd1: begin
                        reg_rdata <= {31'd0, mdio_busy};
                        if (reg_we)
                            reg_status <= BAD_ADDRESS;
                    end
                    2'd2: begin
                        reg_rdata <= {16'd0, mdio_read_data};
                        if (reg_we)
                            reg_status <= BAD_ADDRESS;
                    end
                    default:
                        if (reg_we)
                            mdio_divider <= reg_wdata[7:0];
                        else
                            reg_rdata <= {24'd0, mdio_divider};
                endcase
            end else if (hit_eth) begin
                if (reg_we)
                    reg_status <= BAD_ADDRESS;
                reg_rdata <= eth_counter[reg_addr[1:0]];
            end else if (hit_capture) begin
                if (reg_we)
                    reg_status <= BAD_ADDRESS;
                reg_rdata <= reg_addr[0] ? capture_retrains : rx_capture;
            end else begin
                reg_status <= BAD_ADDRESS;
            end
        end
    end

endmodule

`default_nettype wire
