# hold of the routed top in scan capture (test_mode 1, scan_en 0, mbist_mode 0), where the test clock mux puts
# the apb slave on clk and the paths between it and the core become paths of one clock; the tiles are timed by
# their Liberty views, one corner a session
set top_run $::env(CAPTURE_TOP_RUN)
set views $::env(CAPTURE_TILE_VIEWS)
set corner $::env(CAPTURE_CORNER)
set report $::env(CAPTURE_REPORT)
set case ""
if {[info exists ::env(CAPTURE_CASE)]} {
  set case $::env(CAPTURE_CASE)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile_lib $views/tct_tile_[string tolower $corner].lib

file mkdir [file dirname $report]
set out [open $report w]
puts $out "capture hold, corner $corner"
puts $out "top $top_run"
puts $out "tile view $tile_lib"
if {$case ne ""} {
  puts $out "case $case"
}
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
    error "capture hold: [llength $::faults] faults, see $::report"
  }
  puts $::out "result pass"
  close $::out
}

# inputs
set inputs [list $top_run/layout/final.v $top_run/parasitics/$corner.spef $tile_lib]
if {$case ne ""} {
  lappend inputs $case
}
foreach needed $inputs {
  if {![file isfile $needed] || [file size $needed] == 0} {
    fault "input missing: $needed"
  }
}
if {[llength $faults] > 0} {
  finish
}

# libraries of the corner, the tile's view of it and the top's netlist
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
read_spef $top_run/parasitics/$corner.spef

# capture constraints: the test clock mux on clk, the flops on their data inputs and the collars on the
# functional side, with the shift mode's clock and port figures (hold takes only their -min delays, all 0); the
# crossing exceptions are left out on purpose, since both sides now run on clk
set ::clock_tree_built 1
set clock_period 5000
set pclk_period 5000
set apb_clock clk
set test_port_delay 2750
set scan_port_delay 2750
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_en mbist_mode}]
if {[catch {source constraints/cluster/cluster.sdc} message]} {
  fault "constraints not read: $message"
  finish
}
if {$case ne "" && [catch {source $case} message]} {
  fault "case not read: $message"
  finish
}
read_spef $top_run/parasitics/$corner.spef

# the apb side: every register that the test clock mux's output reaches through the tree
set mux [get_cells -quiet {u_apb_clock_mux.u_mux}]
if {[llength $mux] != 1} {
  fault "test clock mux u_apb_clock_mux.u_mux not found"
  finish
}
set apb_cells {}
set front [get_pins -of_objects $mux -filter "direction == output"]
set seen {}
while {[llength $front] > 0} {
  set next {}
  foreach driver $front {
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[get_property $cell is_sequential]} {
        lappend apb_cells $cell
      } else {
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set front $next
}
set apb_names [lsort [lmap cell $apb_cells { get_full_name $cell }]]
if {[llength $apb_cells] == 0} {
  fault "no register is clocked through the test clock mux"
  finish
}
set units [lsort -unique [lmap name $apb_names { lindex [split $name .] 0 }]]
puts $out "apb side: [llength $apb_cells] registers on the test clock mux ([join $units {, }])"

# the clock at the apb side must be clk alone, or the paths below are not one clock's
set apb_clocks {}
foreach cell $apb_cells {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      lappend apb_clocks [get_name $clock]
    }
  }
}
set apb_clocks [lsort -unique $apb_clocks]
puts $out "apb side clocks: $apb_clocks"
if {$apb_clocks ne "clk"} {
  fault "the apb side is clocked by {$apb_clocks}, not by clk alone"
}

# every hold path between the core and the apb side, the worst one to each endpoint
proc side {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[get_full_name [get_cells -of_objects $pin]] in $::apb_names} {
    return apb
  }
  return core
}

set core_cells {}
foreach cell [all_registers] {
  if {[get_full_name $cell] ni $apb_names} {
    lappend core_cells $cell
  }
}
set crossing {}
foreach {from to} [list $core_cells $apb_cells $apb_cells $core_cells] {
  set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set sides "[side $start] [side $end]"
    if {$sides in {{core apb} {apb core}}} {
      lappend crossing [list [get_property $path slack] [get_full_name $start] [get_full_name $end] $sides]
    }
  }
}
set crossing [lsort -real -index 0 [lsort -unique $crossing]]
if {[llength $crossing] == 0} {
  fault "no hold path found between the core and the apb side"
}
set core_to_apb [llength [lsearch -all -index 3 $crossing {core apb}]]
set apb_to_core [llength [lsearch -all -index 3 $crossing {apb core}]]
puts $out "crossing hold paths: [llength $crossing] endpoints, $core_to_apb core to apb, $apb_to_core apb to core"
if {[llength $crossing] > 0} {
  lassign [lindex $crossing 0] slack start end
  puts $out [format "crossing worst hold slack %.1f ps, %s to %s" $slack $start $end]
}
foreach path $crossing {
  lassign $path slack start end
  if {$slack < 0} {
    fault [format "crossing hold misses by %.1f ps, %s to %s" [expr {-$slack}] $start $end]
  }
}

# the whole mode
set worst [worst_slack -min]
set total [total_negative_slack -min]
set failing [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
if {$path eq ""} {
  fault "no hold path timed"
  finish
}
puts $out [format "mode worst hold slack %.1f ps, total negative slack %.1f ps, %d endpoints negative, %s to %s" \
  $worst $total [llength $failing] [get_full_name [get_property $path startpoint]] \
  [get_full_name [get_property $path endpoint]]]
if {$worst < 0} {
  fault [format "capture hold misses by %.1f ps" [expr {-$worst}]]
}

# each crossing endpoint and its worst path, then the worst path in full
puts $out ""
puts $out [format "%9s  %-5s  %-50s  %s" "slack ps" "from" "startpoint" "endpoint"]
foreach path $crossing {
  lassign $path slack start end sides
  puts $out [format "%9.1f  %-5s  %-50s  %s" $slack [lindex $sides 0] $start $end]
}
puts $out ""
if {[llength $crossing] > 0} {
  lassign [lindex $crossing 0] slack start end
  with_output_to_variable text {report_checks -path_delay min -from [get_pins $start] -to [get_pins $end] \
    -fields {slew cap} -digits 1}
  puts $out $text
}
with_output_to_variable text {report_checks -path_delay min -group_path_count 5 -format end -digits 1}
puts $out $text

finish
