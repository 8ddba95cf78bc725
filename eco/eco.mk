# Release 1.1: STATUS as a functional ECO on the routed slot of release 1.0,
# included by the root Makefile
# The released sources stay as they are. The patch is applied to a copy of
# rtl/, tb/, model/ and tests/ under build/eco/src, which synthesis, the bench
# and the ECO's sign-off read.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/status.patch
ECO_SOURCES := $(ECO_SRC)/applied
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/vfpu_slot.v
ECO_TOP_FILES = $(addprefix $(ECO_SRC)/,$(TOP_FILES))
ECO_SOURCE_DIRS := rtl tb model tests
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*/*.sv model/*.py tests/cases/*))

.PHONY: eco-src eco-synth eco-sim eco-model

eco-src: $(ECO_SOURCES)

# The patched reference model's own tests, and the testbench runs on the
# patched RTL, which read the patched cases
eco-model: $(ECO_SOURCES)
	cd $(ECO_SRC) && python3 -m unittest model.test_model

ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_TB_RUNS ?= $(TB_RUNS) test=status

eco-sim: $(ECO_SOURCES)
	$(shell mkdir -p $(ECO_SIM_DIR))
	$(file >$(ECO_SIM_DIR)/files.f,$(addprefix $(ECO_SRC)/,$(CELL_MODELS) $(MACRO_MODELS) $(SLOT_FILES) $(TB_FILES)))
	@failed=0; \
	for run in $(ECO_TB_RUNS); do \
		log=$(ECO_SIM_DIR)/$${run//[=,]/_}.log; \
		plusargs="+$${run//,/ +} +cases=$(ECO_SRC)/tests/cases"; \
		if $(SIM_RUN) -f $(ECO_SIM_DIR)/files.f --top $(TB_TOP) $$plusargs > $$log 2>&1 \
			&& [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run ($$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

$(ECO_SOURCES): FORCE
	$(call stamped,$@,$(ECO_PATCH) $(ECO_SOURCE_FILES), \
		rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r $(ECO_SOURCE_DIRS) $(ECO_SRC).new/ && \
		patch -s -p1 -d $(ECO_SRC).new < $(ECO_PATCH) && \
		rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && sha256sum $(ECO_PATCH) > $@)

# Synthesis of the patched top, with the release's script and constraints
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCES) $(CELLS_TCL) FORCE
	$(shell mkdir -p $(ECO_SYNTH))
	$(file >$(ECO_SYNTH)/files.f,$(ECO_TOP_FILES))
	$(call stamped,$@,$(ECO_SYNTH)/files.f $(ECO_SOURCES) $(SYNTH_SCRIPT) $(CELLS_SYNTH) \
		$(TOP_SDC_FILES) $(SYNTH_SDC_FILES) $(SYNTH_LIB_FILES) $(SYNTH_LEF_FILES), \
		$(call synth_command,$(ECO_SYNTH),vfpu_slot,$(ECO_SYNTH)/files.f,$(TOP_SDC),vfpu_lane,$(TOP_KEEP)))

# Patch
# The changed cones of the patched synthesis against the release's, as an
# odb script for the routed database
ECO_TOP_DIR := $(ECO_DIR)/top
ECO_PATCH_TCL := $(ECO_TOP_DIR)/patch.tcl
ECO_CELL_LIBS = $(call corner_libs,SS,$(SYNTH_VTS))
ECO_CELL_LEFS := $(foreach tag,R L SL,$(wildcard $(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_*.lef))

.PHONY: eco-patch eco-route eco-final eco-gds eco-views

eco-patch: $(ECO_PATCH_TCL)

$(ECO_PATCH_TCL): $(ECO_NETLIST) $(TOP_NETLIST) $(ABSTRACT_VIEWS) FORCE
	$(shell mkdir -p $(ECO_TOP_DIR)/logs)
	$(call stamped,$@,$(ECO_NETLIST) $(TOP_NETLIST) $(ABSTRACT_DIR)/vfpu_lane.lef $(ECO_CELL_LEFS) $(ECO_CELL_LIBS) eco/cones.py, \
		$(call run_logged,$(ECO_TOP_DIR)/logs/patch.log,python3 eco/cones.py --released $(TOP_NETLIST) \
		--patched $(ECO_NETLIST) --top vfpu_slot $(foreach lef,$(ECO_CELL_LEFS) $(ABSTRACT_DIR)/vfpu_lane.lef,--lef $(lef)) \
		$(foreach lib,$(ECO_CELL_LIBS),--lib $(lib)) --tcl $@ --report $(ECO_TOP_DIR)/patch.json) && \
		cat $(ECO_TOP_DIR)/logs/patch.log)

# Layout
# The ECO reads the release's final database and writes its own stages
# beside it, under the names that the slot's finishing, GDS and view recipes
# use.
# The repair after routing acts on the whole block, so it keeps the
# release's margins. A hold margin of 15 ps, tried for the new read data
# paths, raised every release path under it and added 466 hold buffers.
ECO_ROUTED_HOLD_MARGIN ?= $(TOP_ROUTED_HOLD_MARGIN)
ECO_ENV = $(subst OUT_DIR=$(TOP_DIR),OUT_DIR=$(ECO_TOP_DIR),$(TOP_ENV)) \
	ECO_START=$(TOP_DIR)/6_final.odb ECO_PATCH_TCL=$(ECO_PATCH_TCL) \
	ROUTED_SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(ECO_ROUTED_HOLD_MARGIN)

# Base
# The ECO is a patch of release 1.0 as released, so the slot's final
# database and DEF must be those of the release, byte for byte, before it
# starts. eco/release-1.0.sha256 holds their checksums from the release run.
.PHONY: eco-base
eco-base:
	@cd $(TOP_DIR) && sha256sum --check --quiet $(CURDIR)/eco/release-1.0.sha256 || \
		{ echo "eco: FAIL the slot under $(TOP_DIR) is not release 1.0 as released"; exit 1; }
	@echo "eco: the slot under $(TOP_DIR) is release 1.0"

eco-route: $(ECO_TOP_DIR)/5_route.odb
eco-final: $(ECO_TOP_DIR)/6_final.odb
eco-gds: $(ECO_TOP_DIR)/final.gds

$(ECO_TOP_DIR)/5_route.odb: $(TOP_DIR)/6_final.odb $(ECO_PATCH_TCL) FORCE
	@$(MAKE) --no-print-directory eco-base
	$(call layout_stage,$(ECO_TOP_DIR),$(ECO_ENV),5_route,flow/top_eco.tcl, \
		$(TOP_DIR)/6_final.odb $(ECO_PATCH_TCL) $(ABSTRACT_VIEWS) $(TOP_SDC_FILES) $(TOP_BACKEND_SCRIPTS))

$(ECO_TOP_DIR)/6_final.odb: $(ECO_TOP_DIR)/5_route.odb FORCE
	$(call layout_stage,$(ECO_TOP_DIR),$(ECO_ENV),6_final,flow/top_finish.tcl, \
		$(ECO_TOP_DIR)/5_route.odb $(ABSTRACT_VIEWS) $(TOP_SDC_FILES) $(TOP_BACKEND_SCRIPTS))

$(ECO_TOP_DIR)/final.def: $(ECO_TOP_DIR)/6_final.odb

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def FORCE
	$(call stamped,$@,$(ECO_TOP_DIR)/final.def $(LANE_GDS) flow/gds.py flow/merge_blocks.py $(LAYOUT_LEFS) \
		$(ABSTRACT_DIR)/vfpu_lane.lef $(CELL_GDS), \
		$(call run_logged,$(ECO_TOP_DIR)/logs/gds.log,$(PYTHON_EXE) flow/gds.py --def $(ECO_TOP_DIR)/final.def \
		--top vfpu_slot --tech $(KLAYOUT_TECH) $(foreach lef,$(LAYOUT_LEFS) $(ABSTRACT_DIR)/vfpu_lane.lef,--lef $(lef)) \
		$(foreach gds,$(CELL_GDS),--gds $(gds)) --black-box 'fakeregfile_64x64|vfpu_lane' \
		--out $(ECO_TOP_DIR)/final_unmerged.gds && \
		$(PYTHON_EXE) flow/merge_blocks.py --top-gds $(ECO_TOP_DIR)/final_unmerged.gds \
		--block-gds $(LANE_GDS) --block vfpu_lane --out $@))

# Views of the ECO'd slot for the chip, one corner a session as for the
# release
ECO_VIEWS_DIR := $(ECO_TOP_DIR)/views
ECO_VIEWS := $(ECO_VIEWS_DIR)/vfpu_slot.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ECO_VIEWS_DIR)/vfpu_slot_$(corner).lib)

eco-views: $(ECO_VIEWS)

$(ECO_VIEWS_DIR)/vfpu_slot.lef: $(ECO_VIEWS_DIR)/vfpu_slot_SS.lib

$(ECO_VIEWS_DIR)/vfpu_slot_%.lib: $(ECO_TOP_DIR)/6_final.odb FORCE
	$(call stamped,$@,$(ECO_TOP_DIR)/6_final.odb $(ABSTRACT_VIEWS) $(TOP_VIEWS_SDC) flow/sdc/common.sdc \
		flow/sdc/vfpu_slot.ports.sdc flow/views.tcl flow/corners.tcl, \
		$(call run_logged,$(ECO_TOP_DIR)/logs/views_$*.log,env $(ECO_ENV) CORNER=$* \
		VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_SDC=$(TOP_VIEWS_SDC) $(PNR_RUN) flow/views.tcl))

# Project checks on the ECO'd slot, with the lane as released
# The ECO adds no flip-flop, so its scan chains must have release 1.0's
# count, lengths and inversions. The release's own make checks writes the
# table it compares with.
ECO_CHAINS := $(BUILD)/checks-eco/scan/slot/scan_chains.svh
RELEASE_CHAINS := $(BUILD)/checks/scan/slot/scan_chains.svh

.PHONY: eco-checks eco-chains
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(BUILD)/checks-eco CHECK_STAGE=final \
		CHECK_TOP_DEF=$(ECO_TOP_DIR)/final.def CHECK_TOP_NETLIST=$(ECO_TOP_DIR)/final.v \
		CHECK_TOP_SPEF=$(ECO_TOP_DIR)/final.spef TOP_VIEWS_DIR=$(ECO_VIEWS_DIR) || status=1; \
	$(MAKE) --no-print-directory eco-chains || status=1; \
	exit $$status

eco-chains:
	@$(call check_need,$(RELEASE_CHAINS) $(ECO_CHAINS))
	@if diff <(grep -v '^//' $(RELEASE_CHAINS)) <(grep -v '^//' $(ECO_CHAINS)) > /dev/null; then \
		echo "eco: scan chains as in release 1.0 (count, lengths and inversions)"; \
	else \
		echo "eco: FAIL the scan chains differ from release 1.0"; exit 1; \
	fi

# Picture of the ECO on the slot's placement, for the README
.PHONY: eco-picture
eco-picture: $(ECO_TOP_DIR)/final.def
	@mkdir -p $(PICTURE_DIR) doc/images
	klayout -zz -r flow/eco_picture.py -rd start=$(TOP_DIR)/final.def -rd final=$(ECO_TOP_DIR)/final.def \
		-rd lefs="$(LAYOUT_LEFS) $(ABSTRACT_DIR)/vfpu_lane.lef" -rd png=$(PICTURE_DIR)/vfpu_slot_eco.png
	convert $(PICTURE_DIR)/vfpu_slot_eco.png -resize 720x -colors 32 PNG8:doc/images/slot_eco.png
