// -----------------------------------------------------------------------------
// rgmii_rx.v  RGMII receive pins to byte stream
// -----------------------------------------------------------------------------

`default_nettype none

module rgmii_rx (
    input  wire       clk,
    input  wire       rst,
    input  wire       rx_ctl_pin,
    input  wire [3:0] rxd_pin,

    input  wire       data_loadn,
    input  wire       data_move,
    input  wire       data_direction,
    input  wire       control_loadn,
    input  wire       control_move,
    input  wire       control_direction,
    input  wire       probe_above,

    output reg        rx_dv,
    output reg        rx_er,
    output reg  [7:0] rx_data,

    output reg        start_valid,
    output reg        start_phase,
    output reg        frame_end,
    output reg        frame_sfd,
    output reg        swapped
);

    localparam [3:0] PREAMBLE_NIBBLE = 4'h5;
    localparam [3:0] SFD_NIBBLE      = 4'hD;
    localparam [3:0] SFD_LIMIT       = 4'd12;

    // =========================================================================
    // Pins
    // =========================================================================

    wire [4:0] pins = {rx_ctl_pin, rxd_pin};
    wire [4:0] delayed;
    wire [4:0] rise_pin;
    wire [4:0] fall_pin;
    wire [4:0] delay_limit_unused;

    // RX_CTL has its own tap, the four data pins share one
    genvar pin_index;
    generate
        for (pin_index = 0; pin_index < 5; pin_index = pin_index + 1) begin : capture
            wire control = (pin_index == 4);

            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) pin_delay (
                .A         (pins[pin_index]),
                .LOADN     (control ? control_loadn     : data_loadn),
                .MOVE      (control ? control_move      : data_move),
                .DIRECTION (control ? control_direction : data_direction),
                .Z         (delayed[pin_index]),
                .CFLAG     (delay_limit_unused[pin_index])
            );

            IDDRX1F pin_ddr (
                .D    (delayed[pin_index]),
                .SCLK (clk),
                .RST  (1'b0),
                .Q0   (rise_pin[pin_index]),
                .Q1   (fall_pin[pin_index])
            );
        end
    endgenerate

    // =========================================================================
    // Nibble history
    // =========================================================================

    reg [4:0] rise, fall;
    reg [3:0] rise_last;
    reg [4:0] fall_last;
    reg [3:0] fall_before;

    always @(posedge clk) begin
        rise        <= rise_pin;
        fall        <= fall_pin;
        rise_last   <= rise[3:0];
        fall_last   <= fall;
        fall_before <= fall_last[3:0];
    end

    // Preamble nibbles then the SFD's D, which lands on a falling sample in
    // the normal order and on a rising sample when the order is swapped
    wire sfd_normal  = rise_last == PREAMBLE_NIBBLE && fall_last[3:0] == PREAMBLE_NIBBLE &&
                       rise[3:0] == PREAMBLE_NIBBLE && fall[3:0] == SFD_NIBBLE;
    wire sfd_swapped = fall_before == PREAMBLE_NIBBLE && rise_last == PREAMBLE_NIBBLE &&
                       fall_last[3:0] == PREAMBLE_NIBBLE && rise[3:0] == SFD_NIBBLE;

    // Byte and RX_CTL pair in either order
    wire [7:0] byte_normal  = {fall[3:0], rise[3:0]};
    wire [7:0] byte_swapped = {rise[3:0], fall_last[3:0]};
    wire       first_normal  = rise[4];
    wire       second_normal = fall[4];
    wire       first_swapped  = fall_last[4];
    wire       second_swapped = rise[4];

    wire [7:0] next_data   = swapped ? byte_swapped   : byte_normal;
    wire       next_first  = swapped ? first_swapped  : first_normal;
    wire       next_second = swapped ? second_swapped : second_normal;

    // =========================================================================
    // Framing
    // =========================================================================

    localparam [1:0] HUNT     = 2'd0,
                     PREAMBLE = 2'd1,
                     FRAME    = 2'd2;

    reg  [1:0] state;
    reg  [3:0] preamble_count;
    reg        idle_last;
    reg  [7:0] held_data;
    reg        held_first, held_second, previous_second;

    // RX_CTL is sampled at the probe tap, so near the probe's edge it can be
    // read one nibble late (probe above the data tap) or one nibble early
    // (probe below). The end of a frame is the first run of two low nibbles,
    // rounded to the byte in that direction, and a lone low nibble inside
    // the frame is RX_ER.
    wire end_above = !held_second && (!held_first || !next_first);
    wire end_below = !held_first && (!previous_second || !held_second);
    wire er_above  = (!held_first && held_second) || (held_first && !held_second && next_first);
    wire er_below  = (held_first && !held_second && next_first) || (!held_first && held_second && previous_second);
    wire held_end  = probe_above ? end_above : end_below;
    wire held_er   = probe_above ? er_above  : er_below;

    wire control_idle = !rise[4] && !fall[4];

    always @(posedge clk) begin
        start_valid <= 1'b0;
        frame_end   <= 1'b0;
        rx_dv       <= 1'b0;
        rx_er       <= 1'b0;
        idle_last   <= control_idle;

        if (rst) begin
            state     <= HUNT;
            frame_sfd <= 1'b0;
            swapped   <= 1'b0;
        end else begin
            case (state)
                // First high RX_CTL sample after an idle cycle
                HUNT:
                    if (idle_last && !control_idle) begin
                        start_valid    <= 1'b1;
                        start_phase    <= !rise[4];
                        frame_sfd      <= 1'b0;
                        preamble_count <= 4'd0;
                        state          <= PREAMBLE;
                    end

                // frame_sfd rises with the SFD, when swapped takes its order,
                // and holds to the end of the frame
                PREAMBLE:
                    if (sfd_normal || sfd_swapped) begin
                        frame_sfd       <= 1'b1;
                        swapped         <= sfd_swapped;
                        held_data       <= sfd_swapped ? byte_swapped : byte_normal;
                        held_first      <= 1'b1;
                        held_second     <= 1'b1;
                        previous_second <= 1'b1;
                        state           <= FRAME;
                    end else if (control_idle || preamble_count == SFD_LIMIT) begin
                        frame_end <= 1'b1;
                        frame_sfd <= 1'b0;
                        state     <= HUNT;
                    end else begin
                        preamble_count <= preamble_count + 1'b1;
                    end

                // One byte held back so its neighbours decide its RX_CTL
                default: begin
                    held_data       <= next_data;
                    held_first      <= next_first;
                    held_second     <= next_second;
                    previous_second <= held_second;
                    rx_data         <= held_data;
                    if (held_end) begin
                        frame_end <= 1'b1;
                        state     <= HUNT;
                    end else begin
                        rx_dv <= 1'b1;
                        rx_er <= held_er;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
