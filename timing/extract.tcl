# Parasitic extraction of one level

set platform $::env(PLATFORM_DIR)
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)

# Read technology, cells and macro abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_MACRO_LEFS) {
  read_lef $lef
}
read_def $def_file

# Give every cut layer the resistance of the platform's RC settings, because the technology
# LEF has none and the extractor would otherwise take each via as a short. V0 joins M1 to
# the cells and is left at zero, and V9 takes the value of V8.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract and write
# ASAP7 has one set of extraction rules, so the one SPEF serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir [file dirname $spef_file]
write_spef $spef_file.partial
file rename -force $spef_file.partial $spef_file
puts "extract: [file tail $def_file] written to $spef_file"
