# the grade runs the release's stage with its own settings
source flow/cluster/final.tcl
