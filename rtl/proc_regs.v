// -----------------------------------------------------------------------------
// proc_regs.v  Register block in the processing clock domain
// -----------------------------------------------------------------------------

`default_nettype none

module proc_regs (
    input  wire         clk,
    input  wire         rst,

    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [15:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_ack,
    output reg  [2:0]   bus_status,
    output reg  [31:0]  bus_rdata,

    output reg          engine_enable,
    output reg  [2:0]   align_enable,
    output reg  [1:0]   slot_setting,
    output reg  [15:0]  epoch_slot,
    output reg  [15:0]  flush_us,
    output reg          flush_us_write,
    input  wire [15:0]  slot_number,

    output reg          commit_valid,
    output reg  [15:0]  commit_slot,
    input  wire         commit_pending,
    input  wire         active_bank,

    output reg          ta_confirm_valid,
    output reg  [8:0]   ta_confirm_user,
    output reg  [7:0]   ta_confirm_sequence,
    output reg  [15:0]  ta_confirm_slot,
    output reg          ta_cancel_valid,
    output reg  [8:0]   ta_cancel_user,
    output reg  [7:0]   ta_cancel_sequence,
    output reg          user_release_valid,
    output reg  [8:0]   user_release_user,

    output reg  [15:0]  detect_threshold,
    output reg  [16:0]  ta_step_threshold,

    output reg          timebase_we,
    output reg          timebase_re,
    output wire [3:0]   timebase_addr,
    output wire [31:0]  timebase_wdata,
    input  wire [31:0]  timebase_rdata,

    input  wire [15:0]  count_inc
);

    // The link enables reach the aligner through align_enable only
    reg link_l_enable;
    reg link_r_enable;

    localparam [2:0] OK          = 3'd0;
    localparam [2:0] BAD_ADDRESS = 3'd3;
    localparam [2:0] BUSY        = 3'd4;

    localparam [15:0] FLUSH_DEFAULT = 16'd100;
    localparam [15:0] FLUSH_LIMIT   = 16'd150;

    // Peak four times the floor, and one bin of filtered timing error
    localparam [15:0] DETECT_DEFAULT  = 16'd2048;
    localparam [16:0] TA_STEP_DEFAULT = 17'd1024;

    // =========================================================================
    // Address decode
    // =========================================================================

    wire hit_control      = bus_addr == 16'h0001;
    wire hit_slot_cfg     = bus_addr == 16'h0003;
    wire hit_commit       = bus_addr == 16'h0004;
    wire hit_epoch        = bus_addr == 16'h0005;
    wire hit_flush        = bus_addr == 16'h0006;
    wire hit_slot         = bus_addr == 16'h000B;
    wire hit_counter      = bus_addr[15:4] == 12'h001;
    wire hit_confirm      = bus_addr == 16'h0020;
    wire hit_cancel       = bus_addr == 16'h0021;
    wire hit_release      = bus_addr == 16'h0022;
    wire hit_confirm_slot = bus_addr == 16'h0023;
    wire hit_detect       = bus_addr == 16'h0024;
    wire hit_ta_step      = bus_addr == 16'h0025;
    wire hit_timebase     = bus_addr[15:4] == 12'h003;
    wire timebase_rw      = bus_addr[3:0] == 4'd0 || bus_addr[3:0] == 4'd4 ||
                            bus_addr[3:0] == 4'd5 || bus_addr[3:0] == 4'd8;

    wire read_ok  = hit_control | hit_slot_cfg | hit_commit | hit_epoch | hit_flush |
                    hit_slot | hit_counter | hit_confirm_slot | hit_detect | hit_ta_step |
                    hit_timebase;
    wire write_ok = hit_control | hit_slot_cfg | hit_commit | hit_epoch | hit_flush |
                    hit_confirm | hit_cancel | hit_release | hit_confirm_slot | hit_detect |
                    hit_ta_step | (hit_timebase && timebase_rw);

    assign timebase_addr  = bus_addr[3:0];
    assign timebase_wdata = bus_wdata;

    // =========================================================================
    // Clear-on-read counters
    // =========================================================================

    // A read returns the count and restarts it from the increment of the
    // same cycle, so no event is lost between read and clear.
    reg  [31:0] counter [0:15];
    reg  [15:0] increment;
    wire        counter_read = bus_req && !bus_we && hit_counter;

    always @(posedge clk)
        increment <= rst ? 16'd0 : count_inc;

    genvar counter_index;
    generate
        for (counter_index = 0; counter_index < 16; counter_index = counter_index + 1) begin : counters
            wire clear = counter_read && bus_addr[3:0] == counter_index;
            always @(posedge clk) begin
                if (rst)
                    counter[counter_index] <= 32'd0;
                else if (clear)
                    counter[counter_index] <= {31'd0, increment[counter_index]};
                else if (increment[counter_index] && counter[counter_index] != 32'hFFFFFFFF)
                    counter[counter_index] <= counter[counter_index] + 1'b1;
            end
        end
    endgenerate

    // =========================================================================
    // Access
    // =========================================================================

    reg        stage;
    reg [2:0]  stage_status;
    reg [31:0] stage_rdata;

    // A copy of {link_r_enable, link_l_enable, engine_enable} for the
    // aligner, written in the same cycle. The aligner's alive terms run
    // through several levels of logic in the middle of the die, and the one
    // register could not sit beside both this bus and the aligner. Keep holds
    // the copy apart from the original.
    (* keep *)
    always @(posedge clk) begin
        if (rst)
            align_enable <= 3'd0;
        else if (bus_req && bus_we && hit_control)
            align_enable <= bus_wdata[2:0];
    end

    always @(posedge clk) begin
        bus_ack            <= 1'b0;
        commit_valid       <= 1'b0;
        ta_confirm_valid   <= 1'b0;
        ta_cancel_valid    <= 1'b0;
        user_release_valid <= 1'b0;
        timebase_we        <= 1'b0;
        timebase_re        <= 1'b0;
        flush_us_write     <= 1'b0;

        if (rst) begin
            stage             <= 1'b0;
            engine_enable     <= 1'b0;
            link_l_enable     <= 1'b0;
            link_r_enable     <= 1'b0;
            slot_setting      <= 2'd0;
            epoch_slot        <= 16'd0;
            flush_us          <= FLUSH_DEFAULT;
            commit_slot       <= 16'd0;
            ta_confirm_slot   <= 16'd0;
            detect_threshold  <= DETECT_DEFAULT;
            ta_step_threshold <= TA_STEP_DEFAULT;
        end else begin
            stage <= 1'b0;

            if (bus_req) begin
                stage        <= 1'b1;
                stage_status <= OK;
                stage_rdata  <= 32'd0;

                if (bus_we) begin
                    if (!write_ok)
                        stage_status <= BAD_ADDRESS;
                    if (hit_control)
                        {link_r_enable, link_l_enable, engine_enable} <= bus_wdata[2:0];
                    if (hit_slot_cfg)
                        slot_setting <= bus_wdata[1:0];
                    if (hit_epoch)
                        epoch_slot <= bus_wdata[15:0];
                    // Longer flush times break the 1 ms report budget
                    if (hit_flush) begin
                        flush_us       <= (bus_wdata[15:0] > FLUSH_LIMIT) ? FLUSH_LIMIT : bus_wdata[15:0];
                        flush_us_write <= 1'b1;
                    end
                    if (hit_commit && bus_wdata[16]) begin
                        if (commit_pending)
                            stage_status <= BUSY;
                        else begin
                            commit_valid <= 1'b1;
                            commit_slot  <= bus_wdata[15:0];
                        end
                    end
                    if (hit_commit && !bus_wdata[16])
                        commit_slot <= bus_wdata[15:0];
                    if (hit_confirm_slot)
                        ta_confirm_slot <= bus_wdata[15:0];
                    if (hit_detect)
                        detect_threshold <= bus_wdata[15:0];
                    if (hit_ta_step)
                        ta_step_threshold <= bus_wdata[16:0];
                    if (hit_confirm) begin
                        ta_confirm_valid    <= 1'b1;
                        ta_confirm_user     <= bus_wdata[8:0];
                        ta_confirm_sequence <= bus_wdata[23:16];
                    end
                    if (hit_cancel) begin
                        ta_cancel_valid    <= 1'b1;
                        ta_cancel_user     <= bus_wdata[8:0];
                        ta_cancel_sequence <= bus_wdata[23:16];
                    end
                    if (hit_release) begin
                        user_release_valid <= 1'b1;
                        user_release_user  <= bus_wdata[8:0];
                    end
                    timebase_we <= hit_timebase && timebase_rw;
                end else begin
                    if (!read_ok)
                        stage_status <= BAD_ADDRESS;
                    if (hit_control)
                        stage_rdata <= {29'd0, link_r_enable, link_l_enable, engine_enable};
                    if (hit_slot_cfg)
                        stage_rdata <= {30'd0, slot_setting};
                    if (hit_commit)
                        stage_rdata <= {14'd0, commit_pending, active_bank, commit_slot};
                    if (hit_epoch)
                        stage_rdata <= {16'd0, epoch_slot};
                    if (hit_flush)
                        stage_rdata <= {16'd0, flush_us};
                    if (hit_slot)
                        stage_rdata <= {16'd0, slot_number};
                    if (hit_confirm_slot)
                        stage_rdata <= {16'd0, ta_confirm_slot};
                    if (hit_detect)
                        stage_rdata <= {16'd0, detect_threshold};
                    if (hit_ta_step)
                        stage_rdata <= {15'd0, ta_step_threshold};
                    if (hit_counter)
                        stage_rdata <= counter[bus_addr[3:0]];
                    timebase_re <= hit_timebase;
                end
            end

            // Timebase read data follows one cycle after its address
            if (stage) begin
                bus_ack    <= 1'b1;
                bus_status <= stage_status;
                bus_rdata  <= (hit_timebase && !bus_we) ? timebase_rdata : stage_rdata;
            end
        end
    end

endmodule

`default_nettype wire
