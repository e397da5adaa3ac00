# extraction of the routed top as sign-off extracts it: couplings kept, and each straight piece of wire one
# resistor with its load at its ends. On a straight M7 run over a tile that piece is some 2 kOhm, and the slew at
# its far end reads up to 37% above the place-and-route extraction, which spreads the load along the wire (run
# C19: 355 ps against 258.5 ps at g_tile[3].u_tile/op_data[223]). Run by OpenROAD, since the place-and-route
# tool's own extraction gives the spread reading in either of its modes.
foreach lef $::env(FLOW_COUPLED_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_COUPLED_DEF)
# the cuts' resistance, per cut, from the platform's wire settings (kOhm there)
set settings [open $::env(FLOW_COUPLED_RC)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000}]
  }
}
close $settings
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_COUPLED_RULES)
write_spef $::env(FLOW_COUPLED_SPEF)
