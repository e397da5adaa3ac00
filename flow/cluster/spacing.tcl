# a second ECO round on the coupled extraction of the first round's layout (flow/cluster/coupled.tcl), which
# times as sign-off does: long nets whose slew comes within spacing_slew_margin of the limit get a rule that
# keeps a free track each side of them on M7 (their load is mostly coupling to the words that run beside them
# over the tiles), setup and then hold are repaired with margins in hand, and the changed nets are routed again.
# Run C20's first round left -30.4 ps of setup on this extraction, which sign-off read too, where the round's own
# extraction read +43.7 ps
source flow/cluster/session.tcl

# setup kept in hand by this round's repair, in ps; hold is repaired to the first round's margin at the ends that
# have less, as there: run C21, whose round repaired setup alone, met hold by 1.7 ps on this extraction and in
# sign-off, against +7.5 ps on the flow's own, and a plain hold repair to 5 ps here put in 689 buffers for the
# one end under it
set spacing_setup_margin 10

cluster_open eco 1 $repair_corners
read_spef $build_dir/eco.coupled.spef
# the ports' budgets follow the tree on these wires only once the constraints are read again
cluster_read_modes $repair_corners

set report $build_dir/spacing.slew.rpt
file delete $report
foreach scene [get_scenes] {
  report_check_types -scenes [get_name $scene] -max_slew -max_count $spacing_report_count -digits 4 >> $report
}
set nets {}
set file [open $report]
set rows 0
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew]} continue
  incr rows
  if {$slew < (1.0 - $spacing_slew_margin / 100.0) * $limit} continue
  set sta_pin [get_pins $pin]
  if {[llength $sta_pin] != 1} { error "spacing: cannot find pin $pin of $report" }
  set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
    puts "spacing: [$net getName] ([format %.1f $slew] ps at $pin against [format %.1f $limit])"
  }
}
close $file
if {$rows == 0} { error "spacing: no slew rows read from $report" }
puts "spacing: [llength $nets] nets get free tracks on $spacing_layer"

puts "spacing: worst setup slack [format %.1f [sta::worst_slack -max]] ps on the coupled extraction"

create_ndr -name free_tracks -spacing [list $spacing_layer *3]
remove_fillers
global_route -start_incremental
foreach net $nets {
  assign_ndr -ndr free_tracks -net [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  # a pin taken off and put back marks the net for the incremental global route
  set term [lindex [$net getITerms] 0]
  $term disconnect
  $term connect $net
}
repair_timing -setup -setup_margin $spacing_setup_margin
puts "spacing: worst hold slack [format %.1f [sta::worst_slack -min]] ps on the coupled extraction"
if {![flow_hook eco_hold]} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
puts "spacing: worst setup slack [format %.1f [sta::worst_slack -max]] ps and hold slack\
  [format %.1f [sta::worst_slack -min]] ps after repair"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/spacing.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
filler_placement $fill_cells
global_connect

check_stage spacing [concat \
  [check_legal_placement] \
  [check_macro_placement $tile_orientations] \
  [check_supply_pins]]
flow_save spacing

# the constraints are read again on the extracted wires, as after the ECO round's repairs: read before
# extraction, the ports' budgets follow the tree as it stood without wires (run C19 read -8.8 ps of hold at
# scan_in[11] so, and +6.0 ps with the constraints read again)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
cluster_read_modes $repair_corners
flow_report_timing spacing
flow_report_scenes spacing
