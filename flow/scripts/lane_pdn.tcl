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
# Two wider patterns were tried against the drop at tiles 3 and 5, which sit over two
# bump columns and not three. Doubled in each tile's own grid, the straps were cut at the
# tile edges and the channel's top row fell 200 mV in an IR trial. Doubled over the whole
# die (signoff-8), the detailed router began with 16,782 violations against 13,246, still
# had 64 after eight passes, and was killed for memory at 49 GB; with this band it
# peaked at 32 GB and ended with 5 (signoff-7).
set band [expr {$::env(LANE_EDGE_MARGIN) + 2 * $::env(TILE_SIDE) + $::env(LANE_CHANNEL)}]
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.48 -pitch 4.32 -offset 3.16 \
  -number_of_straps [expr {int(ceil(($band - 3.16) / 4.32))}]

# TILE PINS
# The tiles' M6 straps are their supply pins. pdngen's default V6 arrays are too dense
# for the deck, so the cuts get a wider pitch.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells kkr_tile -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
