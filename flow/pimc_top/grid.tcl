# pimc_top supply grid
#
# Rails on M1 and M2, M5 straps in the band and the strips, M6 and M7 straps
# over the whole block, and the M8 and M9 mesh that the bumps feed. M6 and M7
# are also the top's signal layers: their straps take a tenth of M6 and a
# fifth of M7. Every connection from M5 up steps one layer at a time, so that
# no via stack leaves an M6 or M7 pad wider than those layers allow.
#
# The M6 pairs lie every 10.56 um, one pair on the channels' middle row, where
# each channel's M5 supply pins meet the grid nearest their middle. At that
# pitch the channels' north and south edges, 89.64 um from the middle, fall
# halfway between two pairs, so that no strap covers the rows of channel pins
# that the top's wires reach from above. The M7 and M8 pairs lie every 5 um,
# one M8 pair over the middle M6 pair, so that the current of the middle row
# reaches M8 through many short stacks.

set channel_middle [expr {$south_strip + $channel_height / 2}]
set m6_width 0.576
set m6_spacing 0.144
set m6_pitch 10.56
# Offset from the core's south edge of the centre line of the first strap, a
# VSS one: the VDD strap above it then covers the channels' middle row
set m6_offset [expr {fmod($channel_middle - $core_margin - $m6_spacing / 2 - $m6_width, $m6_pitch)}]

# M8 straps under 1 um wide, which may stand 0.5 um apart, so that one pair
# lies over the middle M6 pair, each strap over the M6 strap of its net
set m8_width 0.96
set m8_spacing 0.5
set m8_offset [expr {fmod($channel_middle - $core_margin - $m8_spacing / 2 - $m8_width / 2, 5.0)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch 5.0 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each channel's M5 supply pins to the M6 straps over it
define_pdn_grid -name channels -macro -cells pimc_channel -voltage_domains CORE
add_pdn_connect -grid channels -layers {M5 M6}

# Join the SRAMs' M4 supply bars to the straps above them
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}
pdngen
