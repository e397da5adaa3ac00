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
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { set skipping [expr {$layer in $above}] }
    if {[regexp {^\s*END\s*$} $line]} { set skipping 0 }
    if {!$skipping} { lappend kept $line }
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
