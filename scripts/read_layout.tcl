# Layout for the checks

set kit_dir $::env(PLATFORM_DIR)

# Read the technology, cells and macros
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set check_macros {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
foreach macro $check_macros {
  read_lef $kit_dir/lef/$macro.lef
}

# Read the cell views of one corner
# Every flavour is read, because repair may have swapped cells to any of them.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  foreach view [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*]] {
    if {![regexp {SRAM|FAKE|_250407} $view]} {
      read_liberty $view
    }
  }
  foreach macro $check_macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
}

read_def $::env(CHECK_DEF)
