# sessions of the stages after placement: every mode at every corner, the tile timed by its view of that corner

proc cluster_read_liberty {corners} {
  flow_read_liberty $corners
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $::tile_views/${::tile_master}_[string tolower $corner].lib
  }
}

# each mode's constraints into that mode; the first mode takes the scenes of define_corners, the others get a
# scene for each corner with the cell libraries and the tile view of that corner. Called again behind the tree,
# it reads the constraints anew.
proc cluster_read_modes {corners} {
  set first [lindex $::design_modes 0]
  foreach {mode file} $::design_modes {
    set_mode $mode
    flow_read_sdc $file
    if {[info exists ::cluster_mode_scenes($mode)]} continue
    set ::cluster_mode_scenes($mode) {}
    if {$mode eq $first && [llength $corners] > 1} continue
    foreach corner $corners {
      set scene [expr {$mode eq $first ? $corner : "${mode}_$corner"}]
      set libraries [lmap lib [get_libs *_${corner}_*] {get_name $lib}]
      lappend libraries ${::tile_master}_[string tolower $corner]
      define_scene $scene -mode $mode -liberty $libraries
      lappend ::cluster_mode_scenes($mode) $scene
    }
  }
  set_mode $first
}

proc cluster_open {stage tree_built corners} {
  set ::clock_tree_built $tree_built
  read_db $::build_dir/$stage.odb
  cluster_read_liberty $corners
  set_dont_use $::dont_use_cells
  cluster_read_modes $corners
  flow_set_rc
  set_wire_rc -signal -layer $::signal_wire_layer
}

# the mode and test nets are constant in every mode, so the timer gives them no transition and repair passes over
# them; their slew and load are repaired with the case analysis lifted in every mode, then the constraints are
# read again. A fanout limit for the repair alone splits the scan enable's wide branches: one BUFx24 drove 276 pins
# of column 2's head at 0.42 ns of slew on extracted wires after repair on the estimates had left it
proc cluster_repair_constant_nets {corners args} {
  set_max_fanout $::repair_max_fanout [current_design]
  foreach {mode file} $::design_modes {
    set_mode $mode
    flow_free_case_ports
  }
  set_mode [lindex $::design_modes 0]
  repair_design {*}$args
  cluster_read_modes $corners
}
