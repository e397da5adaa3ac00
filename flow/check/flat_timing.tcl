# flat timing of the cluster: the top's routed netlist with every tile's routed netlist in place, each level's
# extracted parasitics (a tile's read once for every instance), one corner and one mode a session
set top_run $::env(FLAT_TOP_RUN)
set tile_run $::env(FLAT_TILE_RUN)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set sdc constraints/cluster/$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# every fault goes into the report as it is found; the session fails at the end if there was one
file mkdir [file dirname $report]
set out [open $report w]
puts $out "flat timing, mode $mode, corner $corner"
puts $out "top $top_run"
puts $out "tile $tile_run"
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
    error "flat timing: [llength $::faults] faults, see $::report"
  }
  puts $::out "result pass"
  close $::out
}

# inputs
foreach needed [list $top_run/layout/final.v $tile_run/layout/final.v $top_run/parasitics/$corner.spef \
    $tile_run/parasitics/$corner.spef $sdc] {
  if {![file isfile $needed] || [file size $needed] == 0} {
    fault "input missing: $needed"
  }
}
if {[llength $faults] > 0} {
  finish
}

# libraries of the corner, every flavour the layouts may use; the macros have one view for every corner
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# both levels' netlists, linked flat
read_verilog $tile_run/layout/final.v
read_verilog $top_run/layout/final.v
if {![link_design tct_cluster]} {
  fault "tct_cluster did not link"
  finish
}

# a cell that no library or module defines is linked as an empty box, which the timer would pass over; the
# tiles are the only cells here that no library holds
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] in {"" NULL} && [get_property $cell ref_name] ne "tct_tile"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  fault "[llength $unlinked] cells unlinked: [join [lrange $unlinked 0 4] {, }]"
}

set tiles [get_cells -filter "ref_name == tct_tile" *]
if {[llength $tiles] != 8} {
  fault "[llength $tiles] tile instances linked, not 8"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    fault "[get_full_name $tile] unlinked: no tct_tile module in $tile_run/layout/final.v"
  }
}

# parasitics: the top's, then each tile's under its instance
read_spef $top_run/parasitics/$corner.spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_run/parasitics/$corner.spef
}

# constraints, after the parasitics, since the port budgets refer to the mean clock arrival at the registers;
# the top's parasitics are then read again because a load set after them is timed wrongly until they are
# the budgets count from the mean clock arrival at the top's own registers, as at the top alone, so the helper
# that the constraints source gets a wrapper that leaves out the registers inside the tiles
set ::clock_tree_built 1
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[llength [info commands ::clock_arrival::sinks]] && ![llength [info commands ::clock_arrival::flat_sinks]]} {
    rename ::clock_arrival::sinks ::clock_arrival::flat_sinks
    proc ::clock_arrival::sinks {clock} {
      set top {}
      dict for {corner pins} [::clock_arrival::flat_sinks $clock] {
        dict for {pin latency} $pins {
          if {[string first / [get_full_name [$pin instance]]] < 0} {
            dict set top $corner $pin $latency
          }
        }
      }
      return $top
    }
  }
  return $result
}
if {[catch {read_sdc $sdc} message]} {
  fault "constraints not read: $message"
  finish
}
read_spef $top_run/parasitics/$corner.spef

# annotation: a driver without parasitics counts as a fault where its net has a load; the unread apb write
# data bits and the cells' open outputs drive nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [dict create top 0]
foreach tile $tiles {
  dict set missing [get_full_name $tile] 0
}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fault "the annotation report was not understood: [string range $annotation 0 200]"
  finish
}
set dangling 0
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
  set loads {}
  if {[llength $net] > 0} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] == 0} {
    incr dangling
    continue
  }
  set owner top
  foreach tile $tiles {
    if {[string first "[get_full_name $tile]/" [get_full_name $pin]] == 0} {
      set owner [get_full_name $tile]
    }
  }
  dict incr missing $owner
}
set counts [lmap {owner count} $missing { format "%s %d" $owner $count }]
puts $out "unannotated drivers with loads: [join $counts {, }]; $dangling without loads"
dict for {owner count} $missing {
  if {$count > 0} {
    fault "$owner: $count drivers with loads have no parasitics"
  }
}
if {$partial > 0} {
  fault "$partial drivers partially annotated"
}

# slack, setup and hold at the corner
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  puts $out [format "%s worst slack %.1f ps, total negative slack %.1f ps, %d endpoints negative" $check $worst \
    $total [llength $failing]]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    fault "no $check path timed"
    continue
  }
  puts $out "$check worst path [get_full_name [get_property $path startpoint]] to\
    [get_full_name [get_property $path endpoint]]"
  if {$worst < 0} {
    fault [format "%s misses by %.1f ps" $check [expr {-$worst}]]
  }
}

# the port budgets count from the mean clock arrival of every register, the tiles' included, so the same
# figures without the ports are given apart
set registers [all_registers]
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -from $registers -to $registers -sort_by_slack \
    -group_path_count 1] 0]
  if {$path eq ""} {
    fault "no $check path between registers timed"
    continue
  }
  puts $out [format "%s worst slack between registers %.1f ps, %s to %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst paths
foreach side {max min} {
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 20 -format end -digits 1}
  puts $out $text
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 2 -fields {slew cap} -digits 1}
  puts $out $text
}

finish
