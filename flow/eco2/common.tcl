# procs of release 1.2's base-layer change, shared by the tile's and the top's stages

# the change is routed on the lower layers only, so that the upper layers keep their wires exactly, where the level
# allows it
if {![info exists eco2_top_layer]} {
  set eco2_top_layer M4
}

# slack floors, in ps, below which a net keeps its wires (eco2_mark_held)
set eco2_setup_floor 250
set eco2_hold_floor 30

# delays in ps that a fix with a spare adds at SS, derived in the floorplan (Spare cells): any spare at 30 um from an
# LVT or a register's driver, and a spare of the whole kit at 60 um from either
set eco2_fix_delays {61 110 116 200}

set eco2_new_cells {}
set eco2_touched_nets {}

# a database read from DEF has lost the floorplan's rules, so the supply pins are joined by name again
proc eco2_supply_rules {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

proc eco2_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "eco2: no instance $name" }
  return $inst
}

proc eco2_spare_add {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco2: no master $master" }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "eco2: $name exists already" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [flow_dbu $x] [flow_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::eco2_new_cells $inst
}

# every input of the listed spares, flops' clock and scan pins too, on the tie cell's output
proc eco2_spare_tie {tie spares} {
  set block [ord::get_db_block]
  set tie_inst [eco2_find_inst $tie]
  # the net takes another name than the cell, since a netlist may not give one name to both
  set net_name [string map {spare_tie_ spare_low_} $tie]
  set net [odb::dbNet_create $block $net_name]
  foreach term [$tie_inst getITerms] {
    if {[$term isOutputSignal]} { $term connect $net }
  }
  set pins 0
  foreach name $spares {
    foreach term [[eco2_find_inst $name] getITerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      if {[$term isInputSignal]} {
        $term connect $net
        incr pins
      }
    }
  }
  if {$pins == 0} { error "eco2: tie $tie holds no input" }
  lappend ::eco2_touched_nets $net_name
}

# Nets that must keep their wires: clock nets, port nets, nets on a macro's pins, constant nets, and nets whose
# driver has less than the floors of setup or hold slack on extracted wires. No new cell may stand where such a net's
# wire on M1 or M2 would cover its pins; any other net there is routed again. A port net routed again broke the die's
# edge at its pin (trial run S1), a tile's pins lie above the layers that the top routes on below M5 (S3), a
# repeater's net with 49 ps of setup slack lost 34 ps when routed again (S4), and with a floor of 100 ps the released
# nets of one APB path lost 89 ps together (S9).
set eco2_held {}
set eco2_high_nets {}
if {![info exists eco2_held_layer]} {
  set eco2_held_layer M5
}

# nets with wires on eco2_held_layer or above: long nets, which the tile can't route again on its layers, and the
# top's nets across the tiles on M7
proc eco2_mark_high_nets {} {
  set ::eco2_high_nets [dict create]
  set level [[[[ord::get_db] getTech] findLayer $::eco2_held_layer] getRoutingLevel]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] >= $level} {
        dict set ::eco2_high_nets [$net getName] 1
        break
      }
    }
  }
  puts "eco2: [dict size $::eco2_high_nets] nets with wires on $::eco2_held_layer or above held"
}

proc eco2_mark_held {setup_floor hold_floor} {
  eco2_mark_high_nets
  set ::eco2_held [dict create]
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    set keep 1
    if {$driver ne "NULL"} {
      set pin [sta::db_to_sta_pin $driver]
      set setup [sta::pin_property $pin slack_max]
      set hold [sta::pin_property $pin slack_min]
      if {$setup ne "INF" && $setup ne "" && $hold ne "INF" && $hold ne ""} {
        set keep [expr {$setup < $setup_floor || $hold < $hold_floor}]
      }
    }
    if {$keep} {
      dict set ::eco2_held [$net getName] 1
      incr held
    }
  }
  puts "eco2: $held signal nets held for timing or as constants"
}

proc eco2_held_net {net} {
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] || [dict exists $::eco2_held [$net getName]]} {
    return 1
  }
  if {[dict exists $::eco2_high_nets [$net getName]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc eco2_block_clock_wires {} {
  set block [ord::get_db_block]
  set near [flow_dbu 0.04]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set blockages {}
  foreach net [$block getNets] {
    if {![eco2_held_net $net]} continue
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

# the new cells legalized into free sites with every start cell locked
proc eco2_place {free_cells} {
  set blockages [eco2_block_clock_wires]
  set free [dict create]
  foreach inst $free_cells { dict set free [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# how far legalization took each new cell from where the plan put it
proc eco2_report_moves {cells planned file_name} {
  set file [open $file_name w]
  set worst 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lassign [dict get $planned [$inst getName]] px py
    set move [expr {abs([flow_microns $x] - $px) + abs([flow_microns $y] - $py)}]
    set worst [expr {max($worst, $move)}]
    puts $file "[$inst getName] [[$inst getMaster] getName] [format %.3f [flow_microns $x]]\
      [format %.3f [flow_microns $y]] [$inst getOrient] [format %.3f $move]"
  }
  close $file
  return $worst
}

# the nets to route: every net on a pin of a new cell and every net that lost or gained a pin; their wires go, and
# every other net keeps its wires
proc eco2_route_list {cells file_name} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach name [lsort -unique $::eco2_touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set names $name 1
    }
  }
  foreach inst $cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set names [$net getName] 1
      }
    }
  }
  set file [open $file_name w]
  foreach name [lsort [dict keys $names]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $file $name
  }
  close $file
  return [dict size $names]
}

# how many timed endpoints have at least each listed setup slack, in ps: the delays that a fix with a spare adds
proc eco2_report_endpoints {file_name budgets} {
  set counts [lrepeat [llength $budgets] 0]
  set timed 0
  foreach pin [sta::endpoints] {
    set slack [sta::pin_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    incr timed
    set index 0
    foreach budget $budgets {
      if {$slack >= $budget} { lset counts $index [expr {[lindex $counts $index] + 1}] }
      incr index
    }
  }
  set file [open $file_name w]
  puts $file "timed endpoints $timed"
  foreach budget $budgets count $counts {
    puts $file "slack at least $budget ps: $count ([format %.1f [expr {100.0 * $count / max($timed, 1)}]]%)"
  }
  close $file
}

