# Diadem-L1D implementation

ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 4

include tools/tools.mk
include flow/asap7.mk

# Dates by content
# A fresh checkout dates every file now. The outermost make gives each tracked file back the time at which
# the build last saw its content change (table in build/), so that only stages whose inputs changed rerun.
ifeq ($(MAKELEVEL),0)
content_times := $(shell python3 $(ROOT)/scripts/content_times.py --root $(ROOT) --table $(BUILD)/.content_times.json)
endif

RTL_FILES := $(ROOT)/rtl/l1d_pkg.sv $(filter-out $(ROOT)/rtl/l1d_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

# Levels
# Each level has a short name for its targets, a design, settings in flow/DESIGN and a folder in build/.
LEVELS        := slice sched top
slice_DESIGN  := l1d_slice
sched_DESIGN  := l1d_sched
top_DESIGN    := diadem_l1d
PARTITIONS    := l1d_slice l1d_sched

# Revision that this build makes: base here, final in the final revision's copy (see below)
REVISION ?= base

# Constraints
# The functional mode drives synthesis and placement. A scratch file can stand in through SDC_l1d_slice=...
$(foreach d,l1d_slice l1d_sched diadem_l1d,$(eval SDC_$(d) ?= $(ROOT)/constraints/$(d).func.sdc))

.PHONY: all clean $(foreach l,$(LEVELS),$(l)-synth $(l)-floorplan $(l)-place $(l)-views $(l)-picture $(l)-clean) \
	$(foreach l,$(LEVELS),$(l)-cts $(l)-route $(l)-eco $(l)-finish $(l)-gds $(l)-final-views) \
	$(foreach l,$(LEVELS),$(l)-check $(l)-congestion $(l)-final-picture $(l)-freeze-pins $(l)-handoff) handoff ci-slice ci-slice-checks check-floorplan check-floorplan-case

all: $(foreach l,$(LEVELS),$(l)-place) slice-views sched-views

# Common environment of every step
flow_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(ROOT)/flow LEVEL_DIR=$(ROOT)/flow/$(1) \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" SITE=$(SITE) \
	TAP_CELL=$(TAP_CELL) TRACKS_TCL=$(TRACKS_TCL) RC_TCL=$(RC_TCL) RCX_RULES=$(RCX_RULES) \
	DONT_USE="$(DONT_USE)" SDC_FILE=$(SDC_$(1)) \
	SHIFT_SDC_FILE=$(ROOT)/constraints/$(1).shift.sdc MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	MACRO_LIBS="$(MACRO_LIBS_$(1))"

# Runs a step with its log in build/DESIGN/logs and shows the log's end where the step fails.
run_step = @mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	( $(2) ) > $(BUILD)/$(1)/logs/$(3).log 2>&1 || \
	{ tail -n 40 $(BUILD)/$(1)/logs/$(3).log; echo "$(1) $(3) failed, see $(BUILD)/$(1)/logs/$(3).log"; exit 1; }

# Partitions hold the SRAMs, and the top holds the partitions by their abstracts and timing views. These
# are the routed partitions' views. PARTITION_VIEWS=place gives the placed ones, so that the top can be
# placed before its partitions are routed, as CI does.
PARTITION_VIEWS ?= final
partition_view_dir = $(BUILD)/$(1)$(if $(filter final,$(PARTITION_VIEWS)),/views)
MACRO_LEFS_l1d_slice  := $(SRAM_LEFS)
MACRO_LIBS_l1d_slice  := $(SRAM_LIBS)
MACRO_LEFS_l1d_sched  :=
MACRO_LIBS_l1d_sched  :=
MACRO_LEFS_diadem_l1d := $(foreach p,$(PARTITIONS),$(call partition_view_dir,$(p))/$(p).lef)
MACRO_LIBS_diadem_l1d := $(foreach p,$(PARTITIONS),$(call partition_view_dir,$(p))/$(p)_ss.lib)

# Every layout stage reruns when a stage script or the layout settings change. The stages after placement
# rerun for their own scripts alone, so that a change to routing leaves the placement standing.
LATE_SCRIPTS   := $(addprefix $(ROOT)/flow/scripts/,cts.tcl route.tcl extract.tcl eco.tcl finish.tcl final_views.tcl)
LAYOUT_SCRIPTS := $(filter-out $(LATE_SCRIPTS),$(wildcard $(ROOT)/flow/scripts/*.tcl)) $(ROOT)/tools/layout.tcl

# Libraries at the fast corner, for hold repair and the final timing
MACRO_LIBS_FAST_l1d_slice  := $(SRAM_LIBS)
MACRO_LIBS_FAST_l1d_sched  :=
MACRO_LIBS_FAST_diadem_l1d := $(foreach p,$(PARTITIONS),$(call partition_view_dir,$(p))/$(p)_ff.lib)

# Libraries at the typical corner, for the routed level's typical view
MACRO_LIBS_TT_l1d_slice  := $(SRAM_LIBS)
MACRO_LIBS_TT_l1d_sched  :=
MACRO_LIBS_TT_diadem_l1d := $(foreach p,$(PARTITIONS),$(call partition_view_dir,$(p))/$(p)_tt.lib)

# Hand-off views
# One folder for each revision and level holds the GDS, the abstract LEF, the netlist, Liberty and SPEF for
# each corner and the SDC of each mode. make handoff fills build/handoff/base/DESIGN/ for every level, and
# make final-handoff fills build/handoff/final/DESIGN/, where the top also gets the final revision's own
# constraints (constraints/diadem_l1d.final.sdc), to be read after those of each mode.
HANDOFF_ROOT    ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
handoff_views = $(BUILD)/$(1)/views/$(1).lef $(foreach c,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).lib \
	$(BUILD)/$(1)/views/$(1)_$(c).spef) $(foreach m,$(HANDOFF_MODES),$(BUILD)/$(1)/views/$(1).$(m).sdc)

# Cell layouts for the GDS, and the partitions' own at the top. The kit has no layout of the SRAMs, so
# they stay empty cells.
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_FILES_l1d_slice  := $(CELL_GDS)
GDS_FILES_l1d_sched  := $(CELL_GDS)
GDS_FILES_diadem_l1d := $(CELL_GDS) $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
GDS_ALLOW_EMPTY := fakeram.*
PYTHON_EXE ?= /opt/eda/bin/python

# Stages after placement run with the slow and fast corners loaded.
corner_env = SLOW_LIB_FILES="$(LIB_FILES_SS) $(MACRO_LIBS_$(1))" FAST_LIB_FILES="$(LIB_FILES_FF) $(MACRO_LIBS_FAST_$(1))"

# Picture widths in pixels; below about four pixels a micron the viewer leaves the cells out.
IMAGE_WIDTH_l1d_slice  := 480
IMAGE_WIDTH_l1d_sched  := 200
IMAGE_WIDTH_diadem_l1d := 2000

define level_rules
# $(1): short name, $(2): design

$(1)-synth: $(BUILD)/$(2)/synth.v
$(1)-floorplan: $(BUILD)/$(2)/floorplan.odb
$(1)-place: $(BUILD)/$(2)/place.odb
$(1)-views: $(BUILD)/$(2)/$(2).lef $(foreach c,ss tt ff,$(BUILD)/$(2)/$(2)_$(c).lib)
$(1)-picture: $(ROOT)/runs/pictures/$(1)_place.png
$(1)-cts: $(BUILD)/$(2)/cts.odb
$(1)-route: $(BUILD)/$(2)/route.odb
$(1)-eco: $(BUILD)/$(2)/eco.odb
$(1)-finish: $(BUILD)/$(2)/final.odb
$(1)-gds: $(BUILD)/$(2)/final.gds
$(1)-final-views: $(BUILD)/$(2)/views/$(2).lef $(foreach c,ss tt ff,$(BUILD)/$(2)/views/$(2)_$(c).lib)
$(1)-handoff: $(BUILD)/$(2)/final.gds $(BUILD)/$(2)/final.v $(call handoff_views,$(2))
	@rm -rf $(HANDOFF_ROOT)/$(REVISION)/$(2) && mkdir -p $(HANDOFF_ROOT)/$(REVISION)/$(2)
	cp $(BUILD)/$(2)/final.gds $(HANDOFF_ROOT)/$(REVISION)/$(2)/$(2).gds
	cp $(BUILD)/$(2)/final.v $(HANDOFF_ROOT)/$(REVISION)/$(2)/$(2).v
	cp $(call handoff_views,$(2)) $(HANDOFF_ROOT)/$(REVISION)/$(2)/
	$(if $(and $(filter final,$(REVISION)),$(wildcard $(ROOT)/constraints/$(2).final.sdc)),cp $(ROOT)/constraints/$(2).final.sdc $(HANDOFF_ROOT)/$(REVISION)/$(2)/)

$(BUILD)/$(2)/synth.v: $(RTL_FILES) $(SDC_$(2)) $(ROOT)/tools/synth.tcl $(ROOT)/flow/$(2)/settings.tcl \
		$(MACRO_LIBS_$(2))
	$$(call run_step,$(2),$(call flow_env,$(2)) NETLIST=$$@ LIB_FILES="$(LIB_FILES_SS)" DONT_USE="$(SYNTH_DONT_USE)" \
		RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(if $(filter diadem_l1d,$(2)),$(PARTITIONS))" \
		$(SYNTH_RUN),synth)
	@$$(call synth_log_check,$(BUILD)/$(2)/logs/synth.log,$$@)

$(BUILD)/$(2)/floorplan.odb: $(BUILD)/$(2)/synth.v $(LAYOUT_SCRIPTS) $(wildcard $(ROOT)/flow/$(2)/*.tcl) \
		$(MACRO_LEFS_$(2))
	$$(call run_step,$(2),$(call flow_env,$(2)) NETLIST=$$< LIB_FILES="$(LIB_FILES_SS)" \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/floorplan.tcl,floorplan)

$(BUILD)/$(2)/place.odb: $(BUILD)/$(2)/floorplan.odb $(LAYOUT_SCRIPTS)
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_SS)" \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/place.tcl,place)

$(BUILD)/$(2)/global_place.odb: $(BUILD)/$(2)/floorplan.odb $(LAYOUT_SCRIPTS)
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_SS)" PLACE_STOP=global \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/place.tcl,global_place)

$(BUILD)/$(2)/$(2).lef $(BUILD)/$(2)/$(2)_ss.lib &: $(BUILD)/$(2)/place.odb
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_SS)" CORNER=ss TIMING_VIEW=1 \
		WRITE_ABSTRACT=1 $(LAYOUT_RUN) $(ROOT)/flow/scripts/views.tcl,views_ss)

$(BUILD)/$(2)/$(2)_tt.lib: $(BUILD)/$(2)/place.odb
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_TT)" CORNER=tt TIMING_VIEW=1 \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/views.tcl,views_tt)

$(BUILD)/$(2)/$(2)_ff.lib: $(BUILD)/$(2)/place.odb
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_FF)" CORNER=ff TIMING_VIEW=1 \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/views.tcl,views_ff)

$(BUILD)/$(2)/cts.odb: $(BUILD)/$(2)/place.odb $(LAYOUT_SCRIPTS) $(ROOT)/flow/scripts/cts.tcl $(MACRO_LIBS_FAST_$(2))
	$$(call run_step,$(2),$(call flow_env,$(2)) $(call corner_env,$(2)) \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/cts.tcl,cts)

$(BUILD)/$(2)/route.odb: $(BUILD)/$(2)/cts.odb $(LAYOUT_SCRIPTS) $(ROOT)/flow/scripts/route.tcl
	$$(call run_step,$(2),$(call flow_env,$(2)) $(call corner_env,$(2)) \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/route.tcl,route)

$(BUILD)/$(2)/route.spef: $(BUILD)/$(2)/route.odb $(LAYOUT_SCRIPTS) $(ROOT)/flow/scripts/extract.tcl
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_SS)" \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/extract.tcl,extract)

# The ECO runs in its light scope from the routed layout where the full one added router violations
# (flow/scripts/eco.tcl).
$(BUILD)/$(2)/eco.odb: $(BUILD)/$(2)/route.odb $(BUILD)/$(2)/route.spef $(LAYOUT_SCRIPTS) $(ROOT)/flow/scripts/eco.tcl
	$$(call run_step,$(2),$(call flow_env,$(2)) $(call corner_env,$(2)) \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/eco.tcl,eco)
	@if [ -f $(BUILD)/$(2)/eco_light ]; then \
		( $(call flow_env,$(2)) $(call corner_env,$(2)) ECO_SCOPE=light $(LAYOUT_RUN) $(ROOT)/flow/scripts/eco.tcl ) \
			> $(BUILD)/$(2)/logs/eco_light.log 2>&1 || \
		{ tail -n 40 $(BUILD)/$(2)/logs/eco_light.log; echo "$(2) eco_light failed, see $(BUILD)/$(2)/logs/eco_light.log"; exit 1; }; \
	fi

$(BUILD)/$(2)/final.odb $(BUILD)/$(2)/final.def $(BUILD)/$(2)/final.v &: $(BUILD)/$(2)/eco.odb $(LAYOUT_SCRIPTS) \
		$(ROOT)/flow/scripts/finish.tcl
	$$(call run_step,$(2),$(call flow_env,$(2)) $(call corner_env,$(2)) \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/finish.tcl,finish)

$(BUILD)/$(2)/final.gds: $(BUILD)/$(2)/final.def $(ROOT)/flow/scripts/gds.py $(GDS_FILES_$(2))
	$$(call run_step,$(2),DEF_FILE=$(BUILD)/$(2)/final.def GDS_FILE=$$@ TECH_LEF=$(TECH_LEF) \
		LEF_FILES="$(SC_LEFS) $(MACRO_LEFS_$(2))" GDS_FILES="$(GDS_FILES_$(2))" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
		LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt $(PYTHON_EXE) $(ROOT)/flow/scripts/gds.py,gds)

# Views of the routed level, one corner a run, as for the placed views above, with the extracted wires
$(BUILD)/$(2)/views/$(2).lef $(BUILD)/$(2)/views/$(2)_ss.lib $(BUILD)/$(2)/views/$(2)_ss.spef &: \
		$(BUILD)/$(2)/final.odb $(LAYOUT_SCRIPTS) $(ROOT)/flow/scripts/final_views.tcl
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_SS)" CORNER=ss TIMING_VIEW=1 \
		WRITE_ABSTRACT=1 $(LAYOUT_RUN) $(ROOT)/flow/scripts/final_views.tcl,final_views_ss)

$(BUILD)/$(2)/views/$(2)_tt.lib $(BUILD)/$(2)/views/$(2)_tt.spef &: $(BUILD)/$(2)/final.odb $(LAYOUT_SCRIPTS) \
		$(ROOT)/flow/scripts/final_views.tcl $(MACRO_LIBS_TT_$(2))
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_TT)" MACRO_LIBS="$(MACRO_LIBS_TT_$(2))" \
		CORNER=tt TIMING_VIEW=1 $(LAYOUT_RUN) $(ROOT)/flow/scripts/final_views.tcl,final_views_tt)

$(BUILD)/$(2)/views/$(2)_ff.lib $(BUILD)/$(2)/views/$(2)_ff.spef &: $(BUILD)/$(2)/final.odb $(LAYOUT_SCRIPTS) \
		$(ROOT)/flow/scripts/final_views.tcl
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_FF)" MACRO_LIBS="$(MACRO_LIBS_FAST_$(2))" \
		CORNER=ff TIMING_VIEW=1 $(LAYOUT_RUN) $(ROOT)/flow/scripts/final_views.tcl,final_views_ff)

# Constraints of each mode for the hand-off, written from the routed level
$(foreach m,$(HANDOFF_MODES),$(BUILD)/$(2)/views/$(2).$(m).sdc): $(BUILD)/$(2)/views/$(2).%.sdc: \
		$(BUILD)/$(2)/final.odb $(LAYOUT_SCRIPTS) $(wildcard $(ROOT)/constraints/$(2).*.sdc)
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_SS)" SDC_FILE=$(ROOT)/constraints/$(2).$$*.sdc \
		MODE=$$* $(LAYOUT_RUN) $(ROOT)/flow/scripts/handoff_sdc.tcl,handoff_sdc_$$*)

$(ROOT)/runs/pictures/$(1)_place.png: $(BUILD)/$(2)/place.odb $(ROOT)/flow/scripts/picture.tcl \
		$(ROOT)/flow/scripts/png_palette.py
	mkdir -p $$(@D)
	$$(call run_step,$(2),$(call flow_env,$(2)) DEF_FILE=$(BUILD)/$(2)/place.def IMAGE=$$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$(2)) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(ROOT)/flow/scripts/picture.tcl && \
		python3 $(ROOT)/flow/scripts/png_palette.py $$@,picture)

$(1)-final-picture: $(BUILD)/$(2)/final.def $(ROOT)/flow/scripts/picture.tcl $(ROOT)/flow/scripts/png_palette.py
	mkdir -p $(ROOT)/runs/pictures
	$$(call run_step,$(2),$(call flow_env,$(2)) DEF_FILE=$(BUILD)/$(2)/final.def IMAGE=$(ROOT)/runs/pictures/$(1)_final.png \
		IMAGE_WIDTH=$(IMAGE_WIDTH_$(2)) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(ROOT)/flow/scripts/picture.tcl && \
		python3 $(ROOT)/flow/scripts/png_palette.py $(ROOT)/runs/pictures/$(1)_final.png,final_picture)

$(1)-check: $(BUILD)/$(2)/place.odb $(ROOT)/scripts/check_floorplan.tcl
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_SS)" \
		$(LAYOUT_RUN) $(ROOT)/scripts/check_floorplan.tcl,check_floorplan)
	@tail -n 1 $(BUILD)/$(2)/reports/check_floorplan.rpt

# Frozen pins: flow/DESIGN/pins.frozen.tcl from the floorplan's pins (see floorplan.tcl)
$(1)-freeze-pins: $(BUILD)/$(2)/floorplan.odb
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_SS)" \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/freeze_pins.tcl,freeze_pins)
	@tail -n 1 $(BUILD)/$(2)/logs/freeze_pins.log

# Global route of the placed level, for its congestion
$(1)-congestion: $(BUILD)/$(2)/place.odb
	$$(call run_step,$(2),$(call flow_env,$(2)) LIB_FILES="$(LIB_FILES_SS)" \
		$(LAYOUT_RUN) $(ROOT)/flow/scripts/congestion.tcl,congestion)
	@grep -A 10 'GRT-0096' $(BUILD)/$(2)/reports/congestion.rpt

$(1)-clean:
	rm -rf $(BUILD)/$(2)
endef

$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l),$($(l)_DESIGN))))

handoff: $(foreach l,$(LEVELS),$(l)-handoff)

# The top reads every partition's abstract and timing view.
$(BUILD)/diadem_l1d/synth.v $(BUILD)/diadem_l1d/floorplan.odb: $(MACRO_LEFS_diadem_l1d) $(MACRO_LIBS_diadem_l1d)

# Floorplan check of the placed levels, and of a placed slice with faults put in, which it must reject
check-floorplan: $(foreach l,$(LEVELS),$(l)-check)

CASE_STAGE ?= place

check-floorplan-case: $(BUILD)/l1d_slice/$(CASE_STAGE).odb $(ROOT)/scripts/check_floorplan.tcl \
		$(ROOT)/tests/cases/floorplan_faults.tcl
	@if $(call flow_env,l1d_slice) LIB_FILES="$(LIB_FILES_SS)" FAULTS=$(ROOT)/tests/cases/floorplan_faults.tcl \
		OPEN_STAGE=$(CASE_STAGE) \
		$(LAYOUT_RUN) $(ROOT)/scripts/check_floorplan.tcl > $(BUILD)/l1d_slice/logs/check_floorplan_case.log 2>&1; then \
		echo "floorplan check passed a slice with faults"; exit 1; \
	else \
		grep '^FAIL' $(BUILD)/l1d_slice/logs/check_floorplan_case.log || \
			{ tail -n 5 $(BUILD)/l1d_slice/logs/check_floorplan_case.log; echo "floorplan check did not run"; exit 1; }; \
		echo "floorplan check rejected the faults, as it must"; \
	fi

# Quick variant of the slice flow for CI
# Synthesis, floorplan and global placement of the full slice in build/ci, with the flow's own checks,
# the floorplan check, and an equivalence check of the placed netlist against the RTL.
CI_BUILD := $(BUILD)/ci

ci-slice:
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) $(CI_BUILD)/l1d_slice/global_place.odb
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) ci-slice-checks
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) CASE_STAGE=global_place check-floorplan-case

ci-slice-checks:
	$(call run_step,l1d_slice,$(call flow_env,l1d_slice) LIB_FILES="$(LIB_FILES_SS)" OPEN_STAGE=global_place \
		$(LAYOUT_RUN) $(ROOT)/scripts/check_floorplan.tcl,check_floorplan)
	@tail -n 1 $(BUILD)/l1d_slice/reports/check_floorplan.rpt
	$(call run_step,l1d_slice,$(call equivalence_check,l1d_slice,$(BUILD)/l1d_slice/global_place.v),equivalence)
	@tail -n 3 $(BUILD)/l1d_slice/logs/equivalence.log

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$($(l)_DESIGN)) $(BUILD)/ci

# Final revision
# The final revision is this checkout's tracked files with eco/final.patch applied, copied to build/final/tree
# and built there by the same Makefile, with its products in build/final. Every target has a twin named
# final-TARGET (final-slice-place, final-top-gds, ...). The copy is refreshed on each call, and only files
# whose contents changed get a new time, so the final build is not redone for nothing. A patch in a scratch
# file can stand in through FINAL_PATCH=...
FINAL_PATCH ?= $(ROOT)/eco/final.patch
FINAL_BUILD := $(BUILD)/final
FINAL_TREE  := $(FINAL_BUILD)/tree
FINAL_PARTS := Makefile constraints designs flow formal rtl scripts signoff tb tests tools

# The sign-off configurations of the final revision read its design files from here, with paths into the copy.
FINAL_DESIGNS := $(FINAL_BUILD)/designs

final_make = $(MAKE) --no-print-directory -C $(FINAL_TREE) BUILD=$(FINAL_BUILD) REVISION=final \
	HANDOFF_ROOT=$(HANDOFF_ROOT) $(foreach d,$(SIGNOFF_DESIGNS),IR_RUN_$(d)=$(BUILD)/signoff/$(d)-final)

# $(1): folder to fill with the tracked files of $(2)
copy_tracked = rm -rf $(1) && mkdir -p $(1) && cd $(ROOT) && git ls-files -z -- $(2) | xargs -0 tar -cf - | tar -xf - -C $(1)

.PHONY: final-tree

final-tree:
	@test -f $(FINAL_PATCH) || { echo "no final revision: $(FINAL_PATCH) is missing"; exit 1; }
	@$(call copy_tracked,$(FINAL_BUILD)/tree.new,$(FINAL_PARTS))
	@patch -p1 -d $(FINAL_BUILD)/tree.new --batch --no-backup-if-mismatch < $(FINAL_PATCH) > $(FINAL_BUILD)/patch.log 2>&1 || \
		{ cat $(FINAL_BUILD)/patch.log; echo "$(FINAL_PATCH) does not apply"; exit 1; }
	@mkdir -p $(FINAL_TREE) && rsync -rcp --delete $(FINAL_BUILD)/tree.new/ $(FINAL_TREE)/ && rm -rf $(FINAL_BUILD)/tree.new
	@python3 $(ROOT)/scripts/revision_designs.py --tree $(FINAL_TREE) --prefix $(patsubst $(ROOT)/%,%,$(FINAL_TREE)) \
		--define L1D_FINAL --swap-run '+test=resets +seed=2' '+test=atomic' \
		--out $(FINAL_DESIGNS) $(FINAL_TREE)/designs/*.json
	@echo "final revision: $$(grep -c '^+++ ' $(FINAL_PATCH)) files patched in $(FINAL_TREE)"

final-%: final-tree
	+$(final_make) $*

# Murphi models, run outside CI
MURPHI_BUILD := $(BUILD)/murphi
include formal/murphi/model.mk

# Proof of the replay entries each port can own
SPAN_BUILD := $(BUILD)/span
include formal/span/span.mk

# Sign-off checks
# Each run of the sign-off command gets its own output folder, because a run empties it first.
SIGNOFF_DESIGNS := l1d_slice l1d_sched diadem_l1d
SIGNOFF_OUT     := $(BUILD)/signoff-runs
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early ci-goals test $(foreach d,$(SIGNOFF_DESIGNS),function-$(d) early-$(d) goals-$(d))

$(foreach d,$(SIGNOFF_DESIGNS),function-$(d)):
	signoff run signoff/$(@:function-%=%).toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(@:function-%=%)-function

# Early checks of the constraints and taps on each placed level
$(foreach d,$(SIGNOFF_DESIGNS),early-$(d)): early-%: $(BUILD)/%/place.def
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def

ci-function: $(foreach d,$(SIGNOFF_DESIGNS),function-$(d))

# Goals on the placed outline, and the top's bench figures, which its goals also name
GOAL_CHECKS = goals,placement$(if $(filter diadem_l1d,$(1)),$(comma)bench)
comma := ,

$(foreach d,$(SIGNOFF_DESIGNS),goals-$(d)): goals-%: $(BUILD)/%/place.def
	signoff run signoff/$*.toml -D stage=place --only $(call GOAL_CHECKS,$*) $(if $(filter place,$(PARTITION_VIEWS)),$(if $(filter diadem_l1d,$*),-D views=.)) --out $(SIGNOFF_OUT)/$*-goals

ci-goals: $(foreach d,$(SIGNOFF_DESIGNS),goals-$(d))

ci-early: $(foreach d,$(SIGNOFF_DESIGNS),early-$(d))

# Landing check: function on every level, the fast slice flow with its equivalence check, every level
# placed with its early sign-off and the floorplan check of each placed level.
ci:
	$(MAKE) --no-print-directory -j3 PARTITION_VIEWS=place ci-function ci-slice all
	$(MAKE) --no-print-directory -j3 PARTITION_VIEWS=place ci-early ci-goals check-floorplan check-scan check-scan-case \
		check-reset-x check-reset-x-case check-ir-levels-case check-two-slot check-two-slot-case \
		check-replay-owner-case check-same-floorplan check-same-floorplan-case

test: ci

# Whole sign-off
# Every level of both revisions is built to GDS from this checkout, the partitions with their routed views
# first, two flows side by side (each level pins its own thread count, so this changes no layout). The
# sign-off command then runs whole on each level, one run at a time and with --record, partitions first
# because the top's run reads theirs, the base revision before the final one, whose [frozen] tables read
# the base's layouts. The final revision's layouts are built while the base's runs go on. The project's
# own checks then run on the final layouts of both revisions, and the floorplans of the two are compared, and the
# replay span proof runs on both.
# Every step runs, and the target fails at the end if any failed. The recipe calls make, so make -n runs it,
# sign-off runs included: read it here instead.
SIGNOFF_LOGS := $(BUILD)/signoff-logs

.PHONY: signoff signoff-layouts signoff-checks

signoff-layouts:
	$(MAKE) --no-print-directory -j2 slice-gds slice-final-views sched-gds sched-final-views
	$(MAKE) --no-print-directory top-gds

signoff-checks:
	$(MAKE) --no-print-directory -k CHECK_STAGE=final check-scan check-reset-x check-layout check-layout-case \
		check-flat-timing check-flat-timing-case check-ir-levels check-ir-levels-case check-two-slot check-two-slot-case \
		check-replay-owner-case

# A level's run is kept from an earlier make signoff when that run passed or stood open on the same
# content (scripts/signoff_key.py: the sign-off command's version, what its lock comparison prints, the
# tracked files that build and judge the level, and the pending rows that name it), none of them changed
# in the working tree. Any change to those, or a failed run, runs the level again. So a make signoff that
# was stopped goes on at the first level whose run it had not finished. The top, whose run reads its
# partitions' reports, runs again whenever one of its revision's partitions did (ran). The keys live in
# build/signoff-keys.
SIGNOFF_KEYS := $(BUILD)/signoff-keys
signoff_run = name=$$(echo $(1) | sed 's|final/\(.*\)|\1-final|'); log=$(SIGNOFF_LOGS)/$$name.log; \
	key=$$(python3 $(ROOT)/scripts/signoff_key.py --root $(ROOT) --config signoff/$(1).toml \
		--top $(top_DESIGN) --parts "$(FINAL_PARTS)") || { key=; status=1; }; \
	force=; case $(1) in *$(top_DESIGN)) force=$$ran;; esac; \
	if test -z "$$force" && test -n "$$key" && test "$$(cat $(SIGNOFF_KEYS)/$$name 2>/dev/null)" = "$$key" && \
		test -f $(BUILD)/signoff/$$name/report.json; then \
		echo "$(1): kept from an earlier run on the same content: $$(tail -n 1 $$log)"; \
	else \
		ran=1; rm -f $(SIGNOFF_KEYS)/$$name; \
		if signoff run signoff/$(1).toml --record > $$log 2>&1; then \
			test -z "$$key" || echo $$key > $(SIGNOFF_KEYS)/$$name; \
		else status=1; fi; \
		echo "$(1): $$(tail -n 1 $$log)"; \
	fi

signoff:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_KEYS)
	@status=0; \
	$(MAKE) --no-print-directory signoff-layouts > $(SIGNOFF_LOGS)/layouts.log 2>&1 || \
		{ status=1; tail -n 20 $(SIGNOFF_LOGS)/layouts.log; }; \
	echo "base layouts: $$status"; \
	( $(MAKE) --no-print-directory final-signoff-layouts > $(SIGNOFF_LOGS)/final-layouts.log 2>&1; \
		echo $$? > $(SIGNOFF_LOGS)/final-layouts.rc ) & \
	ran=; for config in $(SIGNOFF_DESIGNS); do $(call signoff_run,$$config); done; \
	wait; \
	rc=$$(cat $(SIGNOFF_LOGS)/final-layouts.rc); echo "final layouts: $$rc"; \
	test "$$rc" = 0 || { status=1; tail -n 20 $(SIGNOFF_LOGS)/final-layouts.log; }; \
	ran=; for config in $(addprefix final/,$(SIGNOFF_DESIGNS)); do $(call signoff_run,$$config); done; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory final-signoff-checks || status=1; \
	$(MAKE) --no-print-directory check-same-floorplan check-same-floorplan-case || status=1; \
	$(MAKE) --no-print-directory prove-replay-span prove-replay-span-case || status=1; \
	exit $$status

# Scan shift and four-state reset checks
# Scan shift runs every chain of each placed level; the top also runs its partitions' chains through their
# netlists. The reset check runs the top's RTL, and each placed partition with the inputs that one of its
# instances saw in that run. The case targets must fail.
CHECKS_BUILD := $(BUILD)/checks
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS := $(wildcard $(ROOT)/tb/models/*.sv)

# CI checks the placed netlists, and sign-off the final ones (CHECK_STAGE=final).
CHECK_STAGE ?= place
scan_netlists_l1d_slice  := $(BUILD)/l1d_slice/$(CHECK_STAGE).v
scan_netlists_l1d_sched  := $(BUILD)/l1d_sched/$(CHECK_STAGE).v
scan_netlists_diadem_l1d := $(foreach d,diadem_l1d l1d_slice l1d_sched,$(BUILD)/$(d)/$(CHECK_STAGE).v)
scan_chains_l1d_slice    := --chains 0:2
scan_chains_l1d_sched    := --chains 0:4
scan_chains_diadem_l1d   := --chains 12:4 --through 0-7:l1d_slice:2,8-11:l1d_sched:4

scan_shift = python3 $(ROOT)/scripts/scan_shift.py --top $(1) --netlist $(2) $(scan_chains_$(1)) \
	--models $(SIM_MODELS) --kit-models $(KIT_MODELS) --simulate "$(GATE_SIM_RUN)" --work $(CHECKS_BUILD)/$(3) \
	--report $(CHECKS_BUILD)/$(3).rpt

.PHONY: check-scan check-scan-case check-reset-x check-reset-x-case

check-scan: $(foreach d,$(SIGNOFF_DESIGNS),$(BUILD)/$(d)/$(CHECK_STAGE).v)
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for d in $(SIGNOFF_DESIGNS); do \
		case $$d in l1d_slice) n="$(scan_netlists_l1d_slice)";; l1d_sched) n="$(scan_netlists_l1d_sched)";; \
			*) n="$(scan_netlists_diadem_l1d)";; esac; \
		case $$d in l1d_slice) c="$(scan_chains_l1d_slice)";; l1d_sched) c="$(scan_chains_l1d_sched)";; \
			*) c="$(scan_chains_diadem_l1d)";; esac; \
		python3 $(ROOT)/scripts/scan_shift.py --top $$d --netlist $$n $$c --models $(SIM_MODELS) \
			--kit-models $(KIT_MODELS) --simulate "$(GATE_SIM_RUN)" --work $(CHECKS_BUILD)/scan_$$d \
			--report $(CHECKS_BUILD)/scan_$$d.rpt > /dev/null || status=1; \
		tail -n 1 $(CHECKS_BUILD)/scan_$$d.rpt; grep '^FAIL' $(CHECKS_BUILD)/scan_$$d.rpt || true; \
	done; exit $$status

# A slice with one chain cut and one with two flops of different chains swapped; both must fail.
check-scan-case: $(BUILD)/l1d_slice/place.v $(ROOT)/tests/cases/scan_faults.py
	@mkdir -p $(CHECKS_BUILD)/scan_case
	python3 $(ROOT)/tests/cases/scan_faults.py $< $(CHECKS_BUILD)/scan_case
	@for fault in cut swap; do \
		if $(call scan_shift,l1d_slice,$(CHECKS_BUILD)/scan_case/scan_$$fault.v,scan_case/$$fault) > /dev/null; then \
			echo "scan shift check passed a slice with a $$fault chain"; exit 1; fi; \
		grep -h '^FAIL\|^SCAN' $(CHECKS_BUILD)/scan_case/$$fault.rpt || { echo "scan shift check did not run"; exit 1; }; \
	done; echo "scan shift check rejected both faults, as it must"

reset_x_rtl = python3 $(ROOT)/scripts/reset_x.py --rtl $(RTL_FILES) --harness $(ROOT)/scripts/reset_x_harness.sv \
	--models $(SIM_MODELS)

check-reset-x: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(CHECK_STAGE).v)
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	$(reset_x_rtl) --simulate "$(SIM_RUN)" --work $(CHECKS_BUILD)/reset_x_rtl --report $(CHECKS_BUILD)/reset_x_rtl.rpt > /dev/null || status=1; \
	tail -n 1 $(CHECKS_BUILD)/reset_x_rtl.rpt; \
	for p in l1d_slice:u_slice0 l1d_sched:u_sched; do \
		$(reset_x_rtl) --netlist $(BUILD)/$${p%%:*}/$(CHECK_STAGE).v --top $${p%%:*} --instance $${p##*:} \
			--kit-models $(KIT_MODELS) --simulate "$(GATE_SIM_RUN)" --work $(CHECKS_BUILD)/reset_x_$${p%%:*} \
			--report $(CHECKS_BUILD)/reset_x_$${p%%:*}.rpt > /dev/null || status=1; \
		grep -m 3 'unknown .* at' $(CHECKS_BUILD)/reset_x_$${p%%:*}.rpt; tail -n 1 $(CHECKS_BUILD)/reset_x_$${p%%:*}.rpt; \
	done; exit $$status

# The RTL with the reset of the L2 credit count taken out must fail.
check-reset-x-case: $(ROOT)/tests/cases/reset_x_lost_reset.patch
	@mkdir -p $(CHECKS_BUILD)
	@if $(reset_x_rtl) --simulate "$(SIM_RUN)" --patch $< --work $(CHECKS_BUILD)/reset_x_case --report $(CHECKS_BUILD)/reset_x_case.rpt \
		> /dev/null; then echo "reset check passed the RTL with a lost reset"; exit 1; fi
	@grep -m 3 'unknown .* at' $(CHECKS_BUILD)/reset_x_case.rpt || { echo "reset check did not run"; exit 1; }
	@tail -n 1 $(CHECKS_BUILD)/reset_x_case.rpt
	@echo "reset check rejected the lost reset, as it must"

# Reach of the replayed store case and of the full grant case
# The testbench's cases run with the two-slot and ready monitors bound into the scheduler must count cycles
# in which bkB_rsv_next alone held a replayed store back, both behind a fill write and behind a victim read,
# and cycles in which five grants to five banks met eleven waiting requests. The sign-off bench leaves the
# monitors out, because it must not reach inside the design. In the case run the second fill and the miss
# come 100 cycles late, so no reservation meets an offer, and the store that holds bank 7 is left out, so
# no backlog builds up. The run must fail on all three counts.
BENCH_FILES := $(addprefix $(ROOT)/tb/,l1d_ref_model.sv l1d_l2_agent.sv l1d_reg_host.sv l1d_two_slot_monitor.sv \
	l1d_ready_monitor.sv l1d_replay_owner_monitor.sv diadem_tb.sv)

# $(1): folder, $(2): more plusargs, $(3): RTL files, if not the tree's. The final revision runs with its
# define, as its sign-off bench does: without it the reference model takes every request as a load, while the
# final RTL executes the ops that the bench draws (the final tree's run of 8178292 gave 85 errors that way,
# and passes with the define).
two_slot_bench = rm -rf $(1) && mkdir -p $(1) && printf '%s\n' $(if $(filter final,$(REVISION)),+define+L1D_FINAL) \
	$(or $(3),$(RTL_FILES)) $(SIM_MODELS) $(BENCH_FILES) > $(1)/files.f && \
	cd $(1) && $(SIM_RUN) $(1)/files.f 1 diadem_tb +test=cases +period_ns=1.25 $(2) > $(1)/bench.log 2>&1; \
	tail -n 1 $(1)/bench.log | grep -q '^BENCH PASS'

.PHONY: check-two-slot check-two-slot-case

check-two-slot:
	@$(call two_slot_bench,$(CHECKS_BUILD)/two_slot) || \
		{ grep -h '^ERROR\|^BENCH' $(CHECKS_BUILD)/two_slot/bench.log || tail -n 5 $(CHECKS_BUILD)/two_slot/bench.log; exit 1; }
	@grep -h 'R2-2: .* in [0-9]* cycle\|R-1: .* in [0-9]* cycle' $(CHECKS_BUILD)/two_slot/bench.log
	@tail -n 1 $(CHECKS_BUILD)/two_slot/bench.log

check-two-slot-case:
	@if $(call two_slot_bench,$(CHECKS_BUILD)/two_slot_case,+replay_store_late=100 +ready_case_unheld=1); then \
		echo "replayed store and full grant checks passed a run that misses their cycles"; exit 1; fi
	@for holder in 'a fill write' 'a victim read'; do \
		grep "^ERROR .*R2-2: $$holder never held" $(CHECKS_BUILD)/two_slot_case/bench.log || \
			{ tail -n 5 $(CHECKS_BUILD)/two_slot_case/bench.log; echo "replayed store check missed: $$holder"; exit 1; }; \
	done
	@grep "^ERROR .*R-1: no cycle had five grants" $(CHECKS_BUILD)/two_slot_case/bench.log || \
		{ tail -n 5 $(CHECKS_BUILD)/two_slot_case/bench.log; echo "full grant check missed the unheld run"; exit 1; }
	@echo "replayed store and full grant checks rejected the late run, as they must"

# Replay entries each port can own
# The same run binds the ownership monitor into the replay queue. It fails where a valid port register would
# allocate an entry outside the span that the scheduler relies on. In the case run, ready stays high with one
# more valid entry, so a port can reach past its span, and the run must fail on the monitor.
REPLAY_OWNER_CASE := $(CHECKS_BUILD)/replay_owner_case

.PHONY: check-replay-owner-case

check-replay-owner-case: $(ROOT)/tests/cases/replay_owner_ready.patch
	@rm -rf $(REPLAY_OWNER_CASE) && mkdir -p $(REPLAY_OWNER_CASE) && cp -r $(ROOT)/rtl $(REPLAY_OWNER_CASE)/
	@patch -p1 -d $(REPLAY_OWNER_CASE) --batch < $< > /dev/null
	@if $(call two_slot_bench,$(REPLAY_OWNER_CASE)/run,,$(patsubst $(ROOT)/%,$(REPLAY_OWNER_CASE)/%,$(RTL_FILES))); then \
		echo "replay owner check passed a scheduler whose ready admits a twelfth entry"; exit 1; fi
	@grep -m 3 '^ERROR .*replay queue: port' $(REPLAY_OWNER_CASE)/run/bench.log || \
		{ tail -n 5 $(REPLAY_OWNER_CASE)/run/bench.log; echo "replay owner check did not fire"; exit 1; }
	@echo "replay owner check rejected the late ready, as it must"

# Layout, flat timing and IR checks of the finished levels
# The layout check measures each level's clock tree at the fast corner first, and the slow corner's run
# takes those figures into its report. Flat timing reads the top with every partition's netlist and
# parasitics, in each mode, with setup at the slow corner and hold at the fast one. The IR check sums the
# drops of the levels' sign-off runs, which IR_RUN_<design> can point elsewhere. The case targets must fail.
IR_RUN_l1d_slice  ?= $(BUILD)/signoff/l1d_slice
IR_RUN_l1d_sched  ?= $(BUILD)/signoff/l1d_sched
IR_RUN_diadem_l1d ?= $(BUILD)/signoff/diadem_l1d
FLAT_RUNS := func:ss shift:ss func:ff shift:ff

.PHONY: check-layout check-layout-case check-flat-timing check-flat-timing-case check-ir-levels check-ir-levels-case

# $(1): design, $(2): folder of reports and logs, $(3): more Liberty files, $(4): more settings
layout_check = mkdir -p $(2) && rm -f $(2)/check_layout_ff.rpt && \
	$(call flow_env,$(1)) LIB_FILES="$(LIB_FILES_FF) $(subst _SS_,_FF_,$(3))" MACRO_LIBS="$(MACRO_LIBS_FAST_$(1))" \
	CORNER=ff REPORT_DIR=$(2) REVISION=$(REVISION) $(4) $(LAYOUT_RUN) $(ROOT)/scripts/check_layout.tcl > $(2)/check_layout_ff.log 2>&1; \
	$(call flow_env,$(1)) LIB_FILES="$(LIB_FILES_SS) $(3)" CORNER=ss REPORT_DIR=$(2) REVISION=$(REVISION) $(4) \
	$(LAYOUT_RUN) $(ROOT)/scripts/check_layout.tcl > $(2)/check_layout.log 2>&1

layout_report = $(BUILD)/$(1)/reports/check_layout

check-layout: $(foreach d,$(SIGNOFF_DESIGNS),$(BUILD)/$(d)/final.odb) $(ROOT)/scripts/check_layout.tcl
	@status=0; $(foreach d,$(SIGNOFF_DESIGNS),$(call layout_check,$(d),$(BUILD)/$(d)/reports) || status=1; \
		grep -h '^FAIL' $(call layout_report,$(d)).rpt; tail -n 1 $(call layout_report,$(d)).rpt || \
		{ tail -n 5 $(call layout_report,$(d)).log; echo "$(d) layout check did not run"; };) exit $$status

# A finished slice with a third of its cells on SLVT, a slow clock leaf and a core cut to 55%, and the placed
# top with one slice moved 6 um east and a die 300 um tall. The slice case loads the SLVT cells as well.
LAYOUT_CASE := $(CHECKS_BUILD)/layout_case
LAYOUT_FAULTS := FAULTS=$(ROOT)/tests/cases/layout_faults.tcl
LAYOUT_CASE_LIBS := $(subst _RVT_,_SLVT_,$(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz \
	%_RVT_SS_nldm_220123.lib,$(LIB_FILES_SS)))

check-layout-case: $(BUILD)/l1d_slice/final.odb $(BUILD)/diadem_l1d/place.odb $(ROOT)/scripts/check_layout.tcl \
		$(ROOT)/tests/cases/layout_faults.tcl
	@if $(call layout_check,l1d_slice,$(LAYOUT_CASE)/l1d_slice,$(LAYOUT_CASE_LIBS),$(LAYOUT_FAULTS)); then \
		echo "layout check passed a slice with faults"; exit 1; fi
	@for pattern in 'SLVT on' 'ss clk: clock skew' 'ff clk: clock skew' 'final revision would start'; do \
		grep "^FAIL $$pattern" $(LAYOUT_CASE)/l1d_slice/check_layout.rpt || \
			{ echo "layout check missed a slice fault: $$pattern"; exit 1; }; done
	@mkdir -p $(LAYOUT_CASE)/diadem_l1d
	@if $(call flow_env,diadem_l1d) LIB_FILES="$(LIB_FILES_SS)" OPEN_STAGE=place REPORT_DIR=$(LAYOUT_CASE)/diadem_l1d \
		$(LAYOUT_FAULTS) $(LAYOUT_RUN) $(ROOT)/scripts/check_layout.tcl \
		> $(LAYOUT_CASE)/diadem_l1d/check_layout.log 2>&1; then echo "layout check passed a top with faults"; exit 1; fi
	@for pattern in 'aspect ratio' 'channel east of u_slice0' 'channel west of u_slice1'; do \
		grep "^FAIL $$pattern" $(LAYOUT_CASE)/diadem_l1d/check_layout.rpt || \
			{ echo "layout check missed a top fault: $$pattern"; exit 1; }; done
	@echo "layout check rejected the faults, as it must"

# $(1): mode, $(2): corner, $(3): folder of reports and logs, $(4): more settings
flat_timing = mkdir -p $(3) && $(call flow_env,diadem_l1d) \
	LIB_FILES="$(if $(filter ff,$(2)),$(LIB_FILES_FF),$(LIB_FILES_SS))" MACRO_LIBS="$(SRAM_LIBS)" \
	PARTITION_DIRS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p))" SDC_FILE=$(ROOT)/constraints/diadem_l1d.$(1).sdc \
	MODE=$(1) CORNER=$(2) REPORT_DIR=$(3) $(4) $(LAYOUT_RUN) $(ROOT)/scripts/flat_timing.tcl \
	> $(3)/flat_timing_$(1)_$(2).log 2>&1

# $(1): mode:corner, $(2): folder of reports and logs, $(3): more settings
flat_run = $(call flat_timing,$(firstword $(subst :, ,$(1))),$(lastword $(subst :, ,$(1))),$(2),$(3))
flat_report = $(BUILD)/diadem_l1d/reports/flat_timing_$(subst :,_,$(1))

check-flat-timing: $(foreach d,$(SIGNOFF_DESIGNS),$(BUILD)/$(d)/final.v) $(ROOT)/scripts/flat_timing.tcl
	@status=0; $(foreach run,$(FLAT_RUNS),$(call flat_run,$(run),$(BUILD)/diadem_l1d/reports) || status=1; \
		grep -h 'WNS\|partition boundary\|^FAIL' $(call flat_report,$(run)).rpt || \
		{ tail -n 5 $(call flat_report,$(run)).log; echo "flat timing did not run"; };) exit $$status

# 300 fF more on one wire from u_slice0 to the scheduler must show as a setup miss across a boundary.
FLAT_CASE := $(CHECKS_BUILD)/flat_timing_case

check-flat-timing-case: $(foreach d,$(SIGNOFF_DESIGNS),$(BUILD)/$(d)/final.v) $(ROOT)/scripts/flat_timing.tcl \
		$(ROOT)/tests/cases/flat_timing_faults.tcl
	@rm -rf $(FLAT_CASE)
	@if $(call flat_timing,func,ss,$(FLAT_CASE),FAULTS=$(ROOT)/tests/cases/flat_timing_faults.tcl); then \
		echo "flat timing passed a design with a fault"; exit 1; fi
	@grep '^FAIL setup slack .* across a partition boundary' $(FLAT_CASE)/flat_timing_func_ss.rpt || \
		{ tail -n 5 $(FLAT_CASE)/flat_timing_func_ss.log; echo "flat timing missed the fault"; exit 1; }
	@# The design may miss across a boundary without the fault too, so the fault must also add failing
	@# endpoints over a run without it.
	-@$(call flat_timing,func,ss,$(FLAT_CASE)/without)
	@without=$$(sed -n 's/.*across a partition boundary .* ps, \([0-9]*\) endpoints below 0/\1/p' \
		$(FLAT_CASE)/without/flat_timing_func_ss.rpt); \
	with=$$(sed -n 's/.*across a partition boundary .* ps, \([0-9]*\) endpoints below 0/\1/p' \
		$(FLAT_CASE)/flat_timing_func_ss.rpt); \
	echo "crossing endpoints below 0: $$without without the fault, $$with with it"; \
	test -n "$$without" && test -n "$$with" && test "$$with" -gt "$$without" || \
		{ echo "flat timing missed the fault"; exit 1; }
	@echo "flat timing rejected the fault, as it must"
	@# A top SPEF without the parasitics of one loaded net must fail as well.
	@python3 -c 'import sys; s = open(sys.argv[1]).read(); i = s.index("*D_NET", len(s) // 2); \
		j = s.index("*END", i) + 4; open(sys.argv[2], "w").write(s[:i] + s[j:])' \
		$(BUILD)/diadem_l1d/final.spef $(FLAT_CASE)/missing_net.spef
	@if $(call flat_timing,func,ss,$(FLAT_CASE)/missing_net,TOP_SPEF=$(FLAT_CASE)/missing_net.spef); then \
		echo "flat timing passed a SPEF with a net left out"; exit 1; fi
	@grep '^FAIL .* drivers with loads have no parasitics' $(FLAT_CASE)/missing_net/flat_timing_func_ss.rpt || \
		{ tail -n 5 $(FLAT_CASE)/missing_net/flat_timing_func_ss.log; echo "flat timing missed the lost net"; exit 1; }
	@echo "flat timing rejected the SPEF with a net left out, as it must"

# Static IR per rail: 3% over the levels, of which 2% for the top grid and 1% for each partition
ir_levels = python3 $(ROOT)/scripts/ir_levels.py --top diadem_l1d --limit 3 --top-share 2 --partition-share 1

check-ir-levels:
	@$(ir_levels) $(foreach d,$(SIGNOFF_DESIGNS),--level $(d)=$(IR_RUN_$(d))) --report $(CHECKS_BUILD)/ir_levels.rpt

# Hand-written runs: the top and the slice together over 3% on VDD, the slice over its share on both rails
# though within the old 2%, and the scheduler's VSS figure lost
check-ir-levels-case:
	@if $(ir_levels) $(foreach d,$(SIGNOFF_DESIGNS),--level $(d)=$(ROOT)/tests/cases/ir_levels/$(d)) \
		--report $(CHECKS_BUILD)/ir_levels_case.rpt > /dev/null; then echo "IR check passed the faulty runs"; exit 1; fi
	@for pattern in 'VDD: .* over 3 %' 'l1d_slice VDD: .* over its 1 % share' 'l1d_slice VSS: .* over its 1 % share' \
		'l1d_sched VSS: no drop figure'; do \
		grep "^FAIL $$pattern" $(CHECKS_BUILD)/ir_levels_case.rpt || { echo "IR check missed a fault: $$pattern"; exit 1; }; \
	done
	@if grep '^FAIL diadem_l1d' $(CHECKS_BUILD)/ir_levels_case.rpt; then \
		echo "IR check failed the top within its 2 % share"; exit 1; fi
	@echo "IR check rejected the faulty runs, as it must"

# Identical floorplans of the two revisions
# The final revision must read the base's floorplan inputs unchanged, and its floorplan DEFs must equal the
# base's in every physical part: die, rows, tracks, pins with their shapes, placed macros, partitions, taps
# and hand-placed cells, blockages and the supply nets. The netlist (nets and unplaced cells) is left out.
FLOORPLAN_INPUTS := Makefile constraints flow tools/layout.tcl tools/tools.mk

same_floorplan = python3 $(ROOT)/scripts/same_floorplan.py --base $(ROOT) --final $(1) --inputs $(FLOORPLAN_INPUTS) \
	--report $(2) $(3)

.PHONY: check-same-floorplan check-same-floorplan-case

check-same-floorplan: final-tree $(foreach d,$(SIGNOFF_DESIGNS),$(BUILD)/$(d)/floorplan.odb)
	+@$(final_make) $(foreach d,$(SIGNOFF_DESIGNS),$(FINAL_BUILD)/$(d)/floorplan.odb)
	@mkdir -p $(CHECKS_BUILD)
	@$(call same_floorplan,$(FINAL_TREE),$(CHECKS_BUILD)/same_floorplan.rpt,\
		$(foreach d,$(SIGNOFF_DESIGNS),--def $(d) $(BUILD)/$(d)/floorplan.def $(FINAL_BUILD)/$(d)/floorplan.def))

# Three bad inputs: a copy of the floorplan inputs with a changed slice setting, and the base slice's floorplan
# DEF with physical faults put in, must fail; the same DEF with only netlist parts changed must pass.
SAME_FLOORPLAN_CASE := $(CHECKS_BUILD)/same_floorplan_case

check-same-floorplan-case: $(BUILD)/l1d_slice/floorplan.odb $(ROOT)/tests/cases/same_floorplan_inputs.patch \
		$(ROOT)/tests/cases/floorplan_def_faults.py
	@$(call copy_tracked,$(SAME_FLOORPLAN_CASE)/tree,$(FLOORPLAN_INPUTS))
	@patch -p1 -s -d $(SAME_FLOORPLAN_CASE)/tree --batch < $(ROOT)/tests/cases/same_floorplan_inputs.patch
	@if $(call same_floorplan,$(SAME_FLOORPLAN_CASE)/tree,$(SAME_FLOORPLAN_CASE)/inputs.rpt) > /dev/null; then \
		echo "floorplan comparison passed a changed slice setting"; exit 1; fi
	@grep '^FAIL input flow/l1d_slice/settings.tcl: differs' $(SAME_FLOORPLAN_CASE)/inputs.rpt || \
		{ tail -n 3 $(SAME_FLOORPLAN_CASE)/inputs.rpt; echo "floorplan comparison missed the changed setting"; exit 1; }
	@python3 $(ROOT)/tests/cases/floorplan_def_faults.py $(BUILD)/l1d_slice/floorplan.def $(SAME_FLOORPLAN_CASE)
	@if python3 $(ROOT)/scripts/same_floorplan.py --base $(ROOT) --final $(ROOT) --report $(SAME_FLOORPLAN_CASE)/faults.rpt \
		--def l1d_slice $(BUILD)/l1d_slice/floorplan.def $(SAME_FLOORPLAN_CASE)/faults.def > /dev/null; then \
		echo "floorplan comparison passed a DEF with physical faults"; exit 1; fi
	@for part in 'DIEAREA, ROW, TRACKS' 'COMPONENTS (placed)' 'PINS' 'SPECIALNETS'; do \
		grep -m 1 "^FAIL l1d_slice $$part: " $(SAME_FLOORPLAN_CASE)/faults.rpt || \
			{ echo "floorplan comparison missed a fault in $$part"; exit 1; }; done
	@python3 $(ROOT)/scripts/same_floorplan.py --base $(ROOT) --final $(ROOT) --report $(SAME_FLOORPLAN_CASE)/netlist.rpt \
		--def l1d_slice $(BUILD)/l1d_slice/floorplan.def $(SAME_FLOORPLAN_CASE)/netlist.def > /dev/null || \
		{ grep '^FAIL' $(SAME_FLOORPLAN_CASE)/netlist.rpt; echo "floorplan comparison failed a change to the netlist alone"; exit 1; }
	@echo "floorplan comparison rejected the faults and passed the netlist change, as it must"
