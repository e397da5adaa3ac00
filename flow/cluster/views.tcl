# the cluster's views for the die: the abstract, and one timing view a session for each corner, since with
# several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the die
source flow/cluster/session.tcl
set view $::env(FLOW_VIEW)
set views_dir $::env(FLOW_VIEWS)
file mkdir $views_dir
read_db $build_dir/spacing.odb
set block [flow_block]
set tech [[ord::get_db] getTech]

# abstract: every signal pin on the die's edge, every routing layer up to the top's own closed over the die
if {$view eq "lef"} {
  set lef $views_dir/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  # the abstract closes every layer, the bump layer above the top's own too; the die needs that one over the
  # cluster to reach the supply pins on M9, so its obstruction is taken out
  set file [open $lef.tmp]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set skipping 0
  set above [lmap layer [$tech getLayers] {
    expr {[$layer getType] eq "ROUTING" &&
          [$layer getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel] ? [$layer getName] : [continue]}
  }]
  # the abstract also closes the box's notch, which the die needs for the router stop: each obstruction of the
  # whole box becomes the L's two rectangles, with the notch from the floorplan's figures
  set figures [open $build_dir/floorplan.figures]
  foreach line [split [read $figures] "\n"] {
    if {[llength $line] == 2} { set figure([lindex $line 0]) [lindex $line 1] }
  }
  close $figures
  foreach name {die_width_um die_height_um notch_x_um notch_y_um} {
    if {![info exists figure($name)]} { error "cluster abstract: floorplan.figures has no $name" }
  }
  set whole 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { set skipping [expr {$layer in $above}] }
    if {[regexp {^\s*END\s*$} $line]} { set skipping 0 }
    if {$skipping} continue
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] &&
        $x0 == 0 && $y0 == 0 && abs($x1 - $figure(die_width_um)) < 1e-6 && abs($y1 - $figure(die_height_um)) < 1e-6} {
      lappend kept "${indent}RECT 0 0 $figure(die_width_um) $figure(notch_y_um) ;"
      lappend kept "${indent}RECT 0 $figure(notch_y_um) $figure(notch_x_um) $figure(die_height_um) ;"
      incr whole
      continue
    }
    lappend kept $line
  }
  set file [open $lef.tmp w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  set text [read [open $lef.tmp]]
  set obstructed {}
  if {[regexp {OBS(.*?)END\s} $text -> obstructions]} {
    set obstructed [lsort -unique [lmap entry [regexp -all -inline -- {LAYER\s+\S+} $obstructions] {lindex $entry 1}]]
  }
  set faults {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {$name ni $obstructed && [$layer getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
      lappend faults "layer $name is not obstructed"
    }
  }
  set pins 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    incr pins
    if {![regexp "PIN [string map {[ \\[ ] \\]} [$port getName]]\\s" $text]} {
      lappend faults "pin [$port getName] is not in the abstract"
    }
  }
  foreach net {VDD VSS} {
    if {![regexp "PIN $net\\s" $text]} { lappend faults "supply $net has no pin" }
  }
  if {$whole == 0} { lappend faults "no obstruction of the whole box was found to cut to the L" }
  foreach rect [regexp -all -inline -- {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+} $text] {
    lassign [lrange $rect 1 4] rx0 ry0 rx1 ry1
    if {$rx1 > $figure(notch_x_um) + 1e-6 && $ry1 > $figure(notch_y_um) + 1e-6} {
      lappend faults "a rectangle ($rect) reaches into the notch"
      break
    }
  }
  foreach layer $above {
    if {[regexp "LAYER $layer\\s" $text]} { lappend faults "layer $layer, above the top's own, is in the abstract" }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "fault: $fault" }
    error "cluster abstract: [llength $faults] faults"
  }
  file rename -force $lef.tmp $lef
  puts "abstract: $pins signal pins, obstructions on [join $obstructed { }]"
  return
}

# timing view of one corner, on the final layout's extraction of sign-off's kind (flow/cluster/coupled.tcl); the
# constraints are those of functional mode without their input driver, which the model would count into every
# arc, and are read after the wires so that the ports' budgets follow the tree on them
set corner [dict get {ss SS ff FF tt TT} $view]
set ::clock_tree_built 1
cluster_read_liberty [list $corner]
read_spef $build_dir/spacing.coupled.spef
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
flow_read_sdc $design_sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $views_dir/${design_top}_$view.lib
puts "timing view $view of the final layout, coupled extraction"
