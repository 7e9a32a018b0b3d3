# release 1.0's pins, as release 1.3 placed them
source flow/esu_beam2/pins.tcl
