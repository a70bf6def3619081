# Tools of the flow and their command lines

SYNTHESIS := gatesyn
LAYOUT    := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
export SIMULATOR

# Synthesis runs the script beside this file, which reads its inputs from the environment.
SYNTH_RUN = $(SYNTHESIS) $(ROOT)/tools/synth.tcl

# Layout runs one stage script and exits; the stage scripts keep to OpenROAD's commands.
LAYOUT_RUN = LAYOUT_SETTINGS=$(ROOT)/tools/layout.tcl $(LAYOUT) -exit -no_splash -threads $(NUM_CORES)


# Equivalence of a netlist with the RTL: $(1) design, $(2) netlist
equivalence_check = $(ROOT)/tools/eqcheck.sh $(1) $(2) $(BUILD)/$(1)/eqcheck $(BUILD)/$(1)/synth_stages \
	"$(LIB_FILES_SS) $(MACRO_LIBS_$(1))" "$(RTL_FILES)"

# Simulation of RTL, and of netlists with the kit's cell models and no timing
# Both take a file list, a seed and one or more top modules, in that order, and then any plusargs.
SIM_RUN := $(ROOT)/tools/simulate.sh rtl
GATE_SIM_RUN := $(ROOT)/tools/simulate.sh gates

# Synthesis only warns when its constraints cannot be read, and then builds the netlist for area: fail the
# step instead, and drop the netlist.
synth_log_check = if grep -q "SDC-002.*couldn't read" $(1); then grep "couldn't read" $(1); \
	echo "synthesis did not read all its constraints"; rm -f $(2); exit 1; fi
