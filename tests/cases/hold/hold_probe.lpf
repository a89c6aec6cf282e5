# -----------------------------------------------------------------------------
# hold_probe.lpf  Pins and clock of the hold probe
# -----------------------------------------------------------------------------

LOCATE COMP "clk"    SITE "D13";
IOBUF PORT "clk"     IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 10 MHz;

LOCATE COMP "d[0]"   SITE "AA1";
IOBUF PORT "d[0]"    IO_TYPE=LVCMOS33;
LOCATE COMP "d[1]"   SITE "AA26";
IOBUF PORT "d[1]"    IO_TYPE=LVCMOS33;

LOCATE COMP "q"      SITE "AB26";
IOBUF PORT "q"       IO_TYPE=LVCMOS33;
