# Lane stages after placement: clock tree, routing, finishing, GDS and the
# routed views for the top, included by the root Makefile

PYTHON_EXE ?= python3
BACKEND_SCRIPTS := flow/corners.tcl
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Clock tree
# The slew aim is at SS, which leaves the typical corner under the
# specification's 60 ps at the clock pins.
CLOCK_MAX_SLEW ?= 60
CLOCK_MAX_SKEW ?= 50
CTS_SETUP_MARGIN ?= 20
CTS_HOLD_MARGIN ?= 15

# Routing
# Margins shrink from stage to stage as the wires become known.
ROUTE_SETUP_MARGIN ?= 15
ROUTE_HOLD_MARGIN ?= 10
ROUTED_SETUP_MARGIN ?= 5
ROUTED_HOLD_MARGIN ?= 5

LANE_CTS_ENV = $(LANE_ENV) CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	SETUP_MARGIN=$(CTS_SETUP_MARGIN) HOLD_MARGIN=$(CTS_HOLD_MARGIN)
LANE_ROUTE_ENV = $(LANE_ENV) SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) \
	ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN)

# ECO
# SIGNOFF_PARASITICS names the parasitics folder of a sign-off run, whose
# SS.spef and FF.spef the repair then reads in place of its own extraction.
SIGNOFF_PARASITICS ?=
LANE_ECO_ENV = $(LANE_ROUTE_ENV) SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS)

# The stage that finishing reads: 5_route, or the ECO's 5_1_eco, whose script
# is LANE_ECO_TCL
LANE_ROUTED_STAGE ?= 5_route
LANE_ECO_TCL ?= flow/eco.tcl
LANE_FINISH_ENV = $(LANE_ENV) ROUTED_STAGE=$(LANE_ROUTED_STAGE)

.PHONY: lane-cts lane-route lane-eco lane-final lane-gds lane-views
FLOW_TARGETS += lane-gds lane-views

lane-cts: $(LANE_DIR)/4_cts.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-eco: $(LANE_DIR)/5_1_eco.odb
lane-final: $(LANE_DIR)/6_final.odb
lane-gds: $(LANE_DIR)/final.gds

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/3_detail_place.odb FORCE
	$(call layout_stage,$(LANE_DIR),$(LANE_CTS_ENV),4_cts,flow/cts.tcl, \
		$(LANE_DIR)/3_detail_place.odb $(LANE_SDC_FILES) $(BACKEND_SCRIPTS))

$(LANE_DIR)/5_route.odb: $(LANE_DIR)/4_cts.odb FORCE
	$(call layout_stage,$(LANE_DIR),$(LANE_ROUTE_ENV),5_route,flow/route.tcl, \
		$(LANE_DIR)/4_cts.odb $(LANE_SDC_FILES) $(BACKEND_SCRIPTS))

$(LANE_DIR)/5_1_eco.odb: $(LANE_DIR)/5_route.odb FORCE
	$(call layout_stage,$(LANE_DIR),$(LANE_ECO_ENV),5_1_eco,$(LANE_ECO_TCL), \
		$(LANE_DIR)/5_route.odb $(LANE_SDC_FILES) $(BACKEND_SCRIPTS))

# Finishing writes 6_final.odb and .def, and final.def, .v and .spef beside
# them.
$(LANE_DIR)/6_final.odb: $(LANE_DIR)/$(LANE_ROUTED_STAGE).odb FORCE
	$(call layout_stage,$(LANE_DIR),$(LANE_FINISH_ENV),6_final,flow/finish.tcl, \
		$(LANE_DIR)/$(LANE_ROUTED_STAGE).odb $(LANE_SDC_FILES) $(BACKEND_SCRIPTS))

$(LANE_DIR)/final.def: $(LANE_DIR)/6_final.odb

# GDS
# The register file macro has no layout in the kit and stays a black box.
$(LANE_DIR)/final.gds: $(LANE_DIR)/final.def FORCE
	$(call stamped,$@,$(LANE_DIR)/final.def flow/gds.py $(LAYOUT_LEFS) $(CELL_GDS), \
		$(call run_logged,$(LANE_DIR)/logs/gds.log,$(PYTHON_EXE) flow/gds.py --def $(LANE_DIR)/final.def \
		--top vfpu_lane --tech $(KLAYOUT_TECH) $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) \
		$(foreach gds,$(CELL_GDS),--gds $(gds)) --black-box fakeregfile_64x64 --out $@))

# Routed views
# flow/flow.mk writes them into abstract/, where the top reads them, from the
# routed lane (ABSTRACT_STAGE = 6_final).
lane-views: $(ABSTRACT_VIEWS)
