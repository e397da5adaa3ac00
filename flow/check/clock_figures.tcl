# clock insertion figures of one level's final layout at one corner, in the func mode: the top with the tile's
# timing view, or the tile alone, each with its extracted parasitics; one corner a session, since a generated
# clock's latency mixes the corners of a session
set level $::env(CLOCK_LEVEL)
set run $::env(CLOCK_RUN)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set sdc constraints/$level/func.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set sdc $::env(CLOCK_SDC)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]
set design tct_$level
set clocks {clk}
if {$level eq "cluster"} {
  set macro_libs [list $::env(CLOCK_TILE_VIEWS)/tct_tile_[string tolower $corner].lib]
  set clocks {clk pclk}
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out "clock figures, $design, mode func, corner $corner"
puts $out "layout $run"
puts $out "constraints $sdc"
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts $::out "fault $text"
  puts "fault $text"
}

proc finish {} {
  if {[llength $::faults] > 0} {
    puts $::out "result fail, [llength $::faults] faults"
    close $::out
    error "clock figures: [llength $::faults] faults, see $::report"
  }
  puts $::out "result pass"
  close $::out
}

# inputs
set inputs [list $run/layout/final.v $run/parasitics/$corner.spef $sdc {*}$macro_libs]
foreach needed $inputs {
  if {![file isfile $needed] || [file size $needed] == 0} {
    fault "input missing: $needed"
  }
}
if {[llength $faults] > 0} {
  finish
}

# libraries of the corner, the macros' or the tile's views, the netlist
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
set macro_cells {}
foreach lib $macro_libs {
  read_liberty $lib
}
foreach cell [get_lib_cells -quiet {fakeram_*/* tct_tile*/*}] {
  lappend macro_cells [get_name $cell]
}
read_verilog $run/layout/final.v
if {![link_design $design]} {
  fault "$design did not link"
  finish
}
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  fault "[llength $unlinked] cells unlinked: [join [lrange $unlinked 0 4] {, }]"
}

# constraints between two reads of the parasitics, since a load set after them is timed wrongly until they are
# read again
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fault "constraints not read: $message"
  finish
}
read_spef $run/parasitics/$corner.spef

# annotation: a driver with loads and no parasitics would give a clock wire no delay
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  fault "the annotation report was not understood: [string range $annotation 0 200]"
  finish
}
set missing {}
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    fault "unannotated driver $name not found in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
puts $out "unannotated drivers: $unannotated, [llength $missing] of them with loads"
if {[llength $missing] > 0} {
  fault "[llength $missing] drivers with loads have no parasitics: [join [lrange $missing 0 4] {, }]"
}

# each clock on its own port, propagated
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 0} {
    fault "no clock $name in the constraints"
    continue
  }
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  if {$sources ne $name} {
    fault "$name is defined on {$sources}, not on its port $name"
  }
  if {![get_property $clock is_propagated]} {
    fault "$name is not propagated"
  }
}
if {[llength $faults] > 0} {
  finish
}

# arrival of a clock's rising edge at a pin, midway between the early and late derated figures as the port
# budgets take it; empty where the clock does not arrive
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[string first "($clock ^)" $line] != 0} {
      continue
    }
    if {![regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) f " $line -> early late]} {
      fault "arrival of $clock at [get_full_name $pin] not understood: $line"
      return ""
    }
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# rows of the table: count, mean, min, max and the skew about the mean
set rows {}
proc row {label times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double($count)}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  if {$count == 1} {
    lappend ::rows [format "%-36s %6d %8.1f" $label $count $mean]
  } else {
    lappend ::rows [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count $mean $low $high \
      [expr {$high - $mean}] [expr {$mean - $low}]]
  }
  return $mean
}

# times at a list of clock pins; a pin that the clock misses is a fault
proc times_at {pins clock what} {
  set times {}
  set lost {}
  foreach pin $pins {
    set time [arrival $pin $clock]
    if {$time eq ""} {
      lappend lost [get_full_name $pin]
    } else {
      lappend times $time
      dict set ::arrivals [get_full_name $pin] $time
    }
  }
  if {[llength $lost] > 0} {
    fault "$clock does not arrive at [llength $lost] of [llength $pins] $what: [join [lrange $lost 0 4] {, }]"
  }
  return $times
}
set arrivals {}

# the level's own registers: rising edge, macros and tiles left out; the test clock mux passes only pclk to the
# apb side in this mode, so a register is counted under the clocks that its pin sees
set unclocked {}
set flop_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $macro_cells && [llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  fault "no clock reaches [llength $unclocked] registers: [join [lrange $unclocked 0 4] {, }]"
}
foreach name $clocks {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $name -edge_triggered] {
    set seen [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_cells && $name in $seen} {
      lappend pins $pin
      dict set flop_pins [get_full_name $pin] $name
    }
  }
  set times [times_at $pins $name "registers"]
  if {[llength $times] == 0} {
    fault "$name reaches no register"
    continue
  }
  set level_mean($name) [row "$name to every flop" $times]
}

# port registers: the register ends of the func mode's timed paths from the input ports and to the output ports
if {$level eq "cluster"} {
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  foreach pin [all_registers -async_pins] {
    dict unset data_pins [get_full_name $pin]
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  set ends {}
  set captures {}
  set launches {}
  set unclocked_ends {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![dict exists $data_pins [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_cells} {
      continue
    }
    set clock [get_property $path endpoint_clock]
    if {$clock in {"" NULL}} {
      lappend unclocked_ends [get_full_name $pin]
      continue
    }
    dict set ends [get_full_name $cell] [list [get_name $clock] [get_property $path endpoint_clock_pin]]
    dict set captures [get_full_name $cell] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_cells} {
      continue
    }
    set clock [get_property $path startpoint_clock]
    if {$clock in {"" NULL}} {
      lappend unclocked_ends [get_full_name $pin]
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    dict set ends [get_full_name $cell] [list [get_name $clock] $clock_pin]
    dict set launches [get_full_name $cell] 1
  }
  if {[llength $unclocked_ends] > 0} {
    fault "[llength $unclocked_ends] port register ends have no clock: [join [lrange $unclocked_ends 0 4] {, }]"
  }
  puts $out "port registers: [dict size $ends], [dict size $captures] capture one of [llength $inputs] input ports,\
    [dict size $launches] launch one of [llength [all_outputs]] output ports"
  foreach name $clocks {
    set pins {}
    dict for {cell end} $ends {
      lassign $end clock pin
      if {$clock ne $name} {
        continue
      }
      if {[llength $pin] != 1 || ![dict exists $flop_pins [get_full_name $pin]]} {
        fault "port register $cell has no clock pin among the flops of $name"
        continue
      }
      lappend pins $pin
    }
    if {[llength $pins] == 0} {
      fault "no port register of $name found"
      continue
    }
    set times [times_at $pins $name "port registers"]
    if {[llength $times] == 0} {
      continue
    }
    set mean [row "$name to the port registers" $times]
    if {[info exists level_mean($name)]} {
      set port_mean($name) $mean
      set port_range($name) [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }

  # the tiles' clock pins
  set tiles [get_cells -filter "ref_name == tct_tile" *]
  if {[llength $tiles] != 8} {
    fault "[llength $tiles] tile instances, not 8"
  }
  set tile_pins {}
  foreach tile [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]] {
    set pin [get_pins -quiet $tile/clk]
    if {[llength $pin] == 0} {
      fault "$tile has no clk pin"
    } else {
      lappend tile_pins $pin
    }
  }
  set tile_times [times_at $tile_pins clk "tile clock pins"]
  foreach pin $tile_pins {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      row "clk to $name" [list [dict get $arrivals $name]]
    }
  }
  if {[llength $tile_times] > 0} {
    row "clk to the tiles' clock pins" $tile_times
  }
}

# the tile's macros
if {$level eq "tile"} {
  set pins {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $macro_cells} {
      lappend pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    }
  }
  if {[llength $pins] == 0} {
    fault "no macro clock pin found"
  } else {
    set times [times_at $pins clk "macro clock pins"]
    if {[llength $times] > 0} {
      row "clk to the macro clock pins" $times
    }
  }
}

# the table, the port registers against their level's mean, every pin's time
puts $out ""
puts $out [format "%-36s %6s %8s %8s %8s %8s %8s" "arrival, ps" count mean min max max-mean mean-min]
foreach line $rows {
  puts $out $line
}
puts $out ""
foreach name [array names port_mean] {
  lassign $port_range($name) low high
  puts $out [format "%s port registers about the mean of every flop (%.1f ps): %+.1f to %+.1f ps" $name \
    $level_mean($name) [expr {$low - $level_mean($name)}] [expr {$high - $level_mean($name)}]]
}
puts $out ""
dict for {pin time} $arrivals {
  puts $out [format "%8.1f  %s" $time $pin]
}

finish
