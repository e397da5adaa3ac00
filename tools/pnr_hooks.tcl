# the layout tool's own settings, outside OpenROAD's commands; flow/cluster/setup.tcl sources this file from
# FLOW_HOOKS and each stage calls its hook by name

# kept in the database from placement on. laypnr cures nets that switching neighbours could throw (inputs of the
# tiles, wires over them) against limits tighter than Liberty's, 192 ps for 320 at the tiles' pins, which no
# sign-off check asks for: at the top that doubled the repeaters (9,676 for 5,030) and crowded the broadcast
# channel with them
proc flow_hook_place {} {
  set_signoff_parts -noise_cures 0
}
