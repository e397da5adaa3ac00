# tclsh tools/equiv.tcl DESIGN_JSON NETLIST WORK_DIR STAGES|none THREADS [BOX..]
# with EQUIV_REFERENCE set to a netlist, that netlist is the golden in place of the rtl, register by register
package require json

lassign $argv design_json netlist work_dir stages threads
set boxes [lrange $argv 5 end]

set design [json::json2dict [read [set channel [open $design_json]]]]
close $channel
set top [dict get $design top]
set rtl_files [dict get $design files]
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]

# scan is held off: the rtl ties the scan outputs low, the stitched netlist drives them from the chains
set scan_enable scan_en
set scan_out scan_out
set test_mode test_mode

# eqcheck refuses a path through a link and inputs in its working folder
file mkdir $work_dir
set work_dir [exec readlink -f $work_dir]
foreach name {in job.yaml ref.log eqcheck.out eqcheck.log report.json} {
  file delete -force $work_dir/$name
}
file mkdir $work_dir/in

set lib_dir [exec readlink -f $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro [dict get $design macros] {
  if {$macro ni $boxes} {
    lappend libs $lib_dir/$macro.lib
  }
}

# reference
set ref_args [list --top $top --remove-port $scan_out --findings $work_dir/in/ref.findings -o $work_dir/in/ref.v]
foreach lib $libs {
  lappend ref_args --lib $lib
}
foreach box $boxes {
  lappend ref_args --blackbox $box
}
if {[catch {exec gatesyn ref {*}$ref_args {*}$rtl_files >& $work_dir/ref.log}]} {
  puts stderr "reference not written, see $work_dir/ref.log"
  exit 5
}

# netlist copies without the scan outputs and without the tap cells, which have no pins and no model
proc copy_netlist {netlist copy} {
  global scan_out top
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set header_end [string first ");" $text]
  set header [string range $text 0 $header_end]
  if {[regsub ",\\s*$scan_out\\M" $header {} header] != 1} {
    puts stderr "$netlist: no port $scan_out after the first in the header of $top"
    exit 5
  }
  set text $header[string range $text [expr {$header_end + 1}] end]
  if {[regsub -line "^(\\s*)output (wire )?(\\\[\\d+:\\d+\\\] )?$scan_out;" $text "\\1wire \\3$scan_out;" text] != 1} {
    puts stderr "$netlist: no output declaration of $scan_out"
    exit 5
  }
  set taps [regsub -all -line {^\s*TAPCELL_\w+ \S+ \(\);\n} $text {} text]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $taps
}
set taps [copy_netlist $netlist $work_dir/in/net.v]
set golden rtl
if {[info exists ::env(EQUIV_REFERENCE)]} {
  copy_netlist $::env(EQUIV_REFERENCE) $work_dir/in/ref.v
  set golden [file tail $::env(EQUIV_REFERENCE)]
}

# job
set quoted [lmap lib $libs {string cat ' $lib '}]
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"

# against the rtl registers are free: synthesis drops those that are constant or unread, so no pairing by name
# is complete. Against a netlist every register has its partner.
if {$golden eq "rtl"} {
  puts $job "mode: replace"
  puts $job "golden_x: free"
} else {
  puts $job "registers: paired"
}
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "constants: {$scan_enable: 0, $test_mode: 0}"
if {$stages ne "none"} {
  if {![file isdirectory $stages]} {
    puts stderr "no stages folder $stages"
    exit 5
  }
  puts $job "hints: \['[exec readlink -f $stages]'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 900"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# proof
cd $work_dir
set start [clock milliseconds]
set status 0
if {[catch {exec eqcheck --config job.yaml >& eqcheck.out} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    set status [lindex $code 2]
  } else {
    puts stderr $message
    set status 5
  }
}
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]

set verdict "no verdict line"
set channel [open eqcheck.out]
foreach line [split [read $channel] \n] {
  if {[regexp {Verdict: (.*)$} $line -> found]} {
    set verdict $found
  }
}
close $channel
puts "$top: [file tail $netlist] against the $golden, exit $status after $seconds s ($taps tap cells left out)"
puts "  $verdict"
puts "  $work_dir"
exit $status
