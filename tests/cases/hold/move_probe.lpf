# -----------------------------------------------------------------------------
# move_probe.lpf  Pins and clock of the MOVE probe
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

LOCATE COMP "serial"    SITE "AC1";
IOBUF PORT "serial"     IO_TYPE=LVCMOS33;

LOCATE COMP "sample[0]" SITE "AB2";
IOBUF PORT "sample[0]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sample[1]" SITE "AC2";
IOBUF PORT "sample[1]"  IO_TYPE=LVCMOS33;
