source flow/eco2/route.tcl
