# release 1.0's macro column
source flow/esu_beam/macros.tcl
