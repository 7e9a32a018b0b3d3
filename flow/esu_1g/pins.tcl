# release 1.0's pin sides and order
source flow/esu/pins.tcl
