# Clock tree targets of drop and power recovery

# Read those of the derivative first
source [file join [file dirname [info script]] .. l2 cts.tcl]

# Macro clock gate
# The gate drives the macro buffer, about 1.2 fF, so the smallest drive serves, and it stays the cell of the
# clock gate wrapper, which the simulation models know.
set cts_macro_gate ICGx1_ASAP7_75t_L

# Long branches of the ctrl_clk tree
# A branch with one load beyond 70 um gets a repeater halfway.
set cts_split_branch {ctrl_clk 70 BUFx12f_ASAP7_75t_SL}
