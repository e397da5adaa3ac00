foreach lef [flow_lef_files] {
  read_lef $lef
}
read_lef $tile_lef
flow_read_liberty
read_liberty $tile_lib
set_dont_use $dont_use_cells
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
flow_read_sdc $design_sdc
flow_set_rc

set block [flow_block]
set db [ord::get_db]
set tech [$db getTech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set site [[$inst getMaster] getSite]
    break
  }
}

# tiles by index
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != $tile_count} {
  error "expected $tile_count tiles, found [dict size $tiles]"
}
set tile_cell [[dict get $tiles 0] getMaster]
set tile_width [$tile_cell getWidth]
set tile_height [$tile_cell getHeight]

# placement grid: sites and rows, with the m5 and m4 tracks of the tile pins
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}
proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_step [lcm $site_width [[$tech findLayer M5] getPitch]]
set y_step [lcm $row_height [[$tech findLayer M4] getPitch]]

# outline: three tiles and two channels each way with the margins, less the north-east ninth
set channel_x [snap [flow_dbu $tile_channel] $x_step]
set channel_y [snap [flow_dbu $tile_channel] $y_step]

# the broadcast channel between the middle and north rows keeps to whole rows only, since the next step of the
# grid would take it past the channel limit; at 10.8 um the broadcast to columns 0 and 1 overflowed it
set broadcast_y [expr {int([flow_dbu $broadcast_channel] / $row_height) * $row_height}]
set west [snap [flow_dbu $margin_west] $x_step]
set south [snap [flow_dbu $margin_south] $y_step]
set east [snap [flow_dbu $margin_east] $x_step]
set north [snap [flow_dbu $margin_north] $y_step]
set width [expr {$west + 3 * $tile_width + 2 * $channel_x + $east}]
set height [expr {$south + 3 * $tile_height + $channel_y + $broadcast_y + $north}]
set notch_x [expr {$width - [snap [expr {$width / 3.0}] $x_step]}]
set notch_y [expr {$height - [snap [expr {$height / 3.0}] $y_step]}]
foreach c {0 1 2} {
  lappend column_x [expr {$west + $c * ($tile_width + $channel_x)}]
}
set row_y [list $south [expr {$south + $tile_height + $channel_y}] \
  [expr {$south + 2 * $tile_height + $channel_y + $broadcast_y}]]

# hub strips: between the middle tile of the east column and the notch, and between the north tile of the
# middle column and the notch
set h_strip [expr {$notch_y - ([lindex $row_y 1] + $tile_height)}]
set v_strip [expr {$notch_x - ([lindex $column_x 1] + $tile_width)}]
if {$h_strip <= 0 || $v_strip <= 0} {
  error "the notch at [flow_microns $notch_x], [flow_microns $notch_y] um leaves no hub strip"
}

# the core keeps one grid step from every edge, the notch's two inner edges included
set margin $y_step
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
initialize_floorplan -site [$site getName] \
  -die_area [lmap value $die {flow_microns $value}] \
  -core_area [lmap value $core {flow_microns $value}]
source $platform_dir/openRoad/make_tracks.tcl

# tiles: T0 at the south-west, row by row, no tile in the north-east cell; each is mirrored where that brings
# its result pins at least mirror_gain nearer the merge in the v-strip. A mirrored tile cannot have pins on both
# m3 and m5 on the top's tracks (offsets of 9 and 12 nm on pitches of 36 and 48 nm), so place_macro then stops
# with MPL-0005 until the tile keeps its pins to one of them
set merge_x [expr {$notch_x - $v_strip / 2}]
set result_x {}
foreach mterm [$tile_cell getMTerms] {
  if {[string match res_* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend result_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {![llength $result_x]} {
  error "tile abstract has no result pins"
}
set result_x [expr {[tcl::mathop::+ {*}$result_x] / double([llength $result_x])}]
dict for {index inst} $tiles {
  set x [lindex $column_x [expr {$index % 3}]]
  set y [lindex $row_y [expr {$index / 3}]]
  set unturned [expr {abs($x + $result_x - $merge_x)}]
  set mirrored [expr {abs($x + $tile_width - $result_x - $merge_x)}]
  set orient [expr {$unturned - $mirrored >= [flow_dbu $mirror_gain] ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [flow_microns $x] [flow_microns $y]] -orientation $orient
  $inst setPlacementStatus FIRM
}

# rows, cut around the tiles, with taps; rows in the narrow channels are dropped, since they would get no tap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $row_min_width

# scan flops in place of plain ones, before the hub registers are pinned down; the chains are stitched after a
# first placement
scan_swap

# pins at the notch, spread evenly along its inner edges on their layers' tracks: clock and operand stream
# on the south edge from the corner east, reset and result stream on the west edge from the corner north
proc ordered_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach port [[flow_block] getBTerms] {
      set name [$port getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> bit
        lappend group [list [expr {[info exists bit] ? $bit : 0}] $name]
        unset -nocomplain bit
      }
    }
    lappend found {*}[lmap entry [lsort -integer -index 0 [lsort -index 1 $group]] {lindex $entry 1}]
  }
  return $found
}
proc spread_pins {names layer_name edge_from edge_to edge horizontal} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set tracks [[flow_block] findTrackGrid $layer]
  set grid [expr {$horizontal ? [$tracks getGridX] : [$tracks getGridY]}]
  set first [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - $first}]
  set width [$layer getWidth]
  set length [expr {max(2 * $width, int(ceil([$layer getArea] / $width)))}]
  set length [expr {$length + $length % 2}]
  set step [expr {($edge_to - $edge_from) / double([llength $names])}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit on [flow_microns [expr {$edge_to - $edge_from}]] um of $layer_name"
  }

  # each pin lies inside the die against the edge, centred on a track
  set inside [expr {$edge - $length / 2}]
  set size [expr {$horizontal ? [list $width $length] : [list $length $width]}]
  set along [expr {$edge_from + $step / 2}]
  foreach name $names {
    set track [expr {$first + round(($along - $first) / $pitch) * $pitch}]
    set location [expr {$horizontal ? [list $track $inside] : [list $inside $track]}]
    place_pin -pin_name $name -layer $layer_name -location [lmap value $location {format %.3f [flow_microns $value]}] \
      -pin_size [lmap value $size {format %.3f [flow_microns $value]}]
    set along [expr {$along + $step}]
  }
}
set keepout [flow_dbu $corner_keepout]
spread_pins [ordered_ports {clk op_valid op_ready op_head op_data*}] $notch_south_layer \
  [expr {$notch_x + $keepout}] [expr {$width - $keepout}] $notch_y 1
spread_pins [ordered_ports {rst_n res_valid res_ready res_last res_tile* res_tag* res_data*}] $notch_west_layer \
  [expr {$notch_y + $keepout}] [expr {$height - $keepout}] $notch_x 0

# apb ports in one span of the south edge under the middle column, test ports on the rest of it; spread over the
# whole edge, the apb inputs missed the slave's registers by 146 ps in shift, where their budget leaves 1 ns
set apb_center [expr {[flow_microns [lindex $column_x 1]] + [flow_microns $tile_width] / 2}]
set apb_x0 [expr {$apb_center - $apb_pin_span / 2}]
set apb_x1 [expr {$apb_center + $apb_pin_span / 2}]
set_io_pin_constraint -region "bottom:$apb_x0-$apb_x1" -pin_names [get_ports {pclk presetn apb_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {test_mode scan_en mbist_mode scan_*}]
place_pins -hor_layers $notch_west_layer -ver_layers $south_layers -corner_avoidance $corner_keepout

# a layout that keeps an earlier release's pins places them from its table, to the database unit
if {[info exists pin_table]} {
  source flow/grade/pin_table.tcl
  pin_table_apply $pin_table
}

# hub registers: each is set FIRM on a free site of its box before placement, as near as the box allows to the
# pin it serves, so that the placer draws the logic between them. With fences on groups instead, the placer
# spread the logic between a fence and its loads over the die, and legalisation moved cells up to 275 um.
proc free_gaps {box} {
  lassign $box x0 y0 x1 y1
  set gaps {}
  foreach row [[flow_block] getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] < $y0 || [$bounds yMax] > $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} continue
    set origin [$bounds xMin]
    set step [$row getSpacing]
    set lo [expr {$origin + int(ceil(double(max($x0, $origin) - $origin) / $step)) * $step}]
    set hi [expr {min($x1, [$bounds xMax])}]
    set taken {}
    foreach inst [[flow_block] getInsts] {
      if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell yMin] < [$bounds yMax] && [$cell yMax] > [$bounds yMin] && [$cell xMax] > $lo && [$cell xMin] < $hi} {
        lappend taken [list [$cell xMin] [$cell xMax]]
      }
    }
    set free {}
    set start $lo
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span a b
      if {$a > $start} {
        lappend free [list $start $a]
      }
      set start [expr {max($start, $origin + int(ceil(double($b - $origin) / $step)) * $step)}]
    }
    if {$hi > $start} {
      lappend free [list $start $hi]
    }
    lappend gaps [list $row [$bounds yMin] $step $free]
  }
  return $gaps
}

# places each instance of a list of {instance x y}, targets in dbu, on the free site nearest its target, and
# keeps the site after it free for the logic that the register needs beside it
proc pin_down {name box targets} {
  if {![llength $targets]} {
    error "$name: no instance to place"
  }
  set gaps [free_gaps [lmap value $box {flow_dbu $value}]]
  foreach target $targets {
    lassign $target inst tx ty
    set width [[$inst getMaster] getWidth]
    set best {}
    set index 0
    foreach entry $gaps {
      lassign $entry row y step free
      set slot 0
      foreach gap $free {
        lassign $gap a b
        if {$b - $a >= $width} {
          set x [expr {min(max($tx, $a), $b - $width)}]
          set x [expr {$a + (($x - $a) / $step) * $step}]
          set cost [expr {abs($x - $tx) + abs($y - $ty)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $index $slot $x $y $row]
          }
        }
        incr slot
      }
      incr index
    }
    if {![llength $best]} {
      error "$name: no room for [$inst getName] in [join $box { }] um"
    }
    lassign $best cost index slot x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lassign [lindex $gaps $index] row y step free
    lassign [lindex $free $slot] a b
    set split {}
    if {$x > $a} {
      lappend split [list $a $x]
    }
    set kept [expr {$x + round($width * (1 + $::register_room) / $step) * $step}]
    if {$b > $kept} {
      lappend split [list $kept $b]
    }
    lset gaps $index 3 [lreplace $free $slot $slot {*}$split]
  }
  puts "$name: [llength $targets] registers placed in [join $box { }] um"
}

# instances whose name matches a pattern, with the index it captures
proc registers {pattern} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found [list $inst $index]
    }
  }
  return $found
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

set strip_south [expr {[flow_microns [expr {[lindex $row_y 1] + $tile_height}]] + $tile_halo}]
set strip_north [flow_microns [expr {$notch_y - $margin}]]
set strip_middle [expr {$strip_north - $port_band}]
set channel_north [expr {[flow_microns [lindex $row_y 2]] - $tile_halo}]
set hub_x [flow_microns [expr {$notch_x - $margin}]]

# operand port register along the notch's south edge, each slice under its op_data pins, and the router's
# control beside op_valid and op_head at the west end of the band; the registers of the tiles' returns are
# left to the placer, between the far tiles and the credit counts
set targets {}
foreach entry [registers {^u_router\.port_data\\?\[(\d+)\\?\]}] {
  lassign $entry inst index
  set pin [[[flow_block] findBTerm "op_data\[$index\]"] getBBox]
  lappend targets [list $inst [$pin xMin] $notch_y]
}
foreach entry [registers {^u_router\.slice_(?:load|zero)\\?\[(\d+)\\?\]}] {
  lassign $entry inst index
  set pin [[[flow_block] findBTerm "op_data\[[expr {$index * $line_bits / $port_slices + $line_bits / $port_slices / 2}]\]"] getBBox]
  lappend targets [list $inst [$pin xMin] $notch_y]
}
set control_x [[[[flow_block] findBTerm op_head] getBBox] xMin]
foreach entry [registers {^u_router\.(?!port_data|slice_|return_|busy|eout_error)}] {
  lappend targets [list [lindex $entry 0] $control_x $notch_y]
}
pin_down router [list [flow_microns $notch_x] $strip_middle [flow_microns [expr {$width - $margin}]] $strip_north] \
  $targets

# both synchronizers of rst_n at the notch's inner corner, next to its pin: the apb side's copy has one core
# cycle from the pin, and placed beside the apb slave it missed that by 77 ps
pin_down reset_sync [list [expr {$hub_x - $reset_box}] [expr {$strip_north - $reset_box}] $hub_x $strip_north] \
  [lmap entry [registers {^u_(?:apb_core_)?reset_sync\.}] {list [lindex $entry 0] $notch_x $notch_y}]

# column registers: columns 0 and 1 in the channel between the middle and north rows, each bit above the pin
# of the north tile that it drives, column 2 in the h-strip below the port register above the middle tile
foreach c {0 1 2} {
  set tile [dict get $tiles [expr {$c < 2 ? $c + 6 : $c + 3}]]
  set targets {}
  foreach entry [registers {^u_broadcast\.column_data\\?\[(\d+)\\?\]}] {
    lassign $entry inst index
    if {$index / $line_bits == $c} {
      lappend targets [list $inst {*}[pin_xy [$tile findITerm "op_data\[[expr {$index % $line_bits}]\]"]]]
    }
  }
  foreach entry [registers {^u_broadcast\.column_head\\?\[(\d+)\\?\]}] {
    lassign $entry inst index
    if {$index == $c} {
      lappend targets [list $inst {*}[pin_xy [$tile findITerm op_head]]]
    }
  }
  foreach entry [registers {^u_broadcast\.tile_valid\\?\[(\d+)\\?\]}] {
    lassign $entry inst index
    if {$index % 3 == $c} {
      lappend targets [list $inst {*}[pin_xy [$tile findITerm op_valid]]]
    }
  }
  set x0 [flow_microns [lindex $column_x $c]]
  pin_down column_$c [list $x0 $strip_south [expr {$x0 + [flow_microns $tile_width]}] \
    [expr {$c < 2 ? $channel_north : $strip_middle}]] $targets
}

# result words of columns 0 and 1: over a tile the top has only m7, which one word's 139 wires fill in the 10 um
# span of the result pins, so each tile's word climbs in a span of its own, bits in pin order: the south tile's
# west of the operand pins, the middle tile's east of the result pins and the north tile's above its pins. Its
# landing registers and its buffer in the column head stand in that span, so that no wire over a tile needs a
# sideways step; the repairs led such wires round the north tile through the v-strip, and with the steps in the
# broadcast channel they overflowed it. The south tile's landing registers stand in the south margin, since its
# word would climb two rows from the tile's outputs in one cycle.
proc result_pins {tile} {
  global word_bits
  set pins {}
  foreach {name count port} [list data $word_bits res_data tag 8 res_tag last 1 res_last] {
    for {set bit 0} {$bit < $count} {incr bit} {
      set pin [expr {$count > 1 ? "$port\[$bit\]" : $port}]
      dict set pins $name.$bit [pin_xy [$tile findITerm $pin]]
    }
  }
  return $pins
}
proc climb_spans {tile span} {
  set pins [result_pins $tile]
  if {![llength $span]} {
    return [dict map {key xy} $pins {lindex $xy 0}]
  }
  set xs [lmap xy [dict values $pins] {lindex $xy 0}]
  set low [tcl::mathfunc::min {*}$xs]
  set range [expr {max(1, [tcl::mathfunc::max {*}$xs] - $low)}]
  lassign $span from to
  lassign [$tile getLocation] tile_x
  return [dict map {key xy} $pins {
    expr {$tile_x + [flow_dbu $from] + ([lindex $xy 0] - $low) * ([flow_dbu $to] - [flow_dbu $from]) / $range}
  }]
}
foreach c {0 1} {
  foreach slot {0 1 2} span [list $landing_span_south $landing_span_middle {}] {
    set tile [dict get $tiles [expr {$c + 3 * $slot}]]
    set climb($c,$slot) [climb_spans $tile $span]
    set pin_y($c,$slot) [lindex [dict get [result_pins $tile] data.0] 1]
  }
}

# result column heads: columns 0 and 1 in the north margin above their tiles, column 2 in the h-strip beside its
# column register and, where that is full, down the east margin. A buffer's word and tag stand in the span of its
# tile's climb, the rest above the north tile's result pins; the valids stand at the head, since each drives the
# load enables of its buffer.
foreach c {0 1 2} {
  set tile [dict get $tiles [expr {$c < 2 ? $c + 6 : $c + 3}]]
  set head_y [expr {$c < 2 ? [lindex $row_y 2] + $tile_height : [flow_dbu $strip_south]}]
  set valid_xy [list [lindex [pin_xy [$tile findITerm res_valid]] 0] $head_y]
  set targets {}
  foreach entry [registers "^u_collector\\.g_column\\\\?\\\[$c\\\\?\\\]\\.u_head\\.(?!land_(?!valid))(?:.*(?:word|pair)\\\\?\\\[(\\d+)\\\\?\\\])?"] {
    lassign $entry inst index
    set name [$inst getName]
    if {$c < 2 && [regexp {g_buffer\\?\[(\d)\\?\]\.u_buffer\.(?:(first|second)_word|(tag))\\?\[(\d+)\\?\]} $name -> slot word tag bit]} {
      set key [expr {$word ne "" ? "data.$bit" : "tag.$bit"}]
      lappend targets [list $inst [dict get $climb($c,$slot) $key] $head_y]
    } elseif {$index eq ""} {
      lappend targets [list $inst {*}$valid_xy]
    } else {
      lappend targets [list $inst [lindex [pin_xy [$tile findITerm "res_data\[[expr {$index % $word_bits}]\]"]] 0] $head_y]
    }
  }
  set x0 [flow_microns [lindex $column_x $c]]
  if {$c < 2} {
    set box [list $x0 [expr {[flow_microns [expr {[lindex $row_y 2] + $tile_height}]] + $tile_halo}] \
      [expr {$x0 + [flow_microns $tile_width]}] [flow_microns [expr {$height - $margin}]]]
  } else {
    set box [list $x0 [flow_microns [lindex $row_y 1]] [flow_microns [expr {$width - $margin}]] $strip_middle]
  }
  pin_down column_head_$c $box $targets
}

# landing registers of columns 0 and 1 in their words' spans: the south tile's in the south margin, the middle
# tile's in the channel below it and the north tile's in the north margin
set bands [list \
  [list [flow_microns $margin] [expr {[flow_microns [lindex $row_y 0]] - $tile_halo}]] \
  [list [expr {[flow_microns [expr {[lindex $row_y 0] + $tile_height}]] + $tile_halo}] \
    [expr {[flow_microns [lindex $row_y 1]] - $tile_halo}]] \
  [list [expr {[flow_microns [expr {[lindex $row_y 2] + $tile_height}]] + $tile_halo}] \
    [flow_microns [expr {$height - $margin}]]]]
foreach c {0 1} {
  set x0 [flow_microns [lindex $column_x $c]]
  set x1 [expr {$x0 + [flow_microns $tile_width]}]
  foreach slot {0 1 2} band $bands {
    set targets {}
    foreach {name count} [list data $word_bits tag 8 last 1] {
      foreach entry [registers "^u_collector\\.g_column\\\\?\\\[$c\\\\?\\\]\\.u_head\\.land_$name\\\\?\\\[(\\d+)\\\\?\\\]"] {
        lassign $entry inst index
        if {$index / $count == $slot} {
          lappend targets [list $inst [dict get $climb($c,$slot) $name.[expr {$index % $count}]] $pin_y($c,$slot)]
        }
      }
    }
    lassign $band y0 y1
    pin_down landing_${c}_$slot [list $x0 $y0 $x1 $y1] $targets
  }
}

# final merge, result port register and skid in the v-strip, each bit beside its res_* pin, and the merge's
# control halfway along them, where its grant reaches both ends of the beat and the column heads are nearest
proc beat_port {index} {
  return [expr {$index >= 12 ? "res_data\[[expr {$index - 12}]\]" : $index >= 9 ? "res_tile\[[expr {$index - 9}]\]" :
    $index >= 1 ? "res_tag\[[expr {$index - 1}]\]" : "res_last"}]
}
proc port_y {name} {
  return [[[[flow_block] findBTerm $name] getBBox] yMin]
}
set targets {}
foreach entry [registers {^u_collector\.(?:output_beat|skid)\\?\[(\d+)\\?\]}] {
  lassign $entry inst index
  lappend targets [list $inst $notch_x [port_y [beat_port $index]]]
}
foreach entry [registers {^u_collector\.slice_valid\\?\[(\d+)\\?\]}] {
  lassign $entry inst index
  lappend targets [list $inst $notch_x [port_y [beat_port [expr {$index * $output_slice_bits + $output_slice_bits / 2}]]]]
}
lappend targets [list [lindex [registers {^u_collector\.res_valid}] 0 0] $notch_x [port_y res_valid]]
set merge_y [expr {([port_y "res_data\[0\]"] + [port_y "res_data\[[expr {$line_bits - 1}]\]"]) / 2}]
foreach entry [registers {^u_collector\.(?:skid_valid|grant|taken)}] {
  lappend targets [list [lindex $entry 0] $notch_x $merge_y]
}
pin_down merge [list [expr {[flow_microns [expr {[lindex $column_x 1] + $tile_width}]] + $tile_halo}] \
  [flow_microns $notch_y] $hub_x [flow_microns [expr {$height - $margin}]]] $targets

# register block at the hub corner, between the v-strip and the h-strip
pin_down register_block [list [expr {[flow_microns [expr {[lindex $column_x 1] + $tile_width}]] + $tile_halo}] $strip_south \
  $hub_x [expr {[flow_microns $notch_y] + $regs_reach}]] \
  [lmap entry [registers {^u_regs\.}] {list [lindex $entry 0] $notch_x $notch_y}]

# apb slave's registers in the south margin beside its pins, with the test clock mux that clocks them; left to
# the placer, the mux stood near the hub, and the tree to the slave behind it held the whole tree 300 ps late
pin_down apb_slave [list $apb_x0 [flow_microns $margin] $apb_x1 [expr {[flow_microns [lindex $row_y 0]] - $tile_halo}]] \
  [lmap entry [registers {^u_apb_(?:slave|clock_mux)\.()}] {list [lindex $entry 0] [flow_dbu $apb_center] $margin}]

# both synchronizers of presetn beside its pin in the south margin. The pin's bound of one core cycle counts from
# the mean arrival of the top's tree, which the tiles' own insertion delays make late, so no wire to the hub fits
# in what is left.
set presetn_x [flow_microns [[[[flow_block] findBTerm presetn] getBBox] xMin]]
pin_down apb_reset_sync [list [expr {$presetn_x - $reset_box}] [flow_microns $margin] [expr {$presetn_x + $reset_box}] \
  [expr {[flow_microns [lindex $row_y 0]] - $tile_halo}]] \
  [lmap entry [registers {^u_(?:core_)?apb_reset_sync\.}] {list [lindex $entry 0] [flow_dbu $presetn_x] $margin}]

# the core reset's stages to the top's own units halfway up the v-strip, as near the column heads in the north
# margin as to the port register at the east end of the h-strip
pin_down top_reset [list [expr {[flow_microns [expr {[lindex $column_x 1] + $tile_width}]] + $tile_halo}] \
  [flow_microns $notch_y] $hub_x [flow_microns [expr {$height - $margin}]]] \
  [lmap entry [registers {^top_reset_stage}] {list [lindex $entry 0] $notch_x $merge_y}]

# power grid: rails in the top's rows joined straight to m7 straps, which also cross the tiles' m6 straps, and
# a mesh of m8 and m9 with each supply every mesh_pitch, the two supplies half a mesh pitch apart
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 {*}$strap_m7

# straps over the tiles' centre lines: the regular m7 straps, ground first, give each supply's positions; a column
# short of a supply within centre_strap_reach gets one, the pair set evenly about the line where both are short,
# each kept the regular spacing from every other strap
array set m7 $strap_m7
set core_x0 [flow_microns [[[flow_block] getCoreArea] xMin]]
set core_x1 [flow_microns [[[flow_block] getCoreArea] xMax]]
set reach [expr {$m7(-width) + $m7(-spacing)}]
set m7_straps {}
for {set x [expr {$core_x0 + $m7(-offset)}]} {$x < $core_x1} {set x [expr {$x + $m7(-pitch)}]} {
  lappend m7_straps [list VSS $x] [list VDD [expr {$x + $reach}]]
}
proc strap_clear {x straps reach} {
  foreach strap $straps {
    if {abs($x - [lindex $strap 1]) < $reach - 1e-6} { return 0 }
  }
  return 1
}
proc nearest_clear {x straps reach} {
  set best {}
  foreach strap $straps {
    foreach side {-1 1} {
      set candidate [expr {[lindex $strap 1] + $side * $reach}]
      if {[strap_clear $candidate $straps $reach] && ($best eq {} || abs($candidate - $x) < abs($best - $x))} {
        set best $candidate
      }
    }
  }
  if {[strap_clear $x $straps $reach]} { set best $x }
  return $best
}
set tile_columns {}
foreach inst [[flow_block] getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set box [$inst getBBox]
  set centre [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$centre ni $tile_columns} { lappend tile_columns $centre }
}
foreach centre [lsort -real $tile_columns] {
  set short {}
  foreach net {VDD VSS} {
    set near [tcl::mathfunc::min {*}[lmap strap $m7_straps {
      expr {[lindex $strap 0] eq $net ? abs([lindex $strap 1] - $centre) : 1e9}}]]
    if {$near > $centre_strap_reach} { lappend short $net }
  }
  set added {}
  if {[llength $short] == 2 && [strap_clear [expr {$centre - $reach / 2}] $m7_straps $reach] &&
      [strap_clear [expr {$centre + $reach / 2}] $m7_straps $reach]} {
    set added [list [list VSS [expr {$centre - $reach / 2}]] [list VDD [expr {$centre + $reach / 2}]]]
  } else {
    set taken $m7_straps
    foreach net $short {
      set x [nearest_clear $centre $taken $reach]
      lappend taken [list $net $x]
      lappend added [list $net $x]
    }
  }
  foreach strap $added {
    lassign $strap net x
    puts "tile centre line [format %.3f $centre]: $net strap at [format %.3f $x]"
    add_pdn_stripe -grid core -layer M7 -width $m7(-width) -pitch $m7(-pitch) -number_of_straps 1 -nets $net \
      -offset [format %.3f [expr {$x - $core_x0}]]
  }
  lappend m7_straps {*}$added
}
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_offset [expr {$mesh_pitch / 4}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
pdngen

# the rails' stacks to m7 get eight v6 cuts 34 nm apart under each strap, where the deck wants 45 nm; the cuts are
# thinned out in place, with the pads kept, because a wider cut pitch for the whole stack also changed its lower
# vias and the top then no longer routed clean (run C16)
foreach via [[flow_block] getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne $thinned_cut_layer || [$params getNumCutCols] < 2} continue
  set cuts [$params getNumCutCols]
  set size [$params getXCutSize]
  set spacing [$params getXCutSpacing]
  set least [flow_dbu $thinned_cut_spacing]
  if {$spacing >= $least} continue
  set span [expr {$cuts * $size + ($cuts - 1) * $spacing}]
  set fit [expr {($span + $least) / ($size + $least)}]
  set wider [expr {($span - $fit * $size) / ($fit - 1)}]
  set extra [expr {($span - $fit * $size - ($fit - 1) * $wider) / 2}]
  $params setNumCutCols $fit
  $params setXCutSpacing $wider
  $params setXBottomEnclosure [expr {[$params getXBottomEnclosure] + $extra}]
  $params setXTopEnclosure [expr {[$params getXTopEnclosure] + $extra}]
  $via setViaParams $params
  puts "via [$via getName]: $cuts cuts $spacing apart, now $fit cuts $wider apart"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# bump sites: where a supply's m8 and m9 straps cross on the bump grid, read back from the grid as built; VDD's
# grid starts at its first straps and VSS's half a bump pitch further on. The straps' pitch is rounded to the
# database unit, so a site is written at its exact place on the 45 um grid, within a few nm of its crossing
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[[flow_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}
proc on_bump_grid {value origin} {
  set steps [expr {double($value - $origin) / [flow_dbu $::bump_pitch]}]
  return [expr {abs($steps - round($steps)) < 0.01}]
}
set origin_x [tcl::mathfunc::min {*}[lmap box [strap_boxes VDD M9] {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
set origin_y [tcl::mathfunc::min {*}[lmap box [strap_boxes VDD M8] {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]]
set bumps [open $build_dir/floorplan.bumps w]
foreach net {VDD VSS} shift [list 0 [expr {[flow_dbu $bump_pitch] / 2}]] {
  foreach row [strap_boxes $net M8] {
    lassign $row row_x0 row_y0 row_x1 row_y1
    foreach column [strap_boxes $net M9] {
      lassign $column column_x0 column_y0 column_x1 column_y1
      set x [expr {($column_x0 + $column_x1) / 2}]
      set y [expr {($row_y0 + $row_y1) / 2}]
      if {$x > $row_x0 && $x < $row_x1 && $y > $column_y0 && $y < $column_y1 &&
          [on_bump_grid $x [expr {$origin_x + $shift}]] && [on_bump_grid $y [expr {$origin_y + $shift}]]} {
        set step [flow_dbu $bump_pitch]
        set grid_x [expr {$origin_x + $shift + round(double($x - $origin_x - $shift) / $step) * $step}]
        set grid_y [expr {$origin_y + $shift + round(double($y - $origin_y - $shift) / $step) * $step}]
        puts $bumps "$net $top_supply_layer [flow_microns $grid_x] [flow_microns $grid_y]"
      }
    }
  }
}
close $bumps

# figures
set figures [open $build_dir/floorplan.figures w]
foreach {name value} [list \
  die_width_um [flow_microns $width] \
  die_height_um [flow_microns $height] \
  notch_x_um [flow_microns $notch_x] \
  notch_y_um [flow_microns $notch_y] \
  tile_width_um [flow_microns $tile_width] \
  tile_height_um [flow_microns $tile_height] \
  channel_x_um [flow_microns $channel_x] \
  channel_y_um [flow_microns $channel_y] \
  broadcast_channel_um [flow_microns $broadcast_y] \
  h_strip_um [flow_microns $h_strip] \
  v_strip_um [flow_microns $v_strip]] {
  puts $figures "$name $value"
}
dict for {index inst} $tiles {
  lassign [$inst getLocation] x y
  puts $figures "tile_$index [flow_microns $x] [flow_microns $y] [$inst getOrient]"
}
close $figures

flow_save floorplan
