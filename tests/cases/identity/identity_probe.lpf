# -----------------------------------------------------------------------------
# identity_probe.lpf  Pins and clock of the identification probe
# -----------------------------------------------------------------------------

LOCATE COMP "clk"    SITE "D13";
IOBUF PORT "clk"     IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 10 MHz;

LOCATE COMP "d"      SITE "AA1";
IOBUF PORT "d"       IO_TYPE=LVCMOS33;

LOCATE COMP "q"      SITE "AB26";
IOBUF PORT "q"       IO_TYPE=LVCMOS33;
