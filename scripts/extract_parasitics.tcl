# Parasitics of a routed layout

source [file dirname [info script]]/read_layout.tcl

# Give the cuts the kit's via resistance where the check asks for it
# The technology LEF has none, so without this every via is a short. The kit's RC script gives each cut layer's
# resistance in kilohms, the Liberty's unit, and the database takes ohms.
if {[info exists ::env(CHECK_VIA_RC)] && $::env(CHECK_VIA_RC) eq "1"} {
  set rc_file $kit_dir/setRC.tcl
  set rc_in [open $rc_file]
  set rc_text [read $rc_in]
  close $rc_in
  set cuts 0
  foreach {line cut kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $rc_text] {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      error "parasitics: $rc_file names cut layer $cut, which the technology does not have"
    }
    $layer setResistance [expr {1000.0 * $kilohms}]
    puts [format "parasitics: %s at %.2f ohm a cut" $cut [expr {1000.0 * $kilohms}]]
    incr cuts
  }
  if {$cuts == 0} {
    error "parasitics: no via resistance found in $rc_file"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
puts "parasitics: wrote $::env(CHECK_SPEF)"
