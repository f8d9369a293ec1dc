# Finishing targets of drop recovery

# Read those of the derivative first
source [file join [file dirname [info script]] .. l2 finish.tcl]
