add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the lane's supply pins. M5 straps at 5.4 um
# left cells beside the delay memories 4.6 mV (0.73%) below the supply, against the lane's 0.5%.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $lane_strap_pitch -offset $lane_strap_offset
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The narrow memories get M5 straps of their own across their M4 supply bars, up to the lane's M6 straps. At the
# lane's 5.4 um pitch such a memory met one or two straps, and the drop at the 64x64 delay memories read 1.8%
# against the lane's 0.5%. The lane's straps come to within 0.5 um of them. The banks' M4 bars meet the M5
# straps that cross them, and the rest of their M5 stays free for bank data.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $narrow_memories \
  -halo [lrepeat 4 $memory_strap_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.5 1.5 1.5 1.5} -default
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# The M5 straps run to the south edge among the pins. pdngen left one strap's end 53 nm past a pin's end and
# 48 nm beside it, 0.5 nm short of the 72 nm that the LEF asks next to a wide wire, so such ends are cut back.
puts "strap ends cut: [cut_strap_ends {M5 M6}]"
