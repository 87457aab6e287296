add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 straps over the whole die, 1.0 um apart as wide wires on those layers need
# the spine's cell rails reach them through thin M5 straps, since M8 runs parallel to the rails.
define_pdn_grid -name engine -voltage_domains CORE
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch {0.114 0.114}

# the partitions' supply pins are their M6 straps, joined to the M9 straps by stacked vias.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dof_stripe
add_pdn_connect -grid partitions -layers {M6 M9}
