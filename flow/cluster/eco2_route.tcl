# the nets that the change releases in the router's and the collector's crowded regions did not fit below M5 (trial
# run S3: global route overflowed on M2 to M4), so the top routes them on every signal layer, as release 1.1 did
set eco2_top_layer $max_routing_layer
source flow/eco2/route.tcl
