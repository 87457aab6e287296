# M6 and M7 as the sign-off reads them
# the sign-off's extraction rules hold the minimum width alone and read every wire at its
# resistance. Its capacitance is that of a wire among neighbours, about 0.14 fF/um on these layers.
# The spaced clock trunk reads 0.113 fF/um there, so its estimate before routing is about a quarter
# slow. That delay is common to every sink of the trunk and moves no skew.
set_layer_rc -layer M6 -resistance 11.88e-3 -capacitance 0.14
set_layer_rc -layer M7 -resistance 12.51e-3 -capacitance 0.14
