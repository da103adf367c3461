# ---------------------------------------------------------------------------
# case_design.lpf   pins and clocks of the crossing-check case design
# ---------------------------------------------------------------------------

# clocks
FREQUENCY PORT "clk_a"  100.000 MHz;
FREQUENCY PORT "clk_b"   74.250 MHz;

# pins, borrowed from the detector's own balls
LOCATE COMP "clk_a"         SITE "A12";
IOBUF  PORT "clk_a"         IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "clk_b"         SITE "E13";
IOBUF  PORT "clk_b"         IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "reset_n"       SITE "AA22";
IOBUF  PORT "reset_n"       IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "sense"         SITE "D13";
IOBUF  PORT "sense"         IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led"           SITE "AA23";
IOBUF  PORT "led"           IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "frame_parity"  SITE "AB24";
IOBUF  PORT "frame_parity"  IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
