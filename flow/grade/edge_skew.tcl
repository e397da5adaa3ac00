# clock skew across the tile edges at one corner: each tile's clk pin arrival at the top plus the tile's mean
# register insertion from its sign-off run, against the mean arrival at the top's registers
set top_run $::env(EDGE_TOP_RUN)
set tile_report $::env(EDGE_TILE_REPORT)
set tile_views $::env(EDGE_TILE_VIEWS)
set corner $::env(EDGE_CORNER)
set sdc $::env(EDGE_SDC)
set limit $::env(EDGE_LIMIT_PS)
set offset $::env(EDGE_OFFSET_PS)
set report $::env(EDGE_REPORT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile_lib $tile_views/tct_tile_[string tolower $corner].lib

file mkdir [file dirname $report]
set out [open $report w]
puts $out "edge skew, tct_cluster, mode func, corner $corner"
puts $out "top $top_run"
puts $out "tile report $tile_report"
puts $out "tile view $tile_lib"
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
    error "edge skew: [llength $::faults] faults, see $::report"
  }
  puts $::out "result pass"
  close $::out
}

# settings
foreach {name value} [list limit $limit offset $offset] {
  if {![string is double -strict $value]} {
    fault "the $name is not a number: '$value'"
  }
}
if {[llength $faults] == 0 && $limit <= 0} {
  fault "the limit must be above 0 ps, not $limit"
}

# inputs
foreach needed [list $top_run/layout/final.v $top_run/parasitics/$corner.spef $top_run/report.json $sdc $tile_lib \
    $tile_report] {
  if {![file isfile $needed] || [file size $needed] == 0} {
    fault "input missing: $needed"
  }
}
if {[llength $faults] > 0} {
  finish
}

# The tile's insertion comes from its sign-off run's figure. The session has no JSON reader, so Python lists the
# fields that the check needs and the judgement stays here.
set figure clock_arrival_clk_func_${corner}_ns
set fields {
import json, sys
report = json.load(open(sys.argv[1]))
clocks = report.get("checks", {}).get("clocks", {})
print(report.get("top"), clocks.get("status"), report.get("figures", {}).get(sys.argv[2]))
}
if {[catch {exec python3 -c $fields $tile_report $figure} text]} {
  fault "tile report not read: [lindex [split $text "\n"] end]"
  finish
}
if {[llength $text] != 3} {
  fault "tile report fields not understood: $text"
  finish
}
lassign $text tile_top clocks_status tile_figure
if {$tile_top ne "tct_tile"} {
  fault "the tile report is of $tile_top, not tct_tile"
}
if {$clocks_status ni {pass fail}} {
  fault "the tile report has no finished clocks check (status $clocks_status)"
}
if {![string is double -strict $tile_figure] || $tile_figure <= 0} {
  fault "the tile report gives no $figure (found $tile_figure)"
}
if {[llength $faults] > 0} {
  finish
}
# The pin arrivals hold only with the tile view that the top's run read, which its report lists with a sum; a view
# written since, from another tile layout, is refused.
set sums {
import hashlib, json, sys
report = json.load(open(sys.argv[1]))
name = "/" + sys.argv[2].rsplit("/", 1)[-1]
listed = [sum for path, sum in report.get("inputs", {}).items() if ("/" + path).endswith(name)]
print(hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(), " ".join(listed) or None)
}
if {[catch {exec python3 -c $sums $top_run/report.json $tile_lib} text]} {
  fault "top report not read: [lindex [split $text "\n"] end]"
  finish
}
set view_sum [lindex $text 0]
set listed [lrange $text 1 end]
if {$listed eq "None"} {
  fault "the top run's report lists no [file tail $tile_lib] among its inputs"
} elseif {[llength $listed] != 1 || $listed ne $view_sum} {
  fault "the top run read another [file tail $tile_lib] (sum [string range [lindex $listed 0] 0 11] there,\
    [string range $view_sum 0 11] in $tile_views)"
}
if {[llength $faults] > 0} {
  finish
}
puts $out "tile view as the top run read it (sum [string range $view_sum 0 11])"

set tile_insertion [expr {$tile_figure * 1000.0}]
set insertion [expr {$tile_insertion + $offset}]
puts $out [format "tile insertion %.1f ps (%s), offset %+.1f ps, used %.1f ps" $tile_insertion $figure $offset $insertion]
puts $out [format "limit %.1f ps" $limit]

# libraries of the corner, the tile's view, the netlist
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $tile_lib
read_verilog $top_run/layout/final.v
if {![link_design tct_cluster]} {
  fault "tct_cluster did not link"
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

# constraints between two reads of the parasitics, since a load set after the first read is timed wrongly until
# they are read again
read_spef $top_run/parasitics/$corner.spef
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fault "constraints not read: $message"
  finish
}
read_spef $top_run/parasitics/$corner.spef

# annotation: a clock driver with loads and no parasitics would give its wire no delay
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

# clk on its port, propagated
set clock [get_clocks -quiet clk]
if {[llength $clock] == 0} {
  fault "no clock clk in the constraints"
  finish
}
set sources [lmap source [get_property $clock sources] { get_full_name $source }]
if {$sources ne "clk"} {
  fault "clk is defined on {$sources}, not on its port clk"
}
if {![get_property $clock is_propagated]} {
  fault "clk is not propagated"
}
if {[llength $faults] > 0} {
  finish
}

# arrival of clk's rising edge at a pin, midway between the early and late figures; empty where clk misses it
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[string first "(clk ^)" $line] != 0} {
      continue
    }
    if {![regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+) f } $line -> early late]} {
      fault "arrival of clk at [get_full_name $pin] not understood: $line"
      return ""
    }
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# the top's own registers on clk's rising edge, the tiles left out
set times {}
set lost 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "tct_tile"} {
    continue
  }
  if {"clk" ni [lmap seen [get_property $pin clocks] { get_name $seen }]} {
    continue
  }
  set time [arrival $pin]
  if {$time eq ""} {
    incr lost
  } else {
    lappend times $time
  }
}
if {$lost > 0} {
  fault "clk does not arrive at $lost of the top's registers"
}
if {[llength $times] == 0} {
  fault "clk reaches none of the top's registers"
  finish
}
set top_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
puts $out [format "top registers: %d, mean %.1f ps, from %.1f to %.1f ps" [llength $times] $top_mean \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# each tile's clk pin
set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == tct_tile" *] { get_full_name $tile }]]
if {[llength $tiles] != 8} {
  fault "[llength $tiles] tile instances, not 8"
}
puts $out ""
puts $out [format "%-18s %8s %10s %8s %8s %11s" "arrival, ps" "pin" "insertion" "sum" "top" "difference"]
set rows {}
foreach tile $tiles {
  set pin [get_pins -quiet $tile/clk]
  if {[llength $pin] == 0} {
    fault "$tile has no clk pin"
    continue
  }
  set time [arrival $pin]
  if {$time eq ""} {
    fault "clk does not arrive at $tile/clk"
    continue
  }
  set sum [expr {$time + $insertion}]
  set difference [expr {$sum - $top_mean}]
  puts $out [format "%-18s %8.1f %10.1f %8.1f %8.1f %+11.1f" $tile $time $insertion $sum $top_mean $difference]
  if {abs($difference) > $limit} {
    lappend rows [format "%s: %+.1f ps across its edge, over the limit of %.1f ps (pin %.1f, insertion %.1f,\
      top registers %.1f)" $tile $difference $limit $time $insertion $top_mean]
  }
}
puts $out ""
foreach row $rows {
  fault $row
}

finish
