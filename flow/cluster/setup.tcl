# settings of the layout tool's own come from the tool include, as hooks that the stages call by name
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
proc flow_hook {name} {
  if {![llength [info commands ::flow_hook_$name]]} {
    return 0
  }
  ::flow_hook_$name
  return 1
}

# design
set design_top tct_cluster
set design_sdc constraints/cluster/func.sdc
set design_modes {func constraints/cluster/func.sdc mbist constraints/cluster/mbist.sdc shift constraints/cluster/shift.sdc}
set cell_vts {R L}
set macro_masters {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}

# hardened tile: abstract and slow-corner timing view, written from the tile's database
set tile_master tct_tile
set tile_views $build_dir/tile
set tile_lef $tile_views/tct_tile.lef
set tile_lib $tile_views/tct_tile_ss.lib
set tile_count 8
set tile_orientations {R0 MY}
set mirror_gain 10.0

# floorplan: a 3 by 3 grid of tiles without its north-east cell, which is notched out of the outline. The north
# margin is 45 um, not 30: the h-strip grows by two thirds of it, to 25 um, because at 15 um the broadcast, the
# column 2 head and its pair to the merge overflowed the strip's m2, m4 and m6 by up to 391%.
set tile_channel 10.0
set broadcast_channel 12.0
set channel_limit 12.0
set margin_west 4.0
set margin_south 24.0
set margin_east 30.0
set margin_north 45.0
set tile_halo 1.08
set row_min_width 14.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins: operand stream on the notch's south edge, results on its west edge, clock and reset at its corner
set notch_south_layer M5
set notch_west_layer M4
set south_layers {M3 M5}
set corner_keepout 2.0
set apb_pin_span 100.0

# hub registers placed before the cells: the port register's band along the notch, the reset synchronizer's box
# at its corner, the register block's reach into the v-strip, the room kept free beside each register as a share
# of its width, and the widths that map registers to their pins
set port_band 4.32
set reset_box 4.32
set line_bits 256
set port_slices 16
set word_bits 128
set output_slice_bits 16
set regs_reach 20.0
set register_room 1.0

# spans in which the words of the south and middle tiles of columns 0 and 1 climb over the tiles, from a tile's
# west edge, clear of the operand pins (26 to 54 um) and the result pins (63 to 86 um)
set landing_span_south {2.0 26.0}
set landing_span_middle {90.0 114.0}

# power grid: rails in the top's rows, m7 straps over the tiles and strips, m8 and m9 mesh from the bumps
set rail_width 0.018
set strap_m7 {-width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0}
set bump_pitch 45.0

# with the tiles' own power counted (89.6 mW each, sign-off run cluster-full3) a mesh of 1.6 um straps at the bump
# pitch dropped 7.1% on VDD and 7.4% on VSS, and 2 um straps every 9 um 3.59% and 3.53% (cluster-full4). M8 and M9
# straps may be 2 um wide at most, 1 um apart; each supply gets one every seventh of a bump pitch (6.43 um), the
# densest that keeps both supplies' bumps on their straps (a VSS bump lies half a bump pitch, three and a half
# straps, from a VDD one), and the bumps stay on their 45 um grid
set mesh_pitch [expr {$bump_pitch / 7}]
set mesh_width 2.0

# the top's analysis draws each tile's current at the middle of each of its m6 supply straps, that is on the
# tile's vertical centre line: each supply gets an m7 strap there, unless a regular strap of it lies within
# centre_strap_reach. On run C19's layout with one source point a bump, this took the drop from 3.59% to 2.78%
# on VDD, and with the mesh above to 2.23% (grid experiments E2 and E3, runs/cluster_supply_and_slew.rst)
set centre_strap_reach 0.7
set cut_pitch_m6_m7 0.078

# v6 cuts of the rails' stacks, which broke the spacing of 45 nm 52,868 times in the sign-off run cluster-full2
set thinned_cut_layer V6
set thinned_cut_spacing 0.046
set cut_pitch_m8_m9 0.114

# routing: signals up to m7, which alone crosses the tiles; m8 and m9 carry power only
set min_routing_layer M2
set max_routing_layer M7
set top_supply_layer M9

# scan: the top's own four chains follow the tiles' 48, which pass straight through
set scan_chains 4
set scan_first_chain 48
set scan_chain_limit 1600
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_sync_first_stage {sync.*stage\\?\[0\\?\]}
set scan_end_avoid {^u_apb_slave\.}

# placement; the top's long runs lie on m6 and m7, so its wires are estimated on m6 (11.9 ohm/um) and not at the
# platform's signal average (32 ohm/um), which put a repeater every 50 um or so on the broadcast and filled the
# broadcast channel with them
set place_density 0.60
set signal_wire_layer M6
set port_buffer_cell BUFx2_ASAP7_75t_R

# clock tree: priced on m7, the only layer over the tiles, and balanced to each tile's own insertion delay
set clock_wire_layer M7
set clock_max_skew 30

# the tree's strong cells and long steps: with BUFx4 to BUFx12 at the default distance the tree took 29 levels,
# the tiles' pins 737 ps and the top's registers 1,046 ps on average, which left the reset ports' bound of one
# cycle no room; these gave 19 levels, 484 and 756 ps
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_buffer_distance 120
set hold_margin 10
set repair_corners {SS FF}
set repair_max_fanout 64

# routing stage; m8 and m9 get the extraction rules' resistance, which the platform leaves out. Global routing
# keeps back a tenth of m4 to m7 only: with a quarter kept back the broadcast channel stayed a few gcells over
set clock_min_routing_layer M4
set routing_adjustment {M2-M3 0.25 M4-M7 0.10}
set route_slew_margin 10

# hold after global routing: at a margin of 0 the repair also padded ends that already met, 3,308 buffers that
# overflowed the global route again; just under 0 it leaves those, and the ends met hold by 0.4 ps (run C9)
set route_hold_margin -1

# the routed top's last hold misses on extracted wires, repaired to this margin
set eco_hold_margin 5

# nets within this share (%) of the slew limit on the coupled extraction get free tracks on the layer over the
# tiles; the report reads this many of the worst pins in each scene
set spacing_slew_margin 15
set spacing_layer M7
set spacing_report_count 400
set layer_resistance {M8 8.4e-3 M9 8.9e-3}
set fill_cells {}
foreach vt $cell_vts {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
