# Libraries, design and constraints of one level

source $::env(LEVEL_DIR)/settings.tcl
# A layout repeats exactly only at the thread count that made it, so each level's settings pin its own
# (layout_threads), and NUM_CORES serves where a level names none.
set_thread_count [expr {[info exists layout_threads] ? $layout_threads : $::env(NUM_CORES)}]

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

# Constraints
# The stages after placement also time the shift mode, at both corners, so that hold repair covers what
# only shift times: the reset pins, and paths between clk_reg and clk, which share the tester's clock. Its
# constraints stay loaded as a mode of their own. Every command without a scene goes to the functional mode.
set shift_mode [expr {[info exists ::env(SLOW_LIB_FILES)] && [info exists ::env(SHIFT_SDC_FILE)]}]
proc read_constraints {} {
  if {$::shift_mode} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  } else {
    read_sdc $::env(SDC_FILE)
  }
}
read_constraints
if {$shift_mode} {
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_scene slow
}
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
if {[info exists open_stage]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
