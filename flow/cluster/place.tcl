read_db $build_dir/floorplan.odb
flow_read_liberty
read_liberty $tile_lib
set_dont_use $dont_use_cells
flow_read_sdc $design_sdc
flow_set_rc
set_wire_rc -signal -layer $signal_wire_layer
flow_hook place

# the top's cells spread over the strips and wide channels around the tiles
global_placement -density $place_density -timing_driven

# chains by the placed order; stitched ahead of timing-driven placement, their wires drew the hub's registers
# apart and the register block's read data missed by 164 ps
scan_stitch 8.64

# the wires between the hub and the far tiles run hundreds of microns, so slew and load are repaired
# before the placed timing means anything. The buffers that timing-driven placement left are removed first:
# it spreads them into the open margins, and a line from the port register to column 0 ran 1,450 um on them
# for 420 um between its ends.
remove_buffers

# a buffer at each port but the clocks, so that no port meets logic directly
flow_buffer_ports $port_buffer_cell

estimate_parasitics -placement
repair_design

# legal places, so that rows, halos and rails can be judged
detailed_placement
estimate_parasitics -placement
flow_report_timing place

check_stage place [concat \
  [check_legal_placement] \
  [check_constraints_cover] \
  [check_macro_placement $tile_orientations] \
  [check_supply_pins]]
flow_save place
