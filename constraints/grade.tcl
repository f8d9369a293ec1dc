# Long-life grade

# Find the kit's Liberty views
if {[info exists ::env(PLATFORM_DIR)]} {
  set grade_kit $::env(PLATFORM_DIR)
} else {
  set grade_kit $::env(FLOW_HOME)/platforms/asap7
}
set grade_views [glob -nocomplain -tails -directory $grade_kit/lib/NLDM *.lib *.lib.gz]
if {![llength $grade_views]} {
  error "grade: no Liberty views in $grade_kit/lib/NLDM"
}

# Choose aged or unaged timing
# GRADE_AGED = 0 drops the end-of-life share and is used only for the unaged hold report.
set grade_aged 1
if {[info exists ::env(GRADE_AGED)]} {
  set grade_aged $::env(GRADE_AGED)
}
if {[info exists ::GRADE_AGED]} {
  set grade_aged $::GRADE_AGED
}
set grade_end_of_life [expr {$grade_aged ? 1.05 : 1.0}]

# Derate cells and nets
# The kit's Liberty carries no variation of its own, so these derates only add to it.
set_timing_derate -late -cell_delay [expr {1.05 * $grade_end_of_life}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Derate macros that have only a typical view
# The kit names its corner views *_SS_*, *_TT_* and *_FF_*. A macro view without a corner in its name was
# characterized at typical conditions only, so it gets 10% of variation in place of the cells' 5%.
foreach view $grade_views {
  if {[regexp {_(SS|TT|FF)_} $view]} {
    continue
  }
  set macro [lindex [split $view .] 0]
  set macro_cells [get_lib_cells -quiet */$macro]
  if {![llength $macro_cells]} {
    continue
  }
  set_timing_derate -late -cell_delay [expr {1.10 * $grade_end_of_life}] $macro_cells
  set_timing_derate -early -cell_delay 0.90 $macro_cells
}
