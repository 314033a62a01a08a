# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the core origin, which pdngen counts its offsets from
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc grid_offset {centre origin pitch} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  if {$offset < 0} { set offset [expr {$offset + $pitch}] }
  return [format %.3f $offset]
}

# Bump lattice of the sign-off power sources, in die coordinates: rows at 10 um modulo 40 um for both rails,
# VDD columns at 9.28 um and VSS columns at 6.08 um modulo 20 um.
# Every bump must sit on an M8 and M9 crossing of its own rail. A bump between M8 straps sends its whole
# current along M9, which has 0.25 ohm/um at 1.6 um width.
set bump_row 10.0
set bump_column_vdd 9.28
set bump_column_vss 6.08
set bump_half 0.8

# Rails, and M5/M6 straps for the top's own cells
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
# M6 pairs every 5.56 um from 0.334 um above the die's south edge, which keeps every pair at least
# 2.4 um off both spine edges and puts one pair in each lane strip. At run 33's 5.4 um pitch a pair lay on
# the south partitions' spine edge, its VSS strap 7 nm inside the partitions, and the top's M5 straps
# ran down to it through their pin band; no offset at 5.4 um clears both spine edges by 1 um and keeps
# a pair in the south lane strip.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.56 -offset 0.208

# M7 straps down to the partitions' M6 pins, as routed in run 32. Straps of 0.288 um at 5.4 um ran past
# the banks' pin edges, and the detailed router then found no path from those pins over the banks (DRT-0255).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 pairs astride every bump row, VDD below and VSS above; 1.8 um keeps under the layer's 2 um maximum width
set m8_width 1.8
set m8_gap 1.0
set m8_pitch 8.0
set vdd_m8 [expr {$bump_row - $m8_gap / 2 - $m8_width / 2}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_gap -pitch $m8_pitch \
  -offset [grid_offset $vdd_m8 $core_y $m8_pitch] -starts_with POWER

# M9 straps of 1.8 um, under the deck's 2 um maximum width (M9.W.5): VSS and VDD pairs every third of the
# 20 um bump period, each strap centred on its rail's bump column in every third pair, so that every bump
# sits on a strap of its own rail. The pitch of 6.667 um gains 0.001 um a period, 0.03 um over the die,
# which a strap 0.1 um wider than the bump on each side absorbs. pdngen counts a strap's offset to its
# centre. One call serves, because pdngen dropped the straps of a second call on the same layer.
set m9_width 1.8
set m9_pitch 6.667
set m9_gap [expr {$bump_column_vdd - $bump_column_vss - $m9_width}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_gap -pitch $m9_pitch \
  -offset [grid_offset $bump_column_vss $core_x $m9_pitch] -starts_with GROUND

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default V6 cuts stand closer than the deck allows, and M8 to M9 needs 0.114 um, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins joined by the M7 straps above them. The top grid keeps 1 um off the
# spine edge of each partition, where the partition's M5 pins lie in its core margin (run 33 routed
# the top's M5 up to the south partitions' spine edge and shorted VDD to signal pins there), and
# reaches the lane edge, where the rows of the lane port buffers need it. pdngen reads the halo in the
# partition's own frame (left, bottom, right, top), and the spine edge is its bottom in both rows.
define_pdn_grid -name partitions -macro -cells rxss_chain -voltage_domains CORE -halo {1 1 1 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Banks: M4 supply pins strapped on M5
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
