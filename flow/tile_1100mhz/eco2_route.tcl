# the grade runs the release's stage with its own settings
source flow/tile/eco2_route.tcl
