# the SLVT share after the repair at global route
source [file join [file dirname [info script]] vt_cap.tcl]
