# Top timing session

# Load a routed top at one corner: the LEFs, the Liberty files that a list names (the kit's
# cells as sign-off reads them and the macros' views), and the DEF.
proc load_top_corner {corner liberty_list def} {
  global platform macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef [lindex $macro 2]
  }
  define_corners $corner
  set handle [open $liberty_list]
  foreach file [split [string trim [read $handle]] \n] {
    read_liberty -corner $corner $file
  }
  close $handle
  read_def $def
}
