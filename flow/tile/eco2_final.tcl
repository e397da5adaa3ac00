# the changed tile from its spliced DEF: its database, netlist and extracted timing
source flow/eco2/common.tcl

foreach lef [flow_lef_files] {
  read_lef $lef
}
read_def $build_dir/eco2_spliced.def
set ::clock_tree_built 1
flow_read_liberty $repair_corners
set_dont_use $dont_use_cells
flow_read_modes $repair_corners
flow_set_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

check_stage eco2 [concat \
  [check_legal_placement] \
  [check_macro_placement {R0 MY}] \
  [check_supply_pins]]
flow_save eco2

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
flow_read_modes $repair_corners
flow_report_timing eco2
flow_report_scenes eco2
eco2_report_endpoints $build_dir/eco2.endpoints.rpt $eco2_fix_delays
