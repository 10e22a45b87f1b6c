# Pins of the hold check demonstration
FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "clk" SITE "B3";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in" SITE "A2";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "late_launch_out" SITE "C17";
IOBUF PORT "late_launch_out" IO_TYPE=LVCMOS33;
LOCATE COMP "late_capture_out" SITE "D16";
IOBUF PORT "late_capture_out" IO_TYPE=LVCMOS33;
