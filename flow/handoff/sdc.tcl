# run in the router with FLOW_BLOCK, FLOW_BUILD, FLOW_THREADS, HANDOFF_MODE (func, mbist, shift or budget),
# HANDOFF_SDC (the file written) and HANDOFF_WORK (its drafts and logs); HANDOFF_CONSTRAINTS replaces the mode's
# files, HANDOFF_READBACK=1 only reads back; HANDOFF_CYCLE_PS is the core cycle of the budget, 1000 unless set
set block_name $::env(FLOW_BLOCK)
set out $::env(HANDOFF_SDC)
set work [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : [file dirname $out]}]
source flow/lib/common.tcl
source flow/$block_name/setup.tcl

# a grade's block (tile_1100mhz) is of the level that starts its name
set level [lindex [split $block_name _] 0]
if {$level eq "cluster"} {
  source flow/cluster/session.tcl
}

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense}
set object_options {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to -group}
set value_options {-name -lib_cell -pin -library -from_pin -input_transition_rise -input_transition_fall -comment
  -corner -clock -clocks -type}

proc fail {text} {
  puts "fault: $text"
  exit 1
}

# a file's lines as comments, blank lines and whole commands, each with its first line
proc sdc_items {text} {
  set items {}
  set command ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {$command eq ""} {
      set first $number
      if {[string trim $line] eq ""} {
        lappend items [list blank $first $line]
        continue
      }
      if {[string index [string trim $line] 0] eq "#"} {
        lappend items [list comment $first $line]
        continue
      }
      set command $line
    } else {
      append command "\n" $line
    }
    if {[info complete $command] && ![regexp {(^|[^\\])(\\\\)*\\$} $command]} {
      lappend items [list command $first $command]
      set command ""
    }
  }
  if {$command ne ""} {
    lappend items [list command $first $command]
  }
  return $items
}

# the reason of each exception, one entry an item: the comments right above it, or those of the exception right
# above it; a block with a ruled line is the writer's section heading and gives no reason
proc sdc_reasons {items} {
  set reasons {}
  set block {}
  set last_reason {}
  set previous blank
  foreach item $items {
    lassign $item kind first text
    switch $kind {
      blank {
        set block {}
        set last_reason {}
        lappend reasons {}
      }
      comment {
        if {$previous ne "comment"} {
          set block {}
        }
        lappend block [string trim $text]
        lappend reasons {}
      }
      command {
        set reason {}
        if {[first_word $text] in $::exception_commands} {
          if {$previous eq "comment" && [lsearch -regexp $block {^#+$}] < 0} {
            set reason $block
          } elseif {$previous eq "exception"} {
            set reason $last_reason
          }
          set last_reason $reason
          set kind exception
        }
        lappend reasons $reason
        set block {}
      }
    }
    set previous $kind
  }
  return $reasons
}

proc first_word {text} {
  regexp {^\s*([^\s\\]+)} $text -> word
  return $word
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc flat_text {text} {
  return [string trim [regsub -all {\s+} [regsub -all {\\\n} $text " "] " "]]
}

# names of the objects of a constraint, whether handles of the timer or names
proc object_names {objects} {
  set names {}
  foreach item $objects {
    if {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
      lappend names [get_full_name $item]
    } elseif {[llength $item] > 1} {
      lappend names {*}[object_names $item]
    } else {
      lappend names $item
    }
  }
  return [lsort -unique $names]
}

proc number_text {value} {
  set words {zero 0 one 1 rising rise falling fall}
  if {[dict exists $words $value]} {
    set value [dict get $words $value]
  }
  if {[string is double -strict $value]} {
    return [format %.6g $value]
  }
  return $value
}

# a constraint's arguments by kind: flags, values of options, object lists by option, and the leading value
proc constraint_key {command arguments} {
  set key [dict create command $command flags {} options {} value {} objects {}]
  set positional {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in $::object_options} {
      set option [string map {-rise_ - -fall_ -} $word]
      incr at
      set names [object_names [lindex $arguments $at]]
      if {[dict exists $key objects $option]} {
        set names [concat [dict get $key objects $option] $names]
      }
      dict set key objects $option $names
    } elseif {$word in $::value_options} {
      incr at
      dict set key options $word [number_text [lindex $arguments $at]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict lappend key flags $word
    } else {
      lappend positional $word
    }
  }
  if {$command in {set_case_analysis set_max_delay set_min_delay set_multicycle_path set_load} && [llength $positional]} {
    dict set key value [number_text [lindex $positional 0]]
    set positional [lrange $positional 1 end]
  }
  dict set key objects objects [object_names $positional]
  dict set key flags [lsort [dict get $key flags]]
  dict for {option names} [dict get $key objects] {
    dict set key objects $option [lsort -unique $names]
  }
  return $key
}

# a written exception takes the reason of the source exception with the same command, flags and value whose
# objects hold its own under each option; of several, the one with the fewest objects
proc source_match {written sources} {
  set best {}
  set best_size 0
  foreach source $sources {
    set key [dict get $source key]
    set same 1
    foreach part {command flags value} {
      if {[dict get $key $part] ne [dict get $written $part]} {
        set same 0
      }
    }
    set size 0
    foreach option [lsort -unique [concat [dict keys [dict get $key objects]] [dict keys [dict get $written objects]]]] {
      set held [expr {[dict exists $key objects $option] ? [dict get $key objects $option] : {}}]
      set own [expr {[dict exists $written objects $option] ? [dict get $written objects $option] : {}}]
      if {([llength $held] == 0) != ([llength $own] == 0)} {
        set same 0
      }
      foreach name $own {
        if {$name ni $held} {
          set same 0
        }
      }
      incr size [llength $held]
    }
    if {$same && ($best eq "" || $size < $best_size)} {
      set best $source
      set best_size $size
    }
  }
  return $best
}

# commands of the written file that source or name a file of this machine
proc sourcing_faults {items} {
  set faults {}
  foreach item $items {
    lassign $item kind first text
    if {$kind eq "command" && [first_word $text] in {source include read_sdc read_liberty read_verilog read_db read_spef
        exec open file load package}} {
      lappend faults "line $first runs [first_word $text]"
    }
    if {[regexp {(^|[\s\[\{"'])(/|~/)[A-Za-z_.]} $text] || [regexp {\$(::)?env\(} $text] ||
        [regexp {[\w.-]+/[\w./-]*\.(sdc|tcl|lib|gz|v|lef|def|odb|spef|toml)\M} $text]} {
      lappend faults "line $first names a path"
    }
  }
  return $faults
}

# the tables of a sign-off configuration, as lists of key and value
proc config_tables {file kind} {
  set tables {}
  set inside 0
  foreach line [split [read_text $file] "\n"] {
    if {[regexp {^\s*\[} $line]} {
      if {$inside} {
        lappend tables $table
      }
      set inside [expr {[string trim $line] eq "\[\[$kind\]\]"}]
      set table {}
      continue
    }
    if {$inside && [regexp {^\s*(\w+)\s*=\s*(.*)$} $line -> name value]} {
      dict set table $name [lmap word [regexp -all -inline {"[^"]*"|-?[0-9.]+} $value] {string trim $word \"}]
    }
  }
  if {$inside} {
    lappend tables $table
  }
  return $tables
}

# the level's libraries at the slow corner, the top's with the tile's view of it
proc read_libraries {} {
  if {$::level eq "cluster"} {
    cluster_read_liberty SS
  } else {
    flow_read_liberty SS
  }
}

# read back: the written file alone in a session of its own, on the level's final netlist
if {[info exists ::env(HANDOFF_READBACK)] && $::env(HANDOFF_READBACK) eq "1"} {
  set items [sdc_items [read_text $out]]
  set faults [sourcing_faults $items]
  set exceptions 0
  foreach item $items reason [sdc_reasons $items] {
    if {[lindex $item 0] eq "command" && [first_word [lindex $item 2]] in $exception_commands} {
      incr exceptions
      if {$reason eq ""} {
        lappend faults "line [lindex $item 1]: [first_word [lindex $item 2]] has no reason"
      }
    }
  }
  foreach fault $faults {
    puts "fault: $fault"
  }
  if {[llength $faults]} {
    exit 1
  }
  foreach lef [flow_lef_files] {
    read_lef $lef
  }
  if {$level eq "cluster"} {
    read_lef $tile_lef
  }
  read_libraries
  read_verilog $build_dir/final/$design_top.v
  if {![link_design -no_black_boxes $design_top]} {
    fail "$build_dir/final/$design_top.v does not link from the libraries"
  }
  puts "readback: reading $out"
  if {[catch {flow_read_sdc $out} message]} {
    fail $message
  }
  puts "readback: read"
  with_output_to_variable report {report_checks -path_delay min_max}
  puts $report
  if {![regexp {slack} $report]} {
    fail "report_checks finds no path"
  }
  puts "readback: passed, $exceptions exceptions with reasons"
  exit 0
}

set mode $::env(HANDOFF_MODE)
set config signoff/$block_name.toml
set config_mode [expr {$mode eq "budget" ? "func" : $mode}]
set sdc_files {}
foreach table [config_tables $config mode] {
  if {[dict get $table name] eq $config_mode} {
    set sdc_files [dict get $table sdc]
  }
}
if {[info exists ::env(HANDOFF_CONSTRAINTS)] && $::env(HANDOFF_CONSTRAINTS) ne ""} {
  set sdc_files $::env(HANDOFF_CONSTRAINTS)
}
if {![llength $sdc_files]} {
  fail "$config lists no constraints for mode $config_mode"
}

# the source files with every file they source from the project, command by command with their reasons
set pending $sdc_files
set source_files {}
while {[llength $pending]} {
  set pending [lassign $pending file]
  if {[file pathtype $file] ne "relative" || [file normalize $file] in $source_files} continue
  if {![file isfile $file]} {
    fail "mode $mode: constraints $file can't be read"
  }
  set path [file normalize $file]
  lappend source_files $path
  set items [sdc_items [read_text $file]]
  foreach item $items reason [sdc_reasons $items] {
    lassign $item kind first text
    if {$kind ne "command"} continue
    set source_command($path,$first) [list $text $reason]
    if {[first_word $text] eq "source" && [regexp {(\S+)\s*$} $text -> sourced]} {
      lappend pending $sourced
    }
  }
}

# the final layout, its parasitics (the coupled extraction of sign-off's kind where the flow made one), then the
# constraints, so that the ports' budgets count from the clock tree's mean arrival on those wires
set final_stage [dict get {tile route cluster spacing} $level]
read_db $build_dir/$final_stage.odb
read_libraries
flow_set_rc
if {[file exists $build_dir/$final_stage.coupled.spef]} {
  read_spef $build_dir/$final_stage.coupled.spef
} else {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
set ::clock_tree_built 1

# each exception is recorded with the reason above it in its file; the drivers and loads too
proc source_site {command} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {![string match "$command*" [string trimleft [dict get $frame cmd]]]} continue
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set key [file normalize [dict get $frame file]],[dict get $frame line]
      if {[info exists ::source_command($key)]} {
        return $::source_command($key)
      }
    }
    foreach key [array names ::source_command [file normalize $::reading],*] {
      if {[flat_text [lindex $::source_command($key) 0]] eq [flat_text [dict get $frame cmd]]} {
        return $::source_command($key)
      }
    }
  }
  return {}
}

set sources {}
foreach command [concat $exception_commands set_driving_cell set_load] {
  rename ::$command ::handoff_real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lassign [source_site COMMAND] text reason
    lappend ::sources [dict create key [constraint_key COMMAND $args] reason $reason text $text]
    uplevel 1 [list ::handoff_real_COMMAND {*}$args]
  }]
}
set failed ""
foreach file $sdc_files {
  set reading $file
  if {[catch {flow_read_sdc $file} message]} {
    set failed "mode $mode: constraints can't be read: $message"
    break
  }
}
foreach command [concat $exception_commands set_driving_cell set_load] {
  rename ::$command {}
  rename ::handoff_real_$command ::$command
}
if {$failed ne ""} {
  fail $failed
}

file mkdir [file dirname $out] $work
set draft $work/[file tail $out].tmp
set written $work/[file tail $out].written
file delete $written
write_sdc $written
if {![file isfile $written] || ![regexp -line {^\s*create_clock\s} [read_text $written]]} {
  fail "write_sdc wrote nothing for mode $mode"
}

# the written exceptions, drivers and loads, read by the same commands turned to recorders
set items [sdc_items [read_text $written]]
set found {}
foreach command [concat $exception_commands set_driving_cell set_load] {
  rename ::$command ::handoff_real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::found [constraint_key COMMAND $args]
  }]
}
set keys {}
foreach item $items {
  lassign $item kind first text
  set found {}
  if {$kind eq "command" && [first_word $text] in [concat $exception_commands set_driving_cell set_load]} {
    uplevel #0 $text
  }
  lappend keys [lindex $found 0]
}
foreach command [concat $exception_commands set_driving_cell set_load] {
  rename ::$command {}
  rename ::handoff_real_$command ::$command
}

# the writer keeps the constraints' own units, ps, which the file states
set faults {}
if {![regexp -line {^create_clock -name clk -period (\S+)} [read_text $written] -> period] ||
    abs($period - $::clock_period) > 1e-3} {
  lappend faults "the core clock is not written in ps with the period of the constraints, $::clock_period ps"
}
set source_exceptions [lmap source $sources {
  expr {[dict get $source key command] in $exception_commands ? $source : [continue]}
}]
set matched {}
set reasons {}
set orders {}
foreach item $items key $keys {
  set reason {}
  set order -1
  if {$key ne "" && [dict get $key command] in $exception_commands} {
    set source [source_match $key $source_exceptions]
    if {$source eq ""} {
      lappend faults "written [flat_text [lindex $item 2]] matches no exception of the constraints"
    } elseif {[dict get $source reason] eq ""} {
      lappend faults "[flat_text [dict get $source text]] has no reason comment above it"
    } else {
      set reason [dict get $source reason]
      set order [lsearch -exact $source_exceptions $source]
      lappend matched $order
    }
  }
  lappend reasons $reason
  lappend orders $order
}
# an exception that a later one on the same points replaces (a grade's bound in place of the release's) is not
# written, and needs not be
proc replaced {at exceptions} {
  set key [dict remove [dict get [lindex $exceptions $at] key] value]
  foreach later [lrange $exceptions [expr {$at + 1}] end] {
    if {[dict remove [dict get $later key] value] eq $key} {
      return 1
    }
  }
  return 0
}
for {set at 0} {$at < [llength $source_exceptions]} {incr at} {
  if {$at ni $matched && ![replaced $at $source_exceptions]} {
    lappend faults "[flat_text [dict get [lindex $source_exceptions $at] text]] is missing from the written file"
  }
}

# drivers and loads as the constraints left them, port by port
foreach command {set_driving_cell set_load} {
  set wanted($command) {}
  set got($command) {}
}
foreach source $sources {
  set key [dict get $source key]
  set command [dict get $key command]
  if {$command ni {set_driving_cell set_load}} continue
  foreach port [dict get $key objects objects] {
    dict set wanted($command) $port [list [lsort -stride 2 [dict get $key options]] [dict get $key value]]
  }
}
foreach key $keys {
  if {$key eq "" || [dict get $key command] ni {set_driving_cell set_load}} continue
  set options [lsort -stride 2 [dict remove [dict get $key options] -input_transition_rise -input_transition_fall]]
  foreach port [dict get $key objects objects] {
    dict set got([dict get $key command]) $port [list $options [dict get $key value]]
  }
}
foreach command {set_driving_cell set_load} {
  if {![dict size $wanted($command)]} {
    lappend faults "the constraints have no $command"
  }
  dict for {port setting} $wanted($command) {
    if {![dict exists $got($command) $port] || [dict get $got($command) $port] ne $setting} {
      lappend faults "$command of $port is not written as the constraints set it"
    }
  }
}

# the budget: every port's delays as the sign-off configuration gives them, of the core cycle
set cycle [expr {[info exists ::env(HANDOFF_CYCLE_PS)] ? $::env(HANDOFF_CYCLE_PS) : 1000}]
set outside 0
if {$mode eq "budget"} {
  if {abs($::clock_period - $cycle) > 1e-3} {
    lappend faults "budget: the clock period is not $cycle ps"
  }
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set delays {}
  foreach line [split [read_text $written] "\n"] {
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s.*-(min|max)\s.*\[get_ports \{(.*)\}\]$} $line -> side value limit port]} {
      dict set delays $side,$port,$limit $value
    }
  }
  set budgets [lmap table [config_tables $config timing.port] {
    expr {![dict exists $table modes] || "func" in [dict get $table modes] ? $table : [continue]}
  }]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set side [expr {$port in [all_inputs] ? "input" : "output"}]
    set budget {}
    foreach table $budgets {
      if {[string match [dict get $table name] $name] && [dict exists $table ${side}_ns]} {
        set budget [dict get $table ${side}_ns]
      }
    }
    if {![llength $budget]} {
      lappend faults "budget: $config gives $side port $name no budget"
      continue
    }
    foreach limit {min max} ns $budget {
      if {$limit eq "max"} {
        set outside [expr {max($outside, 1000.0 * $ns)}]
      }
      if {![dict exists $delays $side,$name,$limit] ||
          abs([dict get $delays $side,$name,$limit] - 1000.0 * $ns) > 1e-3} {
        lappend faults "budget: $side port $name has no $limit delay of [expr {1000.0 * $ns}] ps"
      }
    }
  }
}

foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults]} {
  fail "[llength $faults] faults in the constraints written for $block_name $mode"
}

# each run of exceptions in the order of the constraints, since a reason may refer to the one above it
set sorted_items {}
set sorted_reasons {}
set run {}
foreach item $items reason $reasons order $orders {
  if {$order >= 0} {
    lappend run [list $order $item $reason]
    continue
  }
  foreach entry [lsort -integer -index 0 $run] {
    lappend sorted_items [lindex $entry 1]
    lappend sorted_reasons [lindex $entry 2]
  }
  set run {}
  lappend sorted_items $item
  lappend sorted_reasons $reason
}
foreach entry [lsort -integer -index 0 $run] {
  lappend sorted_items [lindex $entry 1]
  lappend sorted_reasons [lindex $entry 2]
}
set items $sorted_items
set reasons $sorted_reasons

# the written file with each exception's reason above it, once for a run of exceptions with one reason, and its
# units stated after the design
set lines {}
set previous_reason {}
set count 0
foreach item $items reason $reasons {
  lassign $item kind first text
  if {$kind eq "command" && [first_word $text] in $exception_commands} {
    incr count
  }
  if {$reason ne "" && $reason ne $previous_reason} {
    if {[lindex $lines end] ne ""} {
      lappend lines ""
    }
    lappend lines {*}$reason
  }
  if {$reason eq "" && $previous_reason ne ""} {
    lappend lines ""
  }
  set previous_reason $reason
  lappend lines $text
  if {$kind eq "command" && [first_word $text] eq "current_design"} {
    lappend lines "set_units -time ps -capacitance fF"
    if {$mode eq "budget"} {
      set cycle_text [expr {$cycle % 1000 == 0 ? "[expr {$cycle / 1000}] ns" : "$cycle ps"}]
      lappend lines "# port budget of the closed tile: [format %g $outside] ps of each $cycle_text cycle lie outside its pins"
    }
  }
}
set channel [open $draft w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file delete $written

# read back in a session of its own; the file takes its name only once that passes
set log $work/[file rootname [file tail $out]].readback.log
set ::env(HANDOFF_READBACK) 1
set ::env(HANDOFF_SDC) $draft
set status [catch {exec [info nameofexecutable] -no_splash -exit -threads $::env(FLOW_THREADS) -log $log [info script]} \
  message]
set ::env(HANDOFF_READBACK) 0
set ::env(HANDOFF_SDC) $out
set readback [expr {[file exists $log] ? [read_text $log] : $message}]
set reading ""
if {$status || ![regexp {readback: passed} $readback]} {
  puts [join [lrange [split [string trim $readback] "\n"] end-5 end] "\n"]
  fail "the written file for $block_name $mode does not read back alone, see $log"
}
regexp {readback: reading[^\n]*\n(.*)readback: read\n} $readback -> reading
if {[regexp -nocase -line {^.*\m(warning|error)\M.*$} $reading line]} {
  fail "reading the written file back: $line"
}
file rename -force $draft $out
puts "handoff: $block_name $mode, [file size $out] bytes, $count exceptions with their reasons, read back alone"
