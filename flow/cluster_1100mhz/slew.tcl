# The grade's last round on the routed top with its spares, on the coupled extraction of that layout, which times
# slew as sign-off does. Nets whose slew comes within slew_eco_margin of the limit are repaired alone, every other
# cell locked and every other net held, and only their wires are routed again. In G5, sign-off read three pins
# over 0.32 ns on two 168 um nets from BUFx10 drivers, which the spacing round had not listed.
source flow/cluster/session.tcl

set slew_eco_margin 8
set slew_eco_report_count 200

cluster_open eco2 1 $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
read_spef $build_dir/eco2.coupled.spef
cluster_read_modes $repair_corners
set block [ord::get_db_block]

# nets near the limit in any scene
set report $build_dir/slew.rpt
file delete $report
foreach scene [get_scenes] {
  report_check_types -scenes [get_name $scene] -max_slew -max_count $slew_eco_report_count -digits 4 >> $report
}
set nets {}
set rows 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew]} continue
  incr rows
  if {$slew < (1.0 - $slew_eco_margin / 100.0) * $limit} continue
  set sta_pin [get_pins $pin]
  if {[llength $sta_pin] != 1} { error "slew: cannot find pin $pin of $report" }
  set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
    puts "slew: [$net getName] ([format %.1f $slew] ps at $pin against [format %.1f $limit])"
  }
}
close $file
if {$rows == 0} { error "slew: no slew rows read from $report" }
puts "slew: [llength $nets] nets to repair"

# hold everything but the listed nets and their drivers
remove_fillers
set repair_names [lmap net $nets {$net getName}]
set drivers {}
foreach net $nets {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { lappend drivers [$term getInst] }
  }
}
set cells_before [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
  if {[lsearch -exact $drivers $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getName] ni $repair_names && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

global_route -start_incremental
repair_design -slew_margin [expr {2 * $slew_eco_margin}]
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# new and resized cells are placed legally with every other cell locked, and the nets with a changed pin lose
# their wires
set touched [dict create]
foreach name $repair_names { dict set touched $name 1 }
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$term getNet] getName] 1
      }
    }
  } elseif {[lsearch -exact $drivers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set term [lindex [$net getITerms] 0]
  $term disconnect
  $term connect $net
}
puts "slew: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build_dir/slew.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
filler_placement $fill_cells
# a database read from DEF, as the spare stage's is, holds no rules for the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_stage slew [concat \
  [check_legal_placement] \
  [check_macro_placement $tile_orientations] \
  [check_supply_pins]]
flow_save slew

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
cluster_read_modes $repair_corners
flow_report_timing slew
flow_report_scenes slew
