source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

# faults
set macro_halo 10
set signal_layers met1-met5
