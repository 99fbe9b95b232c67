# Power grid of rtm
#
# Rails on M1 and M2 rise to M5 and M6 straps, then to M7 straps that stand between
# the top-level bands, and to the M8/M9 mesh. The M9 straps are the block's supply
# pins. Over the macros, M5 straps join their M4 rails to the M6 straps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 offset puts the last pair, VSS included, at the core's east edge, where the port
# buffers stand. At 0.6 the last VSS strap did not fit, and those buffers drew their ground
# current through 2 um of M1 and M2 rail.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
# M6 carries the east-west buses over the tiers, so its straps stand 12.96 um apart
# (a third of the platform's density); M8 above spreads the current.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 12.96 -offset 0.6

# Each band period has one M7 pair, VDD then VSS, 0.5 um east of its band. The pair is kept
# narrow so that the last one still fits between the east band and the core's edge, and one
# more pair stands in the west margin ahead of the first band. With a wider pair the east
# edge had no VSS strap on M7 within 9 um, and its cells drew their ground current through
# M6 and M5 from there.
set m7_width 0.544
set m7_spacing 0.5
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_offset [expr {$band_start + $band_width + 0.5 + $m7_width / 2 - $core_lx}]
while {$m7_offset > $band_pitch} {
  set m7_offset [expr {$m7_offset - $band_pitch}]
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_pitch -offset $m7_offset
set west_offset [expr {($band_start - $core_lx - $m7_pair + $m7_width) / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_pitch -offset $west_offset \
  -number_of_straps 1
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.2 -pitch $band_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.2 -pitch $band_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
define_pdn_grid -macro -name sram -cells {fakeram.*}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
