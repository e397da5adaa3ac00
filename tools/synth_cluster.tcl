# gatesyn script for the top alone: gatesyn tools/synth_cluster.tcl TOP SDC OUT_DIR THREADS TILE_LIB RTL_FILES..
# TILE_LIB is the hardened tile's slow-corner Liberty view, or "none" before one exists
lassign $argv top sdc out_dir threads tile_lib
set rtl_files [lrange $argv 5 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# slow corner cells: RVT and LVT only, as in the tile
foreach tag {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}

# the tile's own view last: the first library sets the units
if {$tile_lib ne "none"} {
  read_liberty $tile_lib
}

# the reset synchronizers keep their asynchronous clear (DFFASRHQN), every other register is a plain
# positive-edge flop that scan swaps later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# the tile is hardened apart: only its ports are read here
read_rtl -top $top -blackbox tct_tile {*}$rtl_files
link_design $top

# a mode file may source shared constraints from another folder; SYNTH_SDC_DIRS names such folders
set sdc_dirs [list -read_dir /opt/signoff]
if {[info exists ::env(SYNTH_SDC_DIRS)]} {
  foreach dir $::env(SYNTH_SDC_DIRS) {
    lappend sdc_dirs -read_dir $dir
  }
}
read_sdc {*}$sdc_dirs $sdc

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
