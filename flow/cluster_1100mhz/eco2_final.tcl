# the grade runs the release's stage with its own settings
source flow/cluster/eco2_final.tcl
