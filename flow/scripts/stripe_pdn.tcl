add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, M5 and M6 straps; the M6 straps are the partition's supply pins
# M5 straps every 2.7 um keep the rails' runs short. At 5.4 um the clock root's rows below the
# pin edge dropped 1.19% with the supply ideal at the M6 pins, over the partition's 1%.
define_pdn_grid -name stripe -voltage_domains CORE -pins M6
add_pdn_stripe -grid stripe -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stripe -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid stripe -layers {M1 M2}
add_pdn_connect -grid stripe -layers {M2 M5}
add_pdn_connect -grid stripe -layers {M5 M6}

# the memories' supply pins are M4 stripes, which the M5 straps cross over the macros.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
