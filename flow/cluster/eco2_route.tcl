# The nets that the change releases in the router's and the collector's crowded regions did not fit below M5 (trial
# run S3: global route overflowed on M2 to M4), and below M7 the detailed route left five markers (S11), so the top
# routes them on every signal layer. The nets that cross the tiles on M7 are held (flow/cluster/eco2.tcl); closing M7
# over the tiles instead sent the released nets round them, with 0.42 ns of slew at sign-off (S12).
set eco2_top_layer $max_routing_layer
source flow/eco2/route.tcl
