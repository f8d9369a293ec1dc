# The kit's via resistance on the technology's cut layers
#
# The technology LEF gives the cuts no resistance, so an extraction would take every via as a short. The
# sign-off's extraction gives each cut the resistance of the kit's RC script, which states it in kilohms, the
# Liberty's unit; the database takes ohms. Every extraction whose figures judge or report timing sources this
# file after the technology is read and before it extracts.

proc set_kit_via_resistance {rc_file} {
  set rc_in [open $rc_file]
  set rc_text [read $rc_in]
  close $rc_in
  set cuts 0
  foreach {line cut kilohms} [regexp -all -inline -line \
      {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $rc_text] {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      error "via resistance: $rc_file names cut layer $cut, which the technology does not have"
    }
    $layer setResistance [expr {1000.0 * $kilohms}]
    puts [format "via resistance: %s at %.2f ohm a cut" $cut [expr {1000.0 * $kilohms}]]
    incr cuts
  }
  if {$cuts == 0} {
    error "via resistance: none found in $rc_file"
  }
}
