# read back in OpenROAD, with HANDOFF_CHECK one of view, netlist or supplies, HANDOFF_TOP the level's top,
# HANDOFF_DIR its views, HANDOFF_CORNER (ss, ff or tt), HANDOFF_MODE for the netlist check, and HANDOFF_LEFS and
# HANDOFF_LIBS for the cells below the level. The view check links HANDOFF_ABOVE, the netlist of the level above,
# or else a wrapper of the level's netlist with the same ports.
set check $::env(HANDOFF_CHECK)
set top $::env(HANDOFF_TOP)
set dir $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "ss"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set faults 0

proc fault {text} {
  puts "fault: $text"
  incr ::faults
}

proc finish {} {
  if {$::faults} {
    puts "$::check $::top $::corner: $::faults faults"
    exit 1
  }
  exit 0
}

# a file that is missing, empty or can't be read stops the session at once
proc read_view {command file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fault "$file is missing or empty"
    finish
  }
  if {[catch {$command $file} message]} {
    fault "$file can't be read: $message"
    finish
  }
}

# technology and cells, of the thresholds in HANDOFF_VTS (R and L unless set)
set vts [expr {[info exists ::env(HANDOFF_VTS)] && $::env(HANDOFF_VTS) ne "" ? $::env(HANDOFF_VTS) : {R L}}]
read_view read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_view read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_LEFS) {
  read_view read_lef $lef
}

# the netlist with supply connections, linked from the abstracts alone: the macros' timing views have no supply
# pins, so the timer would drop their connections
if {$check eq "supplies"} {
  read_view read_verilog $dir/$top.pg.v
  if {[catch {link_design $top} message]} {
    fault "$dir/$top.pg.v does not link: $message"
    finish
  }
  set block [ord::get_db_block]
  foreach supply {VDD VSS} {
    if {[$block findBTerm $supply] eq "NULL"} { fault "$dir/$top.pg.v has no port $supply" }
  }
  set pins 0
  set open {}
  foreach instance [$block getInsts] {
    foreach iterm [$instance getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
        lappend open "[$instance getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$pins == 0} { fault "no cell has a supply pin" }
  if {[llength $open]} { fault "[llength $open] supply pins are not on their supply: [lrange $open 0 4]" }
  puts "supplies $top: [llength [$block getInsts]] instances linked, $pins supply pins, [llength $open] of them off their supply"
  finish
}

set upper [string toupper $corner]
foreach vt [lmap vt $vts {dict get {R RVT L LVT SL SLVT} $vt}] {
  foreach pattern {INVBUF_${vt}_${upper}_nldm_220122.lib.gz SIMPLE_${vt}_${upper}_nldm_211120.lib.gz
      AO_${vt}_${upper}_nldm_211120.lib.gz OA_${vt}_${upper}_nldm_211120.lib.gz SEQ_${vt}_${upper}_nldm_220123.lib} {
    read_view read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[subst $pattern]
  }
}
foreach lib $::env(HANDOFF_LIBS) {
  read_view read_liberty $lib
}

# abstract and timing view of the level, linked under the level above
if {$check eq "view"} {
  set lef $dir/$top.lef
  set lib $dir/${top}_$corner.lib
  read_view read_lef $lef
  read_view read_liberty $lib

  set master [[ord::get_db] findMaster $top]
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$master eq "NULL"} { fault "$lef has no macro $top" }
  if {[llength $cell] == 0} { fault "$lib has no cell $top in library ${top}_$corner" }
  if {$faults} finish

  # the abstract's signal pins and the timing view's pins are the same set
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
  }
  set lib_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus] && ![$port is_pwr_gnd]} { lappend lib_pins [get_name $port] }
  }
  set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
  set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
  if {[llength $only_lef]} { fault "[llength $only_lef] pins of the abstract are not in the timing view: [lrange $only_lef 0 4]" }
  if {[llength $only_lib]} { fault "[llength $only_lib] pins of the timing view are not in the abstract: [lrange $only_lib 0 4]" }

  # the level above, or a wrapper with the level's ports
  if {[info exists ::env(HANDOFF_ABOVE)] && $::env(HANDOFF_ABOVE) ne ""} {
    set netlist $::env(HANDOFF_ABOVE)
    set above [lindex [regexp -inline -line {^module\s+(\S+)} [exec head -c 100000 $netlist]] 1]
  } else {
    set above ${top}_wrapper
    set netlist $::env(HANDOFF_WRAPPER)
    set text [read [set file [open $dir/$top.v]]]
    close $file
    set ports {}
    set declarations {}
    foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    }
    set file [open $netlist w]
    puts $file "module $above ([join $ports {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  $top u_$top ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
    puts $file "endmodule"
    close $file
  }
  read_view read_verilog $netlist
  if {[catch {link_design $above} message]} {
    fault "$above does not link with $top: $message"
    finish
  }
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $top"]
  if {[llength $instances] == 0} { fault "$above has no instance of $top" }
  foreach instance $instances {
    if {[get_name [get_property $instance liberty_cell]] ne $top} {
      fault "[get_full_name $instance] is not linked to the timing view"
    }
  }

  # clocks at the ports that carry them, the core clock at HANDOFF_CYCLE_PS (1000 unless set), zero budgets
  # elsewhere, one report
  set cycle [expr {[info exists ::env(HANDOFF_CYCLE_PS)] ? $::env(HANDOFF_CYCLE_PS) : 1000}]
  set clocks {}
  foreach {name period} [list clk $cycle pclk 10000] {
    if {[llength [get_ports -quiet $name]]} {
      create_clock -name $name -period $period [get_ports $name]
      lappend clocks [get_ports $name]
    }
  }
  set_input_delay 0 -clock clk [lmap port [all_inputs] { expr {$port in $clocks ? [continue] : $port} }]
  set_output_delay 0 -clock clk [all_outputs]
  # paths into the view's setup checks and out of its clock-to-output arcs, of the first instance
  set instance [lindex $instances 0]
  set slacks {}
  foreach {direction side} {input -to output -through} {
    set pins [get_pins -of_objects $instance -filter "direction == $direction"]
    # the report runs in a scope of its own, so it takes its objects as words
    with_output_to_variable report [list report_checks -path_delay max $side $pins -format end]
    puts $report
    if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\(?(VIOLATED|MET)} $report -> slack]} {
      fault "no path $side the $direction pins of [get_full_name $instance]"
      continue
    }
    lappend slacks $direction $slack
  }
  if {$faults} finish
  puts "view $top $corner: [llength $lef_pins] pins, [llength $instances] instances linked in $above,\
    worst slack into it [dict get $slacks input] ps and out of it [dict get $slacks output] ps"
  finish
}

# the final netlist with the parasitics and constraints of one mode at one corner; drivers without parasitics
# must be outputs that drive nothing
if {$check eq "netlist"} {
  set mode $::env(HANDOFF_MODE)
  read_view read_verilog $dir/$top.v
  if {[catch {link_design $top} message]} {
    fault "$dir/$top.v does not link: $message"
    finish
  }
  set spef $dir/${top}_$corner.spef
  read_view read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set loaded {}
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} { fault "[llength $loaded] drivers with loads have no parasitics in $spef: [lrange $loaded 0 4]" }
  set sdc $dir/$top.$mode.sdc
  read_view read_sdc $sdc
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    fault "$mode $corner: no path timed"
    finish
  }
  puts "netlist $top $mode $corner: [llength [get_cells *]] instances linked, [file tail $spef] leaves out\
    [expr {$unannotated - [llength $loaded]}] drivers without loads, [llength [all_clocks]] clocks, worst setup\
    [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  finish
}

fault "unknown check $check"
finish
