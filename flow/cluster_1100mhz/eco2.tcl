# The grade's spare cells on its routed top, by release 1.2's plan: islands placed into free sites with every start
# cell locked and the clock wires held, their tie nets the only nets to route. Release 1.2's own stage
# (flow/cluster/eco2.tcl) also puts release 1.1's three registers on a chain; in the grade they are scan flops from
# the floorplan on and stitched with the rest, so this stage places the islands alone.
source flow/cluster/session.tcl
set eco2_held_layer M7
source flow/eco2/common.tcl

set ::clock_tree_built 1
read_db $::env(FLOW_ECO_START)
cluster_read_liberty $repair_corners
set_dont_use $dont_use_cells
cluster_read_modes $repair_corners
flow_set_rc
set_wire_rc -signal -layer $signal_wire_layer
set block [ord::get_db_block]
eco2_supply_rules
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
eco2_mark_held $eco2_setup_floor $eco2_hold_floor

exec python3 flow/eco2/spares.py --def $::env(FLOW_ECO_START_DEF) --lef {*}[flow_lef_files] $tile_lef \
  --region router=u_router --region broadcast=u_broadcast --region collector=u_collector \
  --region registers=u_apb_slave,u_regs --region mbist=u_mbist \
  --distance $::env(FLOW_SPARE_DISTANCE) --kit-distance $::env(FLOW_SPARE_KIT_DISTANCE) --rate $::env(FLOW_SPARE_RATE) --level top \
  --edits $build_dir/eco2.edits.tcl --report $build_dir/eco2.islands >@ stdout 2>@ stderr

remove_fillers
source $build_dir/eco2.edits.tcl
set planned [dict create]
foreach inst $eco2_new_cells {
  lassign [$inst getLocation] x y
  dict set planned [$inst getName] [list [flow_microns $x] [flow_microns $y]]
}
global_connect
eco2_place $eco2_new_cells
set worst_move [eco2_report_moves $eco2_new_cells $planned $build_dir/eco2.placed]
puts "eco2: [llength $eco2_new_cells] new cells, farthest [format %.2f $worst_move] um from the plan"
filler_placement $fill_cells
global_connect

check_stage eco2_placed [concat \
  [check_legal_placement] \
  [check_macro_placement $tile_orientations] \
  [check_supply_pins]]

set routed [eco2_route_list $eco2_new_cells $build_dir/eco2.routed_nets]
puts "eco2: $routed nets to route"
set file [open $build_dir/eco2.new_cells w]
foreach inst $eco2_new_cells {
  puts $file [$inst getName]
}
close $file
write_def $build_dir/eco2_placed.def
