# Finishing targets of the spare-cell revision

# Read those of drop and power recovery first
source [file join [file dirname [info script]] .. l2_power finish.tcl]
