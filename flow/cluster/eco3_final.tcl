# the changed top from its spliced DEF: its database, netlist and extracted timing
source flow/cluster/session.tcl

foreach lef [flow_lef_files] {
  read_lef $lef
}
read_lef $tile_lef
read_def $build_dir/eco3_spliced.def
set ::clock_tree_built 1
cluster_read_liberty $repair_corners
set_dont_use $dont_use_cells
cluster_read_modes $repair_corners
flow_set_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

check_stage eco3 [concat \
  [check_legal_placement] \
  [check_macro_placement $tile_orientations] \
  [check_supply_pins]]
flow_save eco3

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
cluster_read_modes $repair_corners
flow_report_timing eco3
flow_report_scenes eco3
