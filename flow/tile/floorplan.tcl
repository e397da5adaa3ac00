foreach lef [flow_lef_files] {
  read_lef $lef
}
flow_read_liberty
set_dont_use $dont_use_cells
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
flow_read_sdc $design_sdc
flow_set_rc

set block [flow_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set site [[$inst getMaster] getSite]
    break
  }
}

# placement grid: sites and rows, with the m4 and m5 tracks on which the macro pins and the straps sit
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}
set tech [$db getTech]
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_step [lcm $site_width [[$tech findLayer M5] getPitch]]
set y_step [lcm $row_height [[$tech findLayer M4] getPitch]]

# core size: macros plus the synthesized cells grown for scan, tree, repair and hold buffers
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side [flow_dbu [expr {sqrt(($macro_area + $cell_area_growth * $cell_area) / $target_utilization)}]]
set core_width [expr {int(ceil(double($core_side) / $x_step)) * $x_step}]
set core_height [expr {int(ceil(double($core_side) / $y_step)) * $y_step}]

# a layout that must drop into an earlier release's place gives its core size, on the same grids
if {[info exists core_size_um]} {
  lassign $core_size_um fixed_width fixed_height
  set core_width [flow_dbu $fixed_width]
  set core_height [flow_dbu $fixed_height]
  if {$core_width % $x_step || $core_height % $y_step} {
    error "core of $fixed_width x $fixed_height um is off the placement grid"
  }
}

# one grid step of margin keeps the core corner on both grids
set margin $y_step
set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set die [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
initialize_floorplan -site [$site getName] \
  -die_area [lmap value $die {flow_microns $value}] \
  -core_area [lmap value $core {flow_microns $value}]
source $platform_dir/openRoad/make_tracks.tcl
lassign $core core_left core_bottom core_right core_top

# macros by bank
proc bank_macros {group count} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "${group}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count macros under $group, found [llength $found]"
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set operand_banks [bank_macros g_operand 8]
set result_banks [bank_macros g_result 2]

# macro band: three pairs of columns flush with the north edge, operand set 0 at the west, the result banks in
# the middle and operand set 1 at the east; each pair faces one alley whose rows are at least row_min_width
# long inside the halos
set halo [flow_dbu $macro_halo]
set macro_width [[[lindex $operand_banks 0] getMaster] getWidth]
set alley_rows [expr {int(ceil(double([flow_dbu $row_min_width]) / $site_width)) + 2}]
proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}
set east_offset [snap_up [expr {$macro_width + 2 * $halo + $alley_rows * $site_width}] $site_width]
set pair_width [expr {$east_offset + $macro_width}]
set pair_left [list \
  $core_left \
  [snap_down [expr {($core_left + $core_right - $pair_width) / 2}] $site_width] \
  [snap_down [expr {$core_right - $pair_width}] $site_width]]
if {[lindex $pair_left 1] < $core_left + $pair_width || [lindex $pair_left 2] < [lindex $pair_left 1] + $pair_width} {
  error "core of [flow_microns $core_width] um is too narrow for three macro pairs of [flow_microns $pair_width] um"
}
set pair_columns [list \
  [list [lrange $operand_banks 0 1] [lrange $operand_banks 2 3]] \
  [list [lrange $result_banks 0 0] [lrange $result_banks 1 1]] \
  [list [lrange $operand_banks 4 5] [lrange $operand_banks 6 7]]]

# stacked banks stand apart by a few m4 tracks, so the wires to the top pins of the lower bank keep their
# spacing to the obstruction of the upper one
set stack_gap [expr {$macro_stack_tracks * [[$tech findLayer M4] getPitch]}]
foreach left $pair_left columns $pair_columns {
  foreach column $columns x [list $left [expr {$left + $east_offset}]] orient {MY R0} {
    set top $core_top
    foreach inst $column {
      set y [expr {$top - [[$inst getMaster] getHeight]}]
      place_macro -macro_name [$inst getName] -location [list [flow_microns $x] [flow_microns $y]] \
        -orientation $orient -exact
      $inst setPlacementStatus FIRM
      set top [expr {$y - $stack_gap}]
    }
  }
}
set band_bottom $core_top
foreach inst [concat $operand_banks $result_banks] {
  set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
}

# halos, and gaps between pairs too narrow for rows, are closed to placement
foreach inst [concat $operand_banks $result_banks] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {min([$box xMax] + $halo, $core_right)}] [expr {min([$box yMax] + $halo, $core_top)}]
}
set pair_bottom {}
foreach columns $pair_columns {
  set bottom $core_top
  foreach inst [concat {*}$columns] {
    set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
  }
  lappend pair_bottom $bottom
}

# a gap is closed from the first whole row above the halos of both its neighbours, so that no row that runs on
# under the higher pair loses its end cells to the blockage
foreach left [lrange $pair_left 0 end-1] right [lrange $pair_left 1 end] \
    low [lrange $pair_bottom 0 end-1] high [lrange $pair_bottom 1 end] {
  set gap_left [expr {$left + $pair_width}]
  if {$right - $gap_left - 2 * $halo < [flow_dbu $row_min_width]} {
    set gap_bottom [expr {$core_bottom + [snap_up [expr {max($low, $high) - $halo - $core_bottom}] $row_height]}]
    odb::dbBlockage_create $block $gap_left $gap_bottom $right $core_top
  }
}

# rows, cut around the macros, with taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins, all on the south edge: operand stream at the west under the load unit, results under the result
# alley, clock and reset beside them, memory test and scan at the east
set result_alley [expr {[lindex $pair_left 1] + $pair_width / 2}]
proc south {from to} {
  return "bottom:[flow_microns $from]-[flow_microns $to]"
}
set result_span [flow_dbu [expr {$result_pin_width / 2}]]
set clock_span [flow_dbu $clock_pin_width]
set_io_pin_constraint -region [south $core_left [expr {$result_alley - $result_span - $clock_span}]] \
  -pin_names [get_ports {op_*}]
set_io_pin_constraint -region [south [expr {$result_alley - $result_span - $clock_span}] \
  [expr {$result_alley - $result_span}]] -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region [south [expr {$result_alley - $result_span}] [expr {$result_alley + $result_span}]] \
  -pin_names [get_ports {res_*}]
set_io_pin_constraint -region [south [expr {$result_alley + $result_span}] $core_right] \
  -pin_names [get_ports {bist_* mbist_mode test_mode scan_*}]
place_pins -hor_layers M4 -ver_layers $pin_layers

# a layout that keeps an earlier release's pins places them from its table, to the database unit
if {[info exists pin_table]} {
  source flow/grade/pin_table.tcl
  pin_table_apply $pin_table
}

# power grid: rails on m1 and m2, m5 straps over cells and macros, m6 straps as the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# scan flops in place of plain ones; the chains are stitched after a first placement
scan_swap
global_connect

set figures [open $build_dir/floorplan.figures w]
foreach {name value} [list \
  synthesized_cell_area_um2 $cell_area \
  macro_area_um2 $macro_area \
  core_width_um [flow_microns $core_width] \
  core_height_um [flow_microns $core_height] \
  band_bottom_um [flow_microns $band_bottom] \
  result_alley_um [flow_microns $result_alley]] {
  puts $figures "$name $value"
}
close $figures

flow_save floorplan
