# the nets of the change routed with every other net held where it is, as in releases 1.1 and 1.2: each held net
# becomes special in a session of its own from the placed DEF, and only the nets of eco3.routed_nets are routed, on
# M2 to M7, so that M8 and M9 keep every shape
foreach lef [flow_lef_files] {
  read_lef $lef
}
read_lef $tile_lef
read_def $build_dir/eco3_placed.def
set block [ord::get_db_block]

set routed [dict create]
set file [open $build_dir/eco3.routed_nets]
foreach name [split [string trim [read $file]] \n] {
  dict set routed $name 1
}
close $file

# a held wire on M1, M2 or their vias over a pin of a taken spare would leave the pin without access: such a net is
# routed again too
set near [flow_dbu 0.04]
set grid [flow_dbu 2.0]
set pin_boxes [dict create]
set file [open $build_dir/eco3.taken]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco3 route: no spare $name" }
  set boxes {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    lappend boxes [$term getBBox]
  }
  foreach box $boxes {
    set box [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] [expr {[$box xMax] + $near}] \
      [expr {[$box yMax] + $near}]]
    for {set gx [expr {[lindex $box 0] / $grid}]} {$gx <= [lindex $box 2] / $grid} {incr gx} {
      for {set gy [expr {[lindex $box 1] / $grid}]} {$gy <= [lindex $box 3] / $grid} {incr gy} {
        dict lappend pin_boxes "$gx $gy" $box
      }
    }
  }
}
close $file

proc eco_over_pin {x1 y1 x2 y2} {
  global pin_boxes grid
  for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
    for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
      if {![dict exists $pin_boxes "$gx $gy"]} continue
      foreach box [dict get $pin_boxes "$gx $gy"] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
          return 1
        }
      }
    }
  }
  return 0
}

set low_layers {M1 M2}
set held 0
set released {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes {}
  set over 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      set layer [[$via getBottomLayer] getName]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set layer [[$shape getTechLayer] getName]
    }
    if {!$over && $layer in $low_layers && [eco_over_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      set over 1
    }
  }
  if {$over && [$net getSigType] eq "CLOCK"} {
    error "eco3 route: clock net [$net getName] runs over a pin of a taken spare"
  }
  if {$over} {
    odb::dbWire_destroy $wire
    dict set routed [$net getName] 1
    lappend released [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $special [lindex $item 1] [lindex $item 2] [lindex $item 3] NONE
    } else {
      odb::dbSBox_create $special {*}[lrange $item 1 end] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco3 route: [llength $released] held nets run over pins of taken spares and are routed again"
set file [open $build_dir/eco3.routed_nets_final w]
puts $file [join [lsort [dict keys $routed]] \n]
close $file
puts "eco3 route: $held nets held, [dict size $routed] to route"

# the change's wires keep a track away from the clock wires on the tree's layers, as in release 1.2
set tech [[ord::get_db] getTech]
set clock_level [[$tech findLayer $clock_min_routing_layer] getRoutingLevel]
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![$net isSpecial]} continue
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] < $clock_level} continue
      set pitch [$layer getPitch]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]
      incr kept
    }
  }
}
puts "eco3 route: $kept clock wire pieces kept a track clear"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
if {[info exists routing_adjustment]} {
  foreach {layers share} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $share
  }
}
global_route -congestion_iterations 100 -congestion_report_file $build_dir/eco3.congestion.rpt
detailed_route -output_drc $build_dir/eco3.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
write_def $build_dir/eco3_routed_nets.def
