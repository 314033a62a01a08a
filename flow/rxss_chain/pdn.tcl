# Partition power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the M5 strap pairs evenly over the core, the first and last flush with its edges,
# at no more than 5.4 um, so that no cell is farther than half a pitch from a strap of each net.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / 1000.0}]
set strap_width 0.12
set strap_spacing 0.072
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pitch_count [expr {int(ceil($core_width / 5.4))}]
set strap_pitch [expr {floor(($core_width - $pair_width) / $pitch_count / 0.048) * 0.048}]
set strap_offset [expr {floor(($core_width - $pitch_count * $strap_pitch - $pair_width) / 2 / 0.012) * 0.012}]
puts [format "pdn: %d M5 strap pairs at %.3f um, first at %.3f um" [expr {$pitch_count + 1}] $strap_pitch $strap_offset]

# Rails on M1 and M2, straps on M5, supply pins on M6 for the top to reach from above
define_pdn_grid -name partition -voltage_domains CORE -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}
