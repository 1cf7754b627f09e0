# Synthesis script

# Inputs come from the environment, as tools.mk sets them.
set top $::env(SYNTH_TOP)
set file_list $::env(SYNTH_FILE_LIST)
set sdc $::env(SYNTH_SDC)
set out_dir $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

# Read the slow libraries
# The first library sets the units. RVT comes first so that it is the default flavour.
set libraries {}
foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  lappend libraries {*}$::env(SYNTH_MACRO_LIBS)
}
read_liberty $libraries
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
flow_source $platform/setRC.tcl

# Bar cells
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the RTL or by the
# scan step only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}

# Read the sources
# The file list gives one path a line, relative to the project's root; +incdir+ lines give folders.
set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {//.*$} $line {}]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
    lappend includes $folder
  } else {
    lappend sources $line
  }
}
close $handle
set options [list -top $top]
foreach folder $includes {
  lappend options -include $folder
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
  }
}
read_rtl {*}$options {*}$sources

# Keep registers for the sign-off's register check
# Registers keep their names and polarity, and constant or equal ones stay, so that
# every register of the RTL can be followed into the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count $::env(SYNTH_THREADS)

# Constrain and build
read_sdc -read_dir /opt/signoff $sdc
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_results
