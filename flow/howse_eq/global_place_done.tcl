# After global placement: the notch, then the spares

source [file join [file dirname [info script]] notch_clear.tcl]
source $::env(SPARES_TCL)
