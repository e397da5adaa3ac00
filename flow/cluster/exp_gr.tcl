source flow/cluster/session.tcl
cluster_open clock 1 $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layers share} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_iterations 30 -allow_congestion -guide_file build/exp/route.guide -congestion_report_file build/exp/gr.rpt
write_db build/exp/gr.odb
