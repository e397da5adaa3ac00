# gatesyn tools/synth.tcl TOP SDC OUT_DIR THREADS RTL_FILES..
lassign $argv top sdc out_dir threads
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# slow corner cells: RVT and LVT only, so the SLVT share stays free for repair after placement
foreach vt {R L} {
  set tag [dict get {R RVT L LVT} $vt]
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}

# macros last: the first library sets the units
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# barred cells: the fractional drives crowd the rows; DFFHQx4 has no scan twin, and scan flops, latches and
# negative-edge flops are not inferred here (scan flops are swapped in after the floorplan); flops with an
# asynchronous clear are left for the reset synchronizers, which are not scanned; the clock gates are
# instantiated, never inferred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*}

# registers pair by name with the rtl and hold the true value, so equivalence and the rtl checks follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

read_rtl -top $top {*}$rtl_files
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
