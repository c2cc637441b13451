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

# DENSER M7
# The M7 pattern is doubled over the whole die, filling the gaps of the pattern above. It
# began over the two western columns, where tiles 0 and 7 lose their nearest bumps to the
# keep-out. In signoff-6 tiles 3 and 5, which sit over two bump columns and not three, then
# had the worst drop at their pins (10.3 mV VDD at virus power). In an IR trial on hs-1's
# placed lane the doubled pattern over the whole die took that to 9.0 and 8.8 mV. Doubling
# it only over the tiles, in the tiles' own grids, cut the lane's straps at the tile edges
# and left the channel's top row 200 mV down. M8 stays as it is: at 1.6 um in 5.2 um it is
# near the most that the 1 um spacing of wide M8 allows.
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.48 -pitch 4.32 -offset 3.16

# TILE PINS
# The tiles' M6 straps are their supply pins. pdngen's default V6 arrays are too dense
# for the deck, so the cuts get a wider pitch.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells kkr_tile -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
