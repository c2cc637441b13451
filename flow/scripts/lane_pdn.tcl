# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# M7 runs over everything, tiles included, since the lane's signals barely cross the
# tiles. M8 and M9 are power only, each rail 1.6 um in every 5.2 um (31% of the layer).
define_pdn_grid -name lane -voltage_domains CORE
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.48 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid lane -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid lane -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid lane -layers {M1 M2}
# pdngen's default arrays break the deck's via spacing (V6 in the M2-M7 stacks, 237,281
# markers in lane-1, and V8), so those cuts get a wider pitch.
add_pdn_connect -grid lane -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}
add_pdn_connect -grid lane -layers {M8 M9} -cut_pitch 0.114

# DENSER M7 BESIDE THE KEEP-OUT
# Tiles 0 and 7 lose their nearest bumps to the keep-out, so the M7 pattern is doubled
# over the two western columns, filling the gaps of the pattern above. M8 stays as it
# is: at 1.6 um in 5.2 um it is near the most that the 1 um spacing of wide M8 allows.
set band [expr {$::env(LANE_EDGE_MARGIN) + 2 * $::env(TILE_SIDE) + $::env(LANE_CHANNEL)}]
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.48 -pitch 4.32 -offset 3.16 \
  -number_of_straps [expr {int(ceil(($band - 3.16) / 4.32))}]

# TILE PINS
# The tiles' M6 straps are their supply pins. Over every tile the M7 pattern is doubled
# as in the western band: in signoff-6 tiles 3 and 5, which sit over two bump columns
# and not three, had the worst drop at their pins (10.3 mV VDD, 10.8 mV VSS at virus
# power), and a trial with the doubled M7 over the tile rows took 1.1 and 2.1 mV off
# them. pdngen cuts the lane's M7 straps where a tile's grid has its own, and the halo
# reaches the die edge on each row's outer side, since a 3 um strip there cannot hold a
# strap. The lane's signals use little M7 over the tiles. pdngen's default V6 arrays are
# too dense for the deck, so the cuts get a wider pitch.
foreach {row instances halo} {
  north {u_tile_0 u_tile_1 u_tile_2 u_tile_3} {2 2 2 6}
  south {u_tile_4 u_tile_5 u_tile_6 u_tile_7} {2 6 2 2}
} {
  define_pdn_grid -name tiles_$row -voltage_domains CORE -macro -instances $instances -halo $halo
  add_pdn_stripe -grid tiles_$row -layer M7 -width 0.544 -spacing 0.48 -pitch 2.16 -offset 1.0
  add_pdn_connect -grid tiles_$row -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid tiles_$row -layers {M7 M8}
}
