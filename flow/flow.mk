# Layout stages of vfpu_lane and vfpu_slot, included by the root Makefile
# Every stage reads the database of the stage before it, so each can be run
# again alone. Stage scripts run from the project's root.

LANES ?= $(or $(shell sed -n 's/.*\bLANES\b *= *\([0-9]\+\).*/\1/p' $(RTL_PKG) 2>/dev/null | head -n 1),8)
LANE_DIR := $(BUILD)/lane
TOP_DIR := $(BUILD)/top
ABSTRACT_DIR := $(LANE_DIR)/abstract
ABSTRACT_CORNERS := SS TT FF

FLOW_SCRIPTS := flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
	flow/floorplan.tcl flow/global_place.tcl flow/detail_place.tcl flow/floorplan.py
MACRO_LEF := $(LEF_DIR)/fakeregfile_64x64.lef
LAYOUT_LEFS := $(SYNTH_LEF_FILES)
LAYOUT_LEF_ARGS = $(foreach lef,$(1),--lef $(lef))

# Settings by level
PLACE_DENSITY ?= 0.60
TAP_DISTANCE ?= 25
# A grid script of another build may source the release's, so both are
# inputs of the floorplan.
LANE_PDN_TCL ?= flow/pdn_lane.tcl
TOP_PDN_TCL ?= flow/pdn_top.tcl

LANE_ENV = DESIGN=vfpu_lane OUT_DIR=$(LANE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC) DONT_USE_TCL=$(CELLS_TCL) \
	EXTRA_LEFS="$(MACRO_LEF)" EXTRA_LIBS="$(MACRO_LIB)" \
	SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 PDN_TCL=$(LANE_PDN_TCL) \
	TAP_DISTANCE=$(TAP_DISTANCE) PLACE_DENSITY=$(PLACE_DENSITY) SCAN_CHAINS="clk 4 0"

TOP_CHAIN := $(shell echo $$((4 * $(LANES))))
TOP_ENV = DESIGN=vfpu_slot OUT_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) DONT_USE_TCL=$(CELLS_TCL) \
	EXTRA_LEFS="$(ABSTRACT_DIR)/vfpu_lane.lef" EXTRA_LIBS="$(ABSTRACT_DIR)/vfpu_lane_%CORNER%.lib" \
	SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 PDN_TCL=$(TOP_PDN_TCL) \
	TAP_DISTANCE=$(TAP_DISTANCE) PLACE_DENSITY=$(PLACE_DENSITY) \
	SCAN_CHAINS="clk 1 $(TOP_CHAIN) axi_clk 1 $(shell echo $$(($(TOP_CHAIN) + 1)))"

# $(call layout_stage,LEVEL_DIR,ENV,STAGE,SCRIPT,INPUTS)
layout_stage = $(shell mkdir -p $(1)/logs) $(call stamped,$(1)/$(3).odb,$(5) $(4) $(FLOW_SCRIPTS), \
	$(call run_logged,$(1)/logs/$(3).log,env $(2) $(PNR_RUN) $(4)))

.PHONY: lane-floorplan lane-global-place lane-detail-place lane-abstract lane-check ci-flow \
	top-floorplan top-global-place top-detail-place top-check lane-early top-early
FLOW_TARGETS := lane-detail-place lane-check lane-abstract top-detail-place top-check

# Lane
lane-floorplan: $(LANE_DIR)/1_floorplan.odb
lane-global-place: $(LANE_DIR)/2_global_place.odb
lane-detail-place: $(LANE_DIR)/3_detail_place.odb

$(LANE_DIR)/floorplan/floorplan.json: $(LANE_NETLIST) FORCE
	$(call stamped,$@,$(LANE_NETLIST) flow/floorplan.py $(LAYOUT_LEFS), \
		python3 flow/floorplan.py --level lane --netlist $(LANE_NETLIST) \
		$(call LAYOUT_LEF_ARGS,$(LAYOUT_LEFS)) --lanes $(LANES) --out $(LANE_DIR)/floorplan)

$(LANE_DIR)/1_floorplan.odb: $(LANE_DIR)/floorplan/floorplan.json $(LANE_NETLIST) $(CELLS_TCL) FORCE
	$(call layout_stage,$(LANE_DIR),$(LANE_ENV),1_floorplan,flow/floorplan.tcl, \
		$(LANE_NETLIST) $(LANE_SDC_FILES) $(LANE_DIR)/floorplan/floorplan.json flow/pdn_lane.tcl $(LANE_PDN_TCL))

$(LANE_DIR)/2_global_place.odb: $(LANE_DIR)/1_floorplan.odb FORCE
	$(call layout_stage,$(LANE_DIR),$(LANE_ENV),2_global_place,flow/global_place.tcl, \
		$(LANE_DIR)/1_floorplan.odb $(LANE_SDC_FILES))

$(LANE_DIR)/3_detail_place.odb: $(LANE_DIR)/2_global_place.odb FORCE
	$(call layout_stage,$(LANE_DIR),$(LANE_ENV),3_detail_place,flow/detail_place.tcl, \
		$(LANE_DIR)/2_global_place.odb $(LANE_SDC_FILES))

# Placement check
# CI takes the lane one stage past global placement, to the database that
# carries the port buffers and repair and that the abstract is written from.
# The utilization band allows for the buffers that repair adds on top of the
# floorplan's 52%.
LANE_CHECK_STAGE ?= 3_detail_place
lane-check: $(LANE_DIR)/$(LANE_CHECK_STAGE).odb
	python3 flow/check_floorplan.py --def $(LANE_DIR)/$(LANE_CHECK_STAGE).def \
		--plan $(LANE_DIR)/floorplan/floorplan.json $(call LAYOUT_LEF_ARGS,$(LAYOUT_LEFS)) \
		--first-chain 0 --chains 4 --utilization 0.51 0.56

ci-flow: lane-check

# Lane abstract
# The top reads the lane's LEF and one timing view a corner from abstract/.
# They come from the routed lane, with extracted parasitics; ABSTRACT_STAGE
# = 3_detail_place gives placed views on estimated wires for a quick trial.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/vfpu_lane.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/vfpu_lane_$(corner).lib)
ABSTRACT_SDC := flow/sdc/vfpu_lane.abstract.sdc
ABSTRACT_SCRIPT := $(if $(filter 6_final,$(ABSTRACT_STAGE)),flow/views.tcl,flow/abstract.tcl)

lane-abstract: $(ABSTRACT_VIEWS)

$(ABSTRACT_DIR)/vfpu_lane.lef: $(ABSTRACT_DIR)/vfpu_lane_SS.lib

$(ABSTRACT_DIR)/vfpu_lane_%.lib: $(LANE_DIR)/$(ABSTRACT_STAGE).odb FORCE
	$(shell mkdir -p $(LANE_DIR)/logs)
	$(call stamped,$@,$(LANE_DIR)/$(ABSTRACT_STAGE).odb $(ABSTRACT_SDC) $(LANE_SDC_FILES) $(ABSTRACT_SCRIPT) flow/corners.tcl, \
		$(call run_logged,$(LANE_DIR)/logs/abstract_$*.log,env $(LANE_ENV) CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_SDC=$(ABSTRACT_SDC) \
		VIEWS_DIR=$(ABSTRACT_DIR) VIEWS_SDC=$(ABSTRACT_SDC) $(PNR_RUN) $(ABSTRACT_SCRIPT)))

# Top
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-global-place: $(TOP_DIR)/2_global_place.odb
top-detail-place: $(TOP_DIR)/3_detail_place.odb

$(TOP_DIR)/floorplan/floorplan.json: $(TOP_NETLIST) $(ABSTRACT_DIR)/vfpu_lane.lef FORCE
	$(call stamped,$@,$(TOP_NETLIST) $(ABSTRACT_DIR)/vfpu_lane.lef flow/floorplan.py $(LAYOUT_LEFS), \
		python3 flow/floorplan.py --level top --netlist $(TOP_NETLIST) \
		$(call LAYOUT_LEF_ARGS,$(LAYOUT_LEFS) $(ABSTRACT_DIR)/vfpu_lane.lef) --lanes $(LANES) --out $(TOP_DIR)/floorplan)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/floorplan/floorplan.json $(ABSTRACT_VIEWS) $(CELLS_TCL) FORCE
	$(call layout_stage,$(TOP_DIR),$(TOP_ENV),1_floorplan,flow/floorplan.tcl, \
		$(TOP_NETLIST) $(TOP_SDC_FILES) $(TOP_DIR)/floorplan/floorplan.json $(ABSTRACT_VIEWS) flow/pdn_top.tcl $(TOP_PDN_TCL))

$(TOP_DIR)/2_global_place.odb: $(TOP_DIR)/1_floorplan.odb FORCE
	$(call layout_stage,$(TOP_DIR),$(TOP_ENV),2_global_place,flow/global_place.tcl, \
		$(TOP_DIR)/1_floorplan.odb $(TOP_SDC_FILES))

$(TOP_DIR)/3_detail_place.odb: $(TOP_DIR)/2_global_place.odb FORCE
	$(call layout_stage,$(TOP_DIR),$(TOP_ENV),3_detail_place,flow/detail_place.tcl, \
		$(TOP_DIR)/2_global_place.odb $(TOP_SDC_FILES))

top-check: $(TOP_DIR)/3_detail_place.odb
	python3 flow/check_floorplan.py --def $(TOP_DIR)/3_detail_place.def \
		--plan $(TOP_DIR)/floorplan/floorplan.json \
		$(call LAYOUT_LEF_ARGS,$(LAYOUT_LEFS) $(ABSTRACT_DIR)/vfpu_lane.lef) \
		--first-chain $(TOP_CHAIN) --chains 2

# Early sign-off
# Constraints and taps of each level before routing. The lane is judged on
# its placed DEF. CI does not place the top, so the top is judged on its
# synthesized netlist, with the lane's timing views so that paths into the
# lanes count too. TOP_EARLY_INPUT=$(TOP_DIR)/3_detail_place.def judges the
# placed top instead.
EARLY_DIR := $(BUILD)/signoff-early
TOP_EARLY_INPUT ?= $(TOP_NETLIST)

lane-early: $(LANE_DIR)/$(LANE_CHECK_STAGE).odb
	signoff run signoff/vfpu_lane.toml --early $(LANE_DIR)/$(LANE_CHECK_STAGE).def --out $(EARLY_DIR)/vfpu_lane

top-early: $(TOP_NETLIST) $(ABSTRACT_VIEWS)
	signoff run signoff/vfpu_slot.toml --early $(TOP_EARLY_INPUT) --out $(EARLY_DIR)/vfpu_slot
