# Slot stages after placement: clock tree, routing, finishing and the GDS
# with the lanes' layouts, included by the root Makefile after
# flow/backend.mk, whose GDS settings it shares

TOP_BACKEND_SCRIPTS := flow/corners.tcl flow/top_clock.tcl
HTREE_DIR := $(TOP_DIR)/htree
HTREE_TCL := $(HTREE_DIR)/htree.tcl
LANE_GDS ?= $(LANE_DIR)/final.gds

# Clock tree
# The H-tree's buffers stand at most HTREE_SEGMENT um apart. The limits on
# slew and skew bind the strip's own trees.
HTREE_SEGMENT ?= 120
TOP_CLOCK_MAX_SLEW ?= 60
TOP_CLOCK_MAX_SKEW ?= 30
TOP_CTS_SETUP_MARGIN ?= 20
TOP_CTS_HOLD_MARGIN ?= 15

# Routing
TOP_ROUTE_SETUP_MARGIN ?= 15
TOP_ROUTE_HOLD_MARGIN ?= 10
TOP_ROUTED_SETUP_MARGIN ?= 5
TOP_ROUTED_HOLD_MARGIN ?= 5

# The stage that finishing reads: 5_route, or an ECO's 5_1_eco on the routed
# slot, whose script is TOP_ECO_TCL. Finishing is told the stage only when it
# is not 5_route.
TOP_ROUTED_STAGE ?= 5_route
TOP_ECO_TCL ?=
TOP_FINISH_ENV = $(TOP_ENV) $(if $(filter-out 5_route,$(TOP_ROUTED_STAGE)),ROUTED_STAGE=$(TOP_ROUTED_STAGE))

TOP_CTS_ENV = $(TOP_ENV) HTREE_TCL=$(HTREE_TCL) CLOCK_MAX_SLEW=$(TOP_CLOCK_MAX_SLEW) \
	CLOCK_MAX_SKEW=$(TOP_CLOCK_MAX_SKEW) SETUP_MARGIN=$(TOP_CTS_SETUP_MARGIN) HOLD_MARGIN=$(TOP_CTS_HOLD_MARGIN)
TOP_ROUTE_ENV = $(TOP_ENV) SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) \
	ROUTED_SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN)

.PHONY: top-cts top-global-route top-route top-congestion top-final top-gds top-views
FLOW_TARGETS += top-gds top-congestion top-views

top-cts: $(TOP_DIR)/4_cts.odb
top-global-route: $(TOP_DIR)/5_global_route.odb
top-route: $(TOP_DIR)/5_route.odb
top-congestion: $(TOP_DIR)/reports/5_route.congestion.png
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/final.gds

$(HTREE_TCL): $(TOP_DIR)/floorplan/floorplan.json $(ABSTRACT_DIR)/vfpu_lane.lef FORCE
	$(call stamped,$@,$(TOP_DIR)/floorplan/floorplan.json $(ABSTRACT_DIR)/vfpu_lane.lef flow/htree.py, \
		python3 flow/htree.py --plan $(TOP_DIR)/floorplan/floorplan.json --lef $(ABSTRACT_DIR)/vfpu_lane.lef \
		--segment $(HTREE_SEGMENT) --out $@)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_detail_place.odb $(HTREE_TCL) FORCE
	$(call layout_stage,$(TOP_DIR),$(TOP_CTS_ENV),4_cts,flow/top_cts.tcl, \
		$(TOP_DIR)/3_detail_place.odb $(HTREE_TCL) $(ABSTRACT_VIEWS) $(TOP_SDC_FILES) $(TOP_BACKEND_SCRIPTS))

# Global route alone, to judge a change by its overflow, congestion and
# slack before a detailed route is spent on it
$(TOP_DIR)/5_global_route.odb: $(TOP_DIR)/4_cts.odb FORCE
	$(call layout_stage,$(TOP_DIR),$(TOP_ROUTE_ENV) GLOBAL_ROUTE_ONLY=1,5_global_route,flow/top_route.tcl, \
		$(TOP_DIR)/4_cts.odb $(ABSTRACT_VIEWS) $(TOP_SDC_FILES) $(TOP_BACKEND_SCRIPTS))

# Routing writes the guides of its last global route beside its reports.
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb FORCE
	$(call layout_stage,$(TOP_DIR),$(TOP_ROUTE_ENV),5_route,flow/top_route.tcl, \
		$(TOP_DIR)/4_cts.odb $(ABSTRACT_VIEWS) $(TOP_SDC_FILES) $(TOP_BACKEND_SCRIPTS))

$(TOP_DIR)/reports/5_route.congestion.png: $(TOP_DIR)/5_route.odb FORCE
	$(call stamped,$@,$(TOP_DIR)/reports/5_global_repair.guide $(TOP_DIR)/floorplan/floorplan.json flow/congestion.py, \
		$(call run_logged,$(TOP_DIR)/logs/congestion.log,$(PYTHON_EXE) flow/congestion.py \
		--guide $(TOP_DIR)/reports/5_global_repair.guide --plan $(TOP_DIR)/floorplan/floorplan.json --png $@))

$(TOP_DIR)/5_1_eco.odb: $(TOP_DIR)/5_route.odb FORCE
	$(if $(TOP_ECO_TCL),,$(error TOP_ROUTED_STAGE = 5_1_eco needs TOP_ECO_TCL))
	$(call layout_stage,$(TOP_DIR),$(TOP_ROUTE_ENV),5_1_eco,$(TOP_ECO_TCL), \
		$(TOP_DIR)/5_route.odb $(ABSTRACT_VIEWS) $(TOP_SDC_FILES) $(TOP_BACKEND_SCRIPTS))

# Finishing writes 6_final.odb and .def, and final.def, .v and .spef beside
# them.
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/$(TOP_ROUTED_STAGE).odb FORCE
	$(call layout_stage,$(TOP_DIR),$(TOP_FINISH_ENV),6_final,flow/top_finish.tcl, \
		$(TOP_DIR)/$(TOP_ROUTED_STAGE).odb $(ABSTRACT_VIEWS) $(TOP_SDC_FILES) $(TOP_BACKEND_SCRIPTS))

$(TOP_DIR)/final.def: $(TOP_DIR)/6_final.odb

# GDS
# The slot is streamed with the lanes as empty cells, and each lane's own
# GDS is then put into that cell. The register file macro stays a black box
# inside the lanes.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def FORCE
	$(call stamped,$@,$(TOP_DIR)/final.def $(LANE_GDS) flow/gds.py flow/merge_blocks.py $(LAYOUT_LEFS) \
		$(ABSTRACT_DIR)/vfpu_lane.lef $(CELL_GDS), \
		$(call run_logged,$(TOP_DIR)/logs/gds.log,$(PYTHON_EXE) flow/gds.py --def $(TOP_DIR)/final.def \
		--top vfpu_slot --tech $(KLAYOUT_TECH) $(foreach lef,$(LAYOUT_LEFS) $(ABSTRACT_DIR)/vfpu_lane.lef,--lef $(lef)) \
		$(foreach gds,$(CELL_GDS),--gds $(gds)) --black-box 'fakeregfile_64x64|vfpu_lane' \
		--out $(TOP_DIR)/final_unmerged.gds && \
		$(PYTHON_EXE) flow/merge_blocks.py --top-gds $(TOP_DIR)/final_unmerged.gds \
		--block-gds $(LANE_GDS) --block vfpu_lane --out $@))

# Hand-off views of the slot for the chip: LEF, and one timing view a corner
# from the routed slot with extracted parasitics, each corner in a session
# of its own, as for the lane's views
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_VIEWS_SDC := flow/sdc/vfpu_slot.views.sdc
TOP_VIEWS := $(TOP_VIEWS_DIR)/vfpu_slot.lef $(foreach corner,$(ABSTRACT_CORNERS),$(TOP_VIEWS_DIR)/vfpu_slot_$(corner).lib)

top-views: $(TOP_VIEWS)

$(TOP_VIEWS_DIR)/vfpu_slot.lef: $(TOP_VIEWS_DIR)/vfpu_slot_SS.lib

$(TOP_VIEWS_DIR)/vfpu_slot_%.lib: $(TOP_DIR)/6_final.odb FORCE
	$(shell mkdir -p $(TOP_DIR)/logs)
	$(call stamped,$@,$(TOP_DIR)/6_final.odb $(ABSTRACT_VIEWS) $(TOP_VIEWS_SDC) flow/sdc/common.sdc \
		flow/sdc/vfpu_slot.ports.sdc flow/views.tcl flow/corners.tcl, \
		$(call run_logged,$(TOP_DIR)/logs/views_$*.log,env $(TOP_ENV) CORNER=$* \
		VIEWS_DIR=$(TOP_VIEWS_DIR) VIEWS_SDC=$(TOP_VIEWS_SDC) $(PNR_RUN) flow/views.tcl))
