// -----------------------------------------------------------------------------
// link_regs.v  Link status, counters and control registers
// -----------------------------------------------------------------------------

`default_nettype none

module link_regs #(
    parameter PAIRS = 13
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               reg_req,
    input  wire               reg_we,
    input  wire [7:0]         reg_addr,
    input  wire [31:0]        reg_wdata,
    output reg                reg_ack,
    output reg  [31:0]        reg_rdata,
    output reg                reg_error,

    input  wire               trained,
    input  wire               training,
    input  wire               frame_locked,
    input  wire               link_up,
    input  wire               crc_error,
    input  wire               header_error,
    input  wire               ra_symbol,
    input  wire [1:0]         overflow_drop,
    input  wire               training_pass,
    input  wire               pilot_symbol,
    input  wire               aborted_symbol,
    input  wire [7*PAIRS-1:0] pair_tap,
    input  wire [4*PAIRS-1:0] pair_offset,
    input  wire [8*PAIRS-1:0] pair_width,

    output reg                retrain
);

    localparam [7:0] ADDR_STATUS     = 8'h00,
                     ADDR_CONTROL    = 8'h01,
                     ADDR_CRC        = 8'h02,
                     ADDR_HEADER     = 8'h03,
                     ADDR_ACCESS     = 8'h04,
                     ADDR_OVERFLOW   = 8'h05,
                     ADDR_TRAINING   = 8'h06,
                     ADDR_PILOT      = 8'h07,
                     ADDR_ABORTED    = 8'h08,
                     ADDR_PAIR_FIRST = 8'h10;

    // Event counters
    reg [31:0] count_crc, count_header, count_access, count_overflow;
    reg [31:0] count_training, count_pilot, count_aborted;

    always @(posedge clk) begin
        if (rst) begin
            count_crc      <= 32'd0;
            count_header   <= 32'd0;
            count_access   <= 32'd0;
            count_overflow <= 32'd0;
            count_training <= 32'd0;
            count_pilot    <= 32'd0;
            count_aborted  <= 32'd0;
        end else begin
            count_crc      <= count_crc      + {31'd0, crc_error};
            count_header   <= count_header   + {31'd0, header_error};
            count_access   <= count_access   + {31'd0, ra_symbol};
            count_overflow <= count_overflow + {31'd0, overflow_drop[1]} + {31'd0, overflow_drop[0]};
            count_training <= count_training + {31'd0, training_pass};
            count_pilot    <= count_pilot    + {31'd0, pilot_symbol};
            count_aborted  <= count_aborted  + {31'd0, aborted_symbol};
        end
    end

    // Read mux
    reg [31:0] read_value;
    integer    p;

    always @(*) begin
        case (reg_addr)
            ADDR_STATUS:   read_value = {28'd0, training, link_up, frame_locked, trained};
            ADDR_CRC:      read_value = count_crc;
            ADDR_HEADER:   read_value = count_header;
            ADDR_ACCESS:   read_value = count_access;
            ADDR_OVERFLOW: read_value = count_overflow;
            ADDR_TRAINING: read_value = count_training;
            ADDR_PILOT:    read_value = count_pilot;
            ADDR_ABORTED:  read_value = count_aborted;
            default:       read_value = 32'd0;
        endcase
        for (p = 0; p < PAIRS; p = p + 1)
            if (reg_addr == ADDR_PAIR_FIRST + p[7:0])
                read_value = {8'd0, pair_width[8*p +: 8], 4'd0, pair_offset[4*p +: 4],
                              1'b0, pair_tap[7*p +: 7]};
    end

    // Access port
    always @(posedge clk) begin
        if (rst) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
            reg_error <= 1'b0;
            retrain   <= 1'b0;
        end else begin
            reg_ack   <= reg_req;
            reg_error <= reg_we && reg_addr != ADDR_CONTROL;
            retrain <= reg_req && reg_we && reg_addr == ADDR_CONTROL && reg_wdata[0];
            if (reg_req)
                reg_rdata <= reg_we ? reg_wdata : read_value;
        end
    end

endmodule

`default_nettype wire
