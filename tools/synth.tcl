# Synthesis of one level

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# Libraries
# Standard cells come first because the first file sets the time unit.
read_liberty {*}$::env(LIB_FILES) {*}$::env(MACRO_LIBS)
set_dont_use $::env(DONT_USE)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)

# Sources
set rtl_options [list -top $design]
foreach block $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $block
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers
# Every register of the RTL stays under its own name and polarity, so that the sign-off rtl check and the
# scan swap find them, and constant or equal registers are not joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates
# The RTL instantiates its clock gates through the wrapper, and an always-enabled one would else go.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $build/synth_stages
report_results
report_cell_usage > $build/reports/synth_cells.rpt
report_design_area > $build/reports/synth_area.rpt
report_checks -path_count 5 > $build/reports/synth_paths.rpt
write_netlist $::env(NETLIST)
