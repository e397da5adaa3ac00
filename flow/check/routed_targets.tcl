# holds a routed block to the targets that sign-off does not measure; run by make tile-targets
set block_name $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
source flow/lib/common.tcl
source flow/$block_name/setup.tcl

# the sections below go by the level's top module, so that a grade's block of another name gets them too
if {$design_top ni {tct_tile tct_cluster}} {
  error "routed targets: no targets for $design_top"
}
set missed 0
proc target {name met detail} {
  if {$met} {
    puts "target $name met: $detail"
  } else {
    puts "target $name missed: $detail"
    incr ::missed
  }
}

# targets
set slvt_share_target 0.32
set macro_slack_target 50.0
set read_edges_target 5
set load_edges_target 6
set chain_target 6
set chain_length_target 1600

flow_open $stage 1
set block [ord::get_db_block]

# a case from tests/cases edits the design here, to show that the check fails on it
if {[info exists ::env(FLOW_CHECK_CASE)]} {
  source $::env(FLOW_CHECK_CASE)
}

# cell classes
proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}
proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# slvt share of the logic cells
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_physical $inst]} continue
  incr logic
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {$logic ? double($slvt) / $logic : 1.0}]
target slvt_share [expr {$logic > 0 && $share <= $slvt_share_target}] \
  "$slvt of $logic cells SLVT ([format %.2f [expr {100 * $share}]]%, at most [expr {100 * $slvt_share_target}]%)"

# register stages, counted on the netlist: data pins only, so the scan chain adds no path
proc comb_forward {net} {
  if {[info exists ::forward_memo($net)]} {
    return $::forward_memo($net)
  }
  set ::forward_memo($net) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend found [list pin $iterm]
    } elseif {[is_register $inst]} {
      if {$pin eq "D"} {
        lappend found [list register $inst]
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[comb_forward [$out getNet]]
        }
      }
    }
  }
  set ::forward_memo($net) [lsort -unique $found]
  return $::forward_memo($net)
}

proc comb_backward {net} {
  if {[info exists ::backward_memo($net)]} {
    return $::backward_memo($net)
  }
  set ::backward_memo($net) {}
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend found [list port [$port getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found [list pin $iterm]
    } elseif {[is_register $inst]} {
      lappend found [list register $inst]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[comb_backward [$input getNet]]
        }
      }
    }
  }
  set ::backward_memo($net) [lsort -unique $found]
  return $::backward_memo($net)
}

proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc register_input {inst} {
  set iterm [$inst findITerm D]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# register stages from a net to the first stage that holds a hit, or -1 within the limit; stop is a
# command prefix called with each reached item
proc stage_distance {net direction stop {limit 8}} {
  set frontier [list $net]
  set seen {}
  for {set level 1} {$level <= $limit} {incr level} {
    set next {}
    foreach from $frontier {
      set reached [expr {$direction eq "forward" ? [comb_forward $from] : [comb_backward $from]}]
      foreach item $reached {
        if {[{*}$stop $item]} {
          return $level
        }
        lassign $item kind object
        if {$kind eq "register" && ![dict exists $seen $object]} {
          dict set seen $object 1
          set onward [expr {$direction eq "forward" ? [register_output $object] : [register_input $object]}]
          if {$onward ne "NULL"} {
            lappend next $onward
          }
        }
      }
    }
    if {![llength $next]} {
      return -1
    }
    set frontier $next
  }
  return -1
}

proc is_array_edge {item} {
  lassign $item kind object
  return [expr {$kind eq "register" && [regexp {^u_array\.[ab]_edge_q} [$object getName]]}]
}
proc is_controller {item} {
  lassign $item kind object
  return [expr {$kind eq "register" && [regexp {^u_control\.} [$object getName]]}]
}
# a register counts as the tile input register when an operand input reaches its data pin
proc is_input_register {item} {
  lassign $item kind object
  if {$kind ne "register"} {
    return 0
  }
  foreach source [comb_backward [register_input $object]] {
    if {[lindex $source 0] eq "port" && [regexp {^op_(data|valid|head)} [lindex $source 1]]} {
      return 1
    }
  }
  return 0
}

proc macro_pins {master pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# worst over pins of a stage count; a pin that reaches no stop gives -1, which fails the target
proc worst_distance {pins direction stop} {
  set worst 0
  set where none
  foreach iterm $pins {
    set distance [stage_distance [$iterm getNet] $direction $stop]
    if {$distance < 0} {
      return [list -1 [pin_name $iterm]]
    }
    if {$distance > $worst} {
      set worst $distance
      set where [pin_name $iterm]
    }
  }
  return [list $worst $where]
}

if {$design_top eq "tct_tile"} {
  # read path: stages from the controller to the macro address, the macro, then to the array edge
  lassign [worst_distance [macro_pins fakeram_256x64 addr_in*] backward is_controller] address_stages address_pin
  lassign [worst_distance [macro_pins fakeram_256x64 rd_out*] forward is_array_edge] output_stages output_pin
  set read_edges [expr {$address_stages - 1 + 1 + $output_stages}]
  target read_path [expr {$address_stages > 0 && $output_stages > 0 && $read_edges <= $read_edges_target}] \
    "$read_edges edges from the read address register to the array edge register\
    ([expr {$address_stages - 1}] before the macro, worst at $address_pin, $output_stages after it, worst at $output_pin)"

  # load path inside the tile: from the tile input register to the macro capture of write data and enable;
  # the address comes from the line counter, a state register that a stage count can't place on the line
  set load_pins [concat [macro_pins fakeram_256x64 wd_in*] [macro_pins fakeram_256x64 we_in*]]
  lassign [worst_distance $load_pins backward is_input_register] tile_load_stages load_pin
  set tile_load_edges [expr {$tile_load_stages + 1}]
  # the top's stages come from the same count on the top's netlist
  set top_load_edges -1
  if {[info exists ::env(FLOW_TOP_LOAD_EDGES)] && [string is integer -strict $::env(FLOW_TOP_LOAD_EDGES)]} {
    set top_load_edges $::env(FLOW_TOP_LOAD_EDGES)
  }
  target load_path [expr {$tile_load_stages > 0 && $top_load_edges > 0 && $top_load_edges + $tile_load_edges <= $load_edges_target}] \
    "$tile_load_edges edges from the tile pins to the macro capture (worst at $load_pin), with $top_load_edges\
    of the top, [expr {$top_load_edges + $tile_load_edges}] in all"
}

if {$design_top eq "tct_cluster"} {
  # load path of the top: register stages from the operand port to each tile's operand pins
  proc is_tile_pin {item} {
    lassign $item kind object
    return [expr {$kind eq "pin" && [[[$object getInst] getMaster] getName] eq "tct_tile" && \
      [string match op_data* [[$object getMTerm] getName]]}]
  }
  set worst 0
  set where none
  foreach port [$block getBTerms] {
    if {![string match op_data* [$port getName]]} continue
    # the pin is reached one level past the last register
    set distance [expr {[stage_distance [$port getNet] forward is_tile_pin] - 1}]
    if {$distance <= 0} {
      set worst -1
      set where [$port getName]
      break
    }
    if {$distance > $worst} {
      set worst $distance
      set where [$port getName]
    }
  }
  target top_load_path [expr {$worst > 0}] "$worst edges from the operand port to the tile pins (worst from $where)"
  puts "top load edges $worst"
}

# scan chains, traced from each scan input to its scan output through the buffers and inverters of repair, which
# may sit deep in the fanout tree of a functional net
proc chain_step {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ports [$port getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [register_output $inst]
      }
    }
  }
  return [list $flops $ports]
}

# the top's chains run through the tiles, so only the tile's chains are traced here
if {$design_top eq "tct_tile"} {
  set scan_total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_total
    }
  }
  set chained {}
  set chains_found 0
  set chain_index 0
  while {[$block findBTerm "$scan_in\[$chain_index\]"] ne "NULL"} {
    set net [[$block findBTerm "$scan_in\[$chain_index\]"] getNet]
    set length 0
    set ended 0
    set stop ""
    while {$length <= $scan_total} {
      lassign [chain_step $net] flops ports
      if {[llength $flops] == 0} {
        set ended [expr {"$scan_out\[$chain_index\]" in $ports}]
        break
      }
      set found [lindex $flops 0]
      if {[llength $flops] > 1 || [dict exists $chained $found]} {
        set stop ", stopped at [llength $flops] next flops: [lmap flop [lrange $flops 0 2] {$flop getName}]"
        break
      }
      incr length
      dict set chained $found $chain_index
      set net [register_output $found]
    }
    incr chains_found $ended
    target chain_$chain_index [expr {$ended && $length > 0 && $length <= $chain_length_target}] \
      "$length flops from $scan_in\[$chain_index\] to $scan_out\[$chain_index\],\
      [expr {$ended ? "ending at the port" : "ending short of it"}]$stop"
    incr chain_index
  }
  target chain_count [expr {$chains_found == $chain_target && $chain_index == $chain_target}] \
    "$chains_found complete chains of $chain_index scan inputs"
  target chain_cover [expr {[dict size $chained] == $scan_total}] "[dict size $chained] of $scan_total scan flops in chains"
}

# functional setup slack at every macro input, slow corner, extracted wires
if {$design_top eq "tct_tile"} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  if {[info exists ::env(FLOW_CHECK_TIMING_CASE)]} {
    source $::env(FLOW_CHECK_TIMING_CASE)
  }
  set worst_slack 1e30
  set worst_pin none
  set unconstrained {}
  set pins 0
  foreach iterm [concat [macro_pins fakeram_256x64 *_in*] [macro_pins fakeram_256x128 *_in*]] {
    incr pins
    set pin [get_pins [pin_name $iterm]]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} {
      lappend unconstrained [pin_name $iterm]
      continue
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin [pin_name $iterm]
    }
  }
  target macro_input_slack [expr {$pins > 0 && $worst_slack >= $macro_slack_target}] \
    "worst setup slack [format %.1f $worst_slack] ps at $worst_pin over $pins macro input pins, at least $macro_slack_target ps"
  target macro_input_constrained [expr {$pins > 0 && [llength $unconstrained] == 0}] \
    "[llength $unconstrained] of $pins macro input pins without a timed path [lrange $unconstrained 0 3]"
}

puts "$missed targets missed"
exit [expr {$missed > 0}]
