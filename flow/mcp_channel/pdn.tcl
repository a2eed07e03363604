add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps are the block pins
# VDD straps sit at the die centre plus whole pitches and VSS straps half a pitch away, so the set is
# symmetric about the vertical centre line and the mirrored copies keep VDD over VDD. The pattern starts
# with whichever rail fits first at the left edge of the core.
set first_vdd [expr {$centre - floor(($centre - $core_left - $m7_width / 2) / $m7_pitch) * $m7_pitch}]
set first_vss [expr {$first_vdd - $m7_pitch / 2}]
if {$first_vss - $m7_width / 2 >= $core_left} {
  set first_rail GROUND
  set first_strap $first_vss
} else {
  set first_rail POWER
  set first_strap $first_vdd
}

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with $first_rail
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$first_strap - $core_left}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files
# each draws about 6.5 mW through its M4 straps, which the core straps alone cannot carry
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width $register_file_m5_width -spacing [expr {$register_file_m5_pitch / 2 - $register_file_m5_width}] \
  -pitch $register_file_m5_pitch -offset 0.3
add_pdn_stripe -grid register_files -layer M6 -width $register_file_m6_width \
  -spacing [expr {$register_file_m6_pitch / 2 - $register_file_m6_width}] -pitch $register_file_m6_pitch -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
