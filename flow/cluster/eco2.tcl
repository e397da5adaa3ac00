# release 1.2 on the routed top of release 1.1: spare-cell islands placed into free sites, and the three registers
# of release 1.1 swapped for scan flops and put on the nearest chain, with every start cell locked and the clock
# wires held; only the nets of the change are routed
source flow/cluster/session.tcl

# the top's nets across the tiles run on M7 and keep their wires: routed again, one of them ran beside the operand
# wire of g_tile[1].u_tile/op_data[86], added 11 fF to it and broke its slew limit at sign-off (trial run S10)
set eco2_held_layer M7
source flow/eco2/common.tcl

# hold kept in hand on the new scan connections, in ps, slew in percent of the limit, on placement estimates, and
# the longest wire in um. The data input of stage[0] hangs 180 um from its tap, which the estimates on M6 time well
# inside its slew limit while sign-off read 0.332 ns against 0.32 (trial run S13).
set eco2_scan_hold_margin 15
set eco2_scan_slew_margin 20
set eco2_scan_wire_length 100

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

# islands: one beside each region's registers, then more until every cell has one within the distance
exec python3 flow/eco2/spares.py --def $::env(FLOW_ECO_START_DEF) --lef {*}[flow_lef_files] $tile_lef \
  --region router=u_router --region broadcast=u_broadcast --region collector=u_collector \
  --region registers=u_apb_slave,u_regs --region mbist=u_mbist \
  --distance $::env(FLOW_SPARE_DISTANCE) --kit-distance $::env(FLOW_SPARE_KIT_DISTANCE) --rate $::env(FLOW_SPARE_RATE) --level top \
  --edits $build_dir/eco2.edits.tcl --report $build_dir/eco2.islands >@ stdout 2>@ stderr

remove_fillers
source $build_dir/eco2.edits.tcl

# The synchronizer of mbist_mode and frozen become scan flops of the same drive and threshold where they stand,
# under the register's name with _scan added. A new instance, rather than a new master under the old name, leaves
# every start cell unmoved and unresized; the three registers are removed.
set scan_pattern {^u_router\.(u_mbist_sync\.stage\[[01]\]|frozen)\$_DFF_P_$}
set scan_registers {}
foreach inst [$block getInsts] {
  if {[regexp $scan_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend scan_registers $inst
  }
}
if {[llength $scan_registers] != 3} {
  error "eco2: [llength $scan_registers] registers match $scan_pattern, expected 3"
}
set scan_flops {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_registers] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    error "eco2: [$inst getName] is a [[$inst getMaster] getName]"
  }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco2: $name/$pin is open" }
    dict set nets $pin $net
    lappend eco2_touched_nets [$net getName]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master ${name}_scan]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  lappend scan_flops $scan
  lappend eco2_new_cells $scan
}

# the chain member nearest the three, with a member after it, takes them behind it in the order of their names
set centre_x 0
set centre_y 0
foreach scan $scan_flops {
  lassign [$scan getLocation] x y
  set centre_x [expr {$centre_x + $x / 3.0}]
  set centre_y [expr {$centre_y + $y / 3.0}]
}
set after NULL
set best 1e18
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  if {[lsearch -exact $scan_flops $inst] >= 0} continue
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL" || [llength [$qn getBTerms]]} continue
  set next NULL
  foreach term [$qn getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} { set next $term }
  }
  if {$next eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $best} {
    set best $distance
    set after $inst
    set before $next
  }
}
if {$after eq "NULL"} { error "eco2: no chain member to insert behind" }
set enable [[$after findITerm SE] getNet]
set from [[$after findITerm QN] getNet]
set file [open $build_dir/eco2.scan w]
puts $file "after [$after getName] before [[$before getInst] getName] distance [format %.2f [flow_microns $best]]"
lappend eco2_touched_nets [$enable getName] [$from getName]
foreach scan $scan_flops {
  [$scan findITerm SI] connect $from
  [$scan findITerm SE] connect $enable
  set from [[$scan findITerm QN] getNet]
  puts $file "flop [$scan getName] [[$scan getMaster] getName] replaces [string range [$scan getName] 0 end-5]"
}
$before disconnect
$before connect $from
lappend eco2_touched_nets [$from getName]
close $file

set planned [dict create]
foreach inst $eco2_new_cells {
  lassign [$inst getLocation] x y
  dict set planned [$inst getName] [list [flow_microns $x] [flow_microns $y]]
}
global_connect
eco2_place $eco2_new_cells
set worst_move [eco2_report_moves $eco2_new_cells $planned $build_dir/eco2.placed]
puts "eco2: [llength $eco2_new_cells] new cells, farthest [format %.2f $worst_move] um from the plan"
foreach scan $scan_flops {
  lassign [dict get $planned [$scan getName]] px py
  lassign [$scan getLocation] x y
  puts "eco2: [$scan getName] moved [format %.3f [expr {abs([flow_microns $x] - $px) + abs([flow_microns $y] - $py)}]] um"
}

# Slew and hold on the scan flops' data and scan inputs, repaired on placement estimates with every other cell and
# net held. The scan input of the chain's next member is repaired too, since its driver is now a flop a few microns
# away. Without repair the scan input of frozen met hold by 4.4 ps at FF (trial run S5), and the data input of
# stage[0], at the end of a long net from its tap, broke the slew limit at sign-off (S10).
estimate_parasitics -placement
set repair_nets [dict create]
foreach term [concat [lmap scan $scan_flops {$scan findITerm SI}] [lmap scan $scan_flops {$scan findITerm D}] \
  [list $before]] {
  dict set repair_nets [[$term getNet] getName] 1
}
set cells_before [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $repair_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin $eco2_scan_slew_margin -max_wire_length $eco2_scan_wire_length
repair_timing -hold -hold_margin $eco2_scan_hold_margin
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend repair_cells $inst
    dict set planned [$inst getName] [list [flow_microns [lindex [$inst getLocation] 0]] \
      [flow_microns [lindex [$inst getLocation] 1]]]
  }
}
puts "eco2: hold repair added [llength $repair_cells] cells"
if {[llength $repair_cells]} {
  eco2_place $repair_cells
  set eco2_new_cells [concat $eco2_new_cells $repair_cells]
  foreach inst $repair_cells {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        lappend eco2_touched_nets [[$term getNet] getName]
      }
    }
  }
  eco2_report_moves $eco2_new_cells $planned $build_dir/eco2.placed
}
set_mode shift
file delete $build_dir/eco2_scan.hold.rpt
foreach term [concat [lmap scan $scan_flops {$scan findITerm SI}] [list $before]] {
  report_checks -path_delay min -to [sta::db_to_sta_pin $term] -digits 1 >> $build_dir/eco2_scan.hold.rpt
}
set_mode func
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
