# the layout tool's own settings for the stages of release 1.1's ECO, on top of those of the release's stages
source tools/pnr_hooks.tcl

# the ECO's repair works on a few hundred cells, where area counts for little: let it spend area on slack
proc flow_hook_eco1_repair {} {
  set_opt_config -area_per_period 20 -effort high
}
