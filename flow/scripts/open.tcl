# Libraries, design and constraints of one level

source $::env(LEVEL_DIR)/settings.tcl
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Libraries
# The stages after placement repair setup at the slow corner and hold at the fast one, so they load both.
if {[info exists ::env(SLOW_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

if {[info exists open_stage]} {
  read_db $::env(BUILD_DIR)/$open_stage.odb
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
if {[info exists open_stage]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
