# release 1.1 on the routed top of release 1.0: the changed registers' cones of the new synthesis are brought in
# by flow/cluster/eco_cones.py, the new cells go into free sites beside their loads with every start cell locked,
# and only the touched nets are repaired and routed again
source flow/cluster/session.tcl

# setup kept in hand by the repair of the touched paths, in ps: sign-off's extraction read the release top 30 ps
# slower than the flow's own (+19.0 ps against +49.1 ps)
set eco1_setup_margin 40

# hold kept in hand on the placement estimates, in ps: at 15 ps hold buffers went into the setup paths of the port
# registers' loads (trial run K13)
set eco1_hold_margin 10

set start_db $::env(FLOW_ECO_START)
set new_netlist $::env(FLOW_ECO_NETLIST)

set ::clock_tree_built 1
read_db $start_db
cluster_read_liberty $repair_corners
set_dont_use $dont_use_cells
cluster_read_modes $repair_corners
flow_set_rc
set_wire_rc -signal -layer $signal_wire_layer

set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# the patch, with the setup slack of every net's driver before the change
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set file [open $build_dir/eco1.slack w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
  set slack [sta::pin_property [sta::db_to_sta_pin [$net getFirstOutput]] slack_max]
  if {$slack eq "INF" || $slack eq ""} { set slack 1e9 }
  puts $file "[$net getName] $slack"
}
close $file
write_verilog $build_dir/eco1.start.v
set file [open $build_dir/eco1.locations w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $file "[$inst getName] [flow_microns $x] [flow_microns $y]"
}
close $file

set liberty_files {}
foreach vt $cell_vts {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}_SS_nldm_*.lib*]
}
lappend liberty_files $tile_views/${tile_master}_ss.lib
exec python3 flow/cluster/eco_cones.py --start $build_dir/eco1.start.v --new $new_netlist \
  --locations $build_dir/eco1.locations --slack $build_dir/eco1.slack --liberty {*}$liberty_files --prefix eco1 \
  --out $build_dir/eco1.edits.tcl --report $build_dir/eco1.cones.rpt >@ stdout 2>@ stderr

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# the database keeps brackets in instance names escaped, as the netlist's hierarchy separators are not
proc eco_add_instance {name master x y} {
  if {[string first "\\" $name] < 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set db [ord::get_db]
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [flow_dbu $x] [flow_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
}

proc eco_connect {instance pin net} {
  set term [[eco_find_inst $instance] findITerm $pin]
  if {$term eq "NULL"} { error "eco: $instance has no pin $pin" }
  set target [eco_find_net $net]
  if {[$term getNet] ne "NULL"} {
    lappend ::eco_touched_nets [[$term getNet] getName]
    $term disconnect
  }
  $term connect $target
  lappend ::eco_touched_nets [$target getName]
}

proc eco_remove_instance {name} {
  set inst [eco_find_inst $name]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend ::eco_touched_nets [[$term getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_remove_net {name} {
  set net [eco_find_net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 0} {
    error "eco: net $name still has pins"
  }
  set ::eco_touched_nets [lsearch -all -inline -not -exact $::eco_touched_nets $name]
  odb::dbNet_destroy $net
}


proc eco_hold_start_cells {free_cells} {
  set free [dict create]
  foreach inst $free_cells { dict set free [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_free_start_cells {locked} {
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# clock wires stay as they are in routing, so no new cell may stand where a clock wire on M1 or M2 would cover
# its pins: those places are blocked while the new cells are placed
proc eco_block_clock_wires {} {
  set block [ord::get_db_block]
  set near [flow_dbu 0.04]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set blockages {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      lappend blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $near}] [expr {[$shape yMin] - $near}] \
        [expr {[$shape xMax] + $near}] [expr {[$shape yMax] + $near}]]
    }
  }
  return $blockages
}

proc eco_place {free_cells} {
  set blockages [eco_block_clock_wires]
  set locked [eco_hold_start_cells $free_cells]
  detailed_placement
  eco_free_start_cells $locked
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# the cones, placed into free sites beside their loads with every start cell locked
set eco_new_cells {}
set eco_touched_nets {}
remove_fillers
source $build_dir/eco1.edits.tcl
global_connect
eco_place $eco_new_cells
puts "eco1: [llength $eco_new_cells] new cells, [llength [lsort -unique $eco_touched_nets]] touched nets"

# repair on placement estimates, limited to the new cells and the nets that they drive: every other cell and net,
# those that feed the taps among them, is held by dont_touch
estimate_parasitics -placement
cluster_read_modes $repair_corners
puts "eco1: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps\
  before repair"
report_checks -path_delay max -group_path_count 3 -digits 1 > $build_dir/eco1_cones.paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $build_dir/eco1_cones.hold.rpt
set new_names [dict create]
foreach inst $eco_new_cells { dict set new_names [$inst getName] 1 }
set touched_names [dict create]
foreach inst $eco_new_cells {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      dict set touched_names [[$term getNet] getName] 1
    }
  }
}
set cells_before [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
flow_hook eco1_repair
repair_design
repair_timing -setup -setup_margin $eco1_setup_margin
repair_timing -hold -hold_margin $eco1_hold_margin
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
# repair may take out cells of the cones, so the cells of the change are found again by name
set repair_cells {}
set change_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend repair_cells $inst
    lappend change_cells $inst
  } elseif {[dict exists $new_names [$inst getName]]} {
    lappend change_cells $inst
  }
}
puts "eco1: repair added [llength $repair_cells] cells; worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  hold [format %.1f [sta::worst_slack -min]] ps on the estimates"
eco_place $change_cells
filler_placement $fill_cells
global_connect

check_stage eco1_placed [concat \
  [check_legal_placement] \
  [check_macro_placement $tile_orientations] \
  [check_supply_pins]]

# the nets to route: those that gained or lost a pin, the clock nets of the new registers among them, and those of
# every new cell; their wires go, and every other net keeps its wires exactly (flow/cluster/eco1_route.tcl)
set route_names [dict create]
foreach name [lsort -unique $eco_touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set route_names $name 1
  }
}
foreach inst $change_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set route_names [$net getName] 1
    }
  }
}
set file [open $build_dir/eco1.routed_nets w]
foreach name [lsort [dict keys $route_names]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $file $name
}
close $file
puts "eco1: [dict size $route_names] nets to route"
set file [open $build_dir/eco1.new_cells w]
foreach inst $change_cells {
  puts $file [$inst getName]
}
close $file
write_def $build_dir/eco1_placed.def
