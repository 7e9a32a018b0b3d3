# release 1.0's partition columns, channels and strips
source flow/esu/macros.tcl
