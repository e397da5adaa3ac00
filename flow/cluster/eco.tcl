source flow/cluster/session.tcl
cluster_open route 1 $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# slew and load on extracted wires, the mode and test nets included, setup, then hold at the ends that miss alone
remove_fillers
global_route -start_incremental

# sign-off read up to 27% more slew than this extraction on long wires over the tiles (0.365 ns where the round's
# repair had left 0.288 ns), and at 30% in hand six pins were still 3% over (run C17), so the round keeps 40%
cluster_repair_constant_nets $repair_corners -slew_margin 40
repair_timing -setup
if {![flow_hook eco_hold]} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
global_route -end_incremental
global_connect

detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
filler_placement $fill_cells
global_connect

check_stage eco [concat \
  [check_legal_placement] \
  [check_constraints_cover] \
  [check_macro_placement $tile_orientations] \
  [check_supply_pins]]
flow_save eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
flow_report_timing eco
flow_report_scenes eco
