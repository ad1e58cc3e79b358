# Synthesis of one level with gatesyn; settings come from tools/flow.mk

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(NUM_CORES)

# libraries: cells first, since the first one sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names and polarity, and constant or equal ones stay,
# because the sign-off RTL check pairs them by name with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Modules that the floorplan fences keep their instance path on every cell.
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_MODULES)
}

read_rtl -top $top {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/$top.v
