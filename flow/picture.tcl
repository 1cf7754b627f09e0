# Layout picture

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}

# Read the technology, the cells and the macros' abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw the cells, macros and pins
# The supply straps and M9 supply pins would hide the placement at this scale. This
# session writes nothing back, so it drops the straps before drawing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution 0.16 -display_option {Layers/M9 false} $::env(IMAGE_FILE)
puts "picture: wrote $::env(IMAGE_FILE)"
