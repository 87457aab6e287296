add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A mesh in which each layer only crosses the next, so that no via stands in a stack and no
# pad is wider than the strap it sits on. M6 and M7 keep to 0.640 um at most, M8 and M9 to 2 um.
define_pdn_grid -name engine -voltage_domains CORE

# cell rails and spine straps
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# M7 straps over the whole die, where the partitions' M6 pins cross them
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 0.5

# M8 and M9 straps, 1.0 um apart as wide wires on those layers need
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0

# Every connection gets a cut pitch, because the default arrays above M5 put V6 cuts 34 nm
# apart (45 nm is the rule) and V8 cuts closer than the streamed layout allows.
add_pdn_connect -grid engine -layers {M1 M2} -cut_pitch 0.036
add_pdn_connect -grid engine -layers {M2 M5} -cut_pitch 0.058
add_pdn_connect -grid engine -layers {M5 M6} -cut_pitch {0.058 0.322}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid engine -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# partitions' supply pins
# Their M6 straps join the top at every crossing with an M7 strap of the same net.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dof_stripe
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
