source $::env(PROJECT_HOME)/flow/scan_stitch.tcl
source $::env(PROJECT_HOME)/flow/port_buffers.tcl
