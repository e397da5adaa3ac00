# the layout tool's own settings, outside OpenROAD's commands; flow/cluster/setup.tcl sources this file from
# FLOW_HOOKS and each stage calls its hook by name

# kept in the database from placement on. laypnr cures nets that switching neighbours could throw (inputs of the
# tiles, wires over them) against limits tighter than Liberty's, 192 ps for 320 at the tiles' pins, which no
# sign-off check asks for: at the top that doubled the repeaters (9,676 for 5,030) and crowded the broadcast
# channel with them
proc flow_hook_place {} {
  set_signoff_parts -noise_cures 0
}

# the routed top's hold round: ends that meet the margin keep what they have, since padding them all took thousands
# of buffers
proc flow_hook_eco_hold {} {
  repair_timing -hold -hold_margin $::eco_hold_margin -hold_missed_only
}
