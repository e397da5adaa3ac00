# release 1.3 on the routed top of release 1.2, in the metal layers alone: the change mapped onto free spares by
# flow/eco3/patch.py, and only the change's nets routed
source flow/cluster/session.tcl

# The longest wires in um of the change's new nets, derived in the specification (Release 1.3) from the floorplan's
# Elmore estimate: a cell of the start drives the island distance, a spare BUFx2 a segment, and a spare BUFx4 a span
# over a row of tiles, where no spare stands on the way.
set eco3_first_segment 30
set eco3_segment 65
set eco3_span 240

# release 1.2's reach of the spares, in um, which the change keeps with the taken spares out
set eco3_spare_distance 30
set eco3_spare_kit_distance 60

set ::clock_tree_built 1
read_db $::env(FLOW_ECO_START)
cluster_read_liberty $repair_corners
set_dont_use $dont_use_cells
cluster_read_modes $repair_corners
flow_set_rc
set block [ord::get_db_block]
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# the start's netlist, places and slack for the patch
write_verilog $build_dir/eco3.start.v
set file [open $build_dir/eco3.locations w]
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

# the controller's reads of mbist_mode move to the router's synchronizer, whose second stage holds the value
exec python3 flow/eco3/patch.py --start $build_dir/eco3.start.v --new $::env(FLOW_ECO_NETLIST) \
  --locations $build_dir/eco3.locations --liberty {*}$liberty_files \
  --rewire "mbist_mode=u_router.u_mbist_sync.stage\[1\]" --segment $eco3_segment \
  --first-segment $eco3_first_segment --span $eco3_span --lef {*}[flow_lef_files] \
  --distance $eco3_spare_distance --kit-distance $eco3_spare_kit_distance \
  --out $build_dir/eco3.edits.tcl --taken $build_dir/eco3.taken --report $build_dir/eco3.patch.rpt >@ stdout 2>@ stderr

# each edit moves one pin; a net that loses or gains a pin is routed again
set eco3_touched_nets {}

proc eco3_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "eco3: no instance $name" }
  return $inst
}

proc eco3_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco3: net $name exists already" }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco3_connect {instance pin net_name} {
  set term [[eco3_find_inst $instance] findITerm $pin]
  if {$term eq "NULL"} { error "eco3: $instance has no pin $pin" }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} { error "eco3: no net $net_name" }
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend ::eco3_touched_nets [$old getName]
    $term disconnect
  }
  $term connect $net
  lappend ::eco3_touched_nets $net_name
}

set cells_before [llength [$block getInsts]]
source $build_dir/eco3.edits.tcl
if {[llength [$block getInsts]] != $cells_before} {
  error "eco3: the edits changed the number of cells"
}

# the taken spares' pins must be reachable, so held wires over them are released in the route (flow/eco3/route.tcl)
set file [open $build_dir/eco3.routed_nets w]
set routed 0
foreach name [lsort -unique $eco3_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $file $name
  incr routed
}
close $file
puts "eco3: $routed nets to route"
write_def $build_dir/eco3_placed.def
