# the bounds of one mode's constraints on the grade's top: every path from a reset port to a register's clear pin,
# and every path between pclk and clk where the mode times them, must be required by a set_max_delay of BOUNDS_PS
set mode $::env(BOUNDS_MODE)
set sdc $::env(BOUNDS_SDC)
set database $::env(BOUNDS_DB)
set bound $::env(BOUNDS_PS)
set crossings $::env(BOUNDS_CROSSINGS)
set tree_built $::env(BOUNDS_TREE)

source flow/lib/common.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

set faults 0
proc fault {text} {
  puts "fault $::mode: $text"
  incr ::faults
}

foreach needed [list $database $tile_views/${tile_master}_ss.lib $sdc] {
  if {![file isfile $needed]} {
    fault "input missing: $needed"
  }
}
if {$faults} {
  exit 1
}

# the top at the slow corner, the tile by its view
flow_read_liberty SS
read_liberty $tile_views/${tile_master}_ss.lib
read_db $database
set ::clock_tree_built $tree_built
if {[catch {flow_read_sdc $sdc} message]} {
  fault "constraints not read: $message"
  exit 1
}
puts "mode $mode: $sdc on $database"

# every path's required time starts from the exception that bounds it; a path timed against a clock edge has no
# max_delay line and counts as unbounded
proc check_bounds {label from to} {
  with_output_to_variable text {
    report_checks -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -format full -digits 2
  }
  set paths [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] "\x01"] 1 end]
  set others {}
  set worst ""
  set from_registers 0
  foreach path $paths {
    regexp {^(\S+)} $path -> start
    if {![regexp {^\S+\s+\(input port} $path]} {
      incr from_registers
    }
    if {![regexp {Endpoint: (\S+)} $path -> end]} {
      fault "$label: a path from $start without an endpoint line"
      continue
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+max_delay\s*$} $path -> value]} {
      lappend others "$start to $end, timed against a clock"
    } elseif {$value != $::bound} {
      lappend others "$start to $end, bounded at $value"
    }
    if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $path -> slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack $start $end]
    }
  }
  if {[llength $others]} {
    fault "$label: [llength $others] of [llength $paths] paths not bounded at $::bound ps, as [lindex $others 0]"
  }
  return [list [llength $paths] $worst $from_registers]
}

# reset ports to the synchronizers' clear pins
set clears [all_registers -async_pins]
foreach port {rst_n presetn} {
  lassign [check_bounds "$port to the clear pins" [get_ports $port] $clears] count worst
  if {$count == 0} {
    fault "no path from $port to a clear pin is timed"
    continue
  }
  lassign $worst slack start end
  puts "bound $mode $port: $count clear pins, worst slack $slack ps at $end"
}

# the crossings, each way: every path launched by one clock and captured by the other, the reset ports' among
# them; in shift mode pclk reaches no register and the mode has none
foreach {from to} {pclk clk clk pclk} {
  lassign [check_bounds "$from to $to" [get_clocks $from] [get_clocks $to]] count worst registers
  if {!$crossings} {
    if {$count > 0} {
      fault "$count paths from $from to $to are timed, where the mode has no crossing"
    } else {
      puts "bound $mode $from to $to: no path, as the mode has no crossing"
    }
    continue
  }
  if {$registers == 0} {
    fault "no path from a register of $from to $to is timed"
    continue
  }
  lassign $worst slack start end
  puts "bound $mode $from to $to: $count ends, $registers of them from registers, worst slack $slack ps from $start\
    to $end"
}

if {$faults} {
  puts "$faults faults"
  exit 1
}
puts "mode $mode: every path bounded at $bound ps"
