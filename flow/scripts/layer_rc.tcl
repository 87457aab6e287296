# M6 and M7 as the sign-off reads them
# the sign-off's extraction rules hold the minimum width alone and read every wire at its
# resistance. The capacitance is the sign-off's mean over the clock trunk, whose spacing keeps
# neighbours off; wires among neighbours on these layers read about 0.14 fF/um there.
set_layer_rc -layer M6 -resistance 11.88e-3 -capacitance 0.113
set_layer_rc -layer M7 -resistance 12.51e-3 -capacitance 0.113
