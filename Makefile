# NAUTICAL-VFPU build: cell list, lint, simulation and synthesis of both levels

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Sources
# These lists are the only place that names the RTL and bench files. Every
# module has a file of its own, so a folder's files are its modules.
RTL_PKG := rtl/vfpu_pkg.sv
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_LANE := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
MACRO_MODELS := $(sort $(wildcard rtl/macro_models/*.sv))
CELL_MODELS := $(sort $(wildcard tb/cells/*.sv))
LANE_FILES := $(RTL_PKG) $(RTL_COMMON) $(RTL_LANE)
SLOT_FILES := $(LANE_FILES) $(RTL_TOP)

TB_TOP ?= vfpu_tb
TB_FILES ?= $(sort $(wildcard tb/*.sv))
# One word a run, plusargs without their + and joined by commas, as in
# test=flags,seed=2
TB_TESTS := protocol workload r1_exact fp32_random fp16_random backtoback xform network \
	collisions flags core_reset axi_reset
TB_RUNS ?= $(addprefix test=,$(TB_TESTS))

# Libraries
# Synthesis reads the slow corner of the Vts in SYNTH_VTS, then the macro.
SYNTH_VTS ?= RVT LVT SLVT
corner_libs = $(filter-out %FAKE.lib,$(foreach vt,$(2),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))))
MACRO_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LIB_FILES = $(call corner_libs,SS,$(SYNTH_VTS)) $(MACRO_LIB)
SYNTH_LEF_FILES = $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(wildcard $(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_*.lef)) \
	$(LEF_DIR)/fakeregfile_64x64.lef

# Content stamps
# A stage runs again only when the sha256 of its command line, the tool
# versions and its input files differs from the one that its last good run
# wrote beside its output. Dates are never compared, so a fresh checkout or a
# touched file with the same content does not rebuild anything.
# $(call stamped,OUTPUT,INPUT_FILES,COMMAND)
define stamped
$(shell mkdir -p $(dir $(1)))
$(file >$(1).cmd,$(strip $(3)) $(TOOL_VERSIONS))
@sum=$$(sha256sum $(1).cmd $(sort $(2)) | cut -c1-64 | sha256sum | cut -c1-64) && \
if [ -e $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$sum" ]; then \
	echo "$(1): inputs unchanged"; \
else \
	rm -f $(1).sha256 && echo "$(1): running" && $(3) && echo "$$sum" > $(1).sha256; \
fi
endef

# $(call run_logged,LOG,COMMAND)
run_logged = { $(2); } > $(1) 2>&1 || { tail -n 40 $(1); echo "failed, see $(1)"; exit 1; }

.PHONY: all help cells synth-lane synth-top synth equiv-lane equiv-lane-placed equiv-top lint sim clean ci FORCE
FORCE:

help:
	@echo "make             both levels to GDS, the views and make checks"
	@echo "make cells       restricted cell list (build/cells)"
	@echo "make lint        lint both levels"
	@echo "make sim         testbench runs on the RTL (TB_RUNS)"
	@echo "make synth-lane  synthesis of vfpu_lane (build/lane/synth)"
	@echo "make synth-top   synthesis of vfpu_slot, lanes as black boxes (build/top/synth)"
	@echo "make equiv-lane  synthesized vfpu_lane against its RTL"
	@echo "make equiv-top   synthesized vfpu_slot against its RTL"
	@echo "make flow        layout targets of flow/flow.mk"
	@echo "make handoff     hand-off views and reports of release 2.0 (build/handoff-2.0),"
	@echo "                 HANDOFF_RELEASE=1.1 or 1.0 for the six-lane slot's (build/handoff)"
	@echo "make pictures    layout pictures in doc/images"
	@echo "make eco-gds     release 1.1: the STATUS ECO on the routed slot (build/eco)"
	@echo "make eco-sim     testbench runs on release 1.1's patched RTL"
	@echo "make eco-checks  make checks on the ECO'd slot"

# Restricted cell list
CELLS_DIR := $(BUILD)/cells
CELLS_TCL := $(CELLS_DIR)/dont_use.tcl
CELLS_SYNTH := $(CELLS_DIR)/dont_use_synth.txt
KIT_FILES := $(foreach tag,R L SL,$(wildcard $(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_*.lef)) \
	$(wildcard $(LEF_DIR)/asap7sc7p5t_DF*.lef) \
	$(call corner_libs,SS,RVT LVT SLVT) $(call corner_libs,FF,RVT LVT SLVT)

cells: $(CELLS_TCL)

$(CELLS_TCL): FORCE
	$(call stamped,$@,flow/cells/restricted_cells.py $(KIT_FILES), \
		python3 flow/cells/restricted_cells.py --platform $(PLATFORM_DIR) --out $(CELLS_DIR))

$(CELLS_SYNTH): $(CELLS_TCL)

# Synthesis
# Each level is synthesized from its own SDC for the functional mode. The
# top reads only the lane's module header and keeps every lane as a black
# box, which the layout replaces by the hardened partition.
LANE_SYNTH ?= $(BUILD)/lane/synth
LANE_NETLIST := $(LANE_SYNTH)/vfpu_lane.v
LANE_SDC ?= flow/sdc/vfpu_lane.func.sdc
LANE_SDC_FILES ?= $(LANE_SDC) flow/sdc/common.sdc flow/sdc/drivers.sdc flow/sdc/vfpu_lane.ports.sdc
LANE_KEEP ?= vfpu_regfile vfpu_cfma vfpu_mul24 vfpu_sum3

TOP_SYNTH ?= $(BUILD)/top/synth
TOP_NETLIST := $(TOP_SYNTH)/vfpu_slot.v
TOP_SDC ?= flow/sdc/vfpu_slot.func.sdc
TOP_SDC_FILES ?= $(TOP_SDC) flow/sdc/common.sdc flow/sdc/drivers.sdc flow/sdc/vfpu_slot.ports.sdc
TOP_KEEP ?= vfpu_issue vfpu_xbar vfpu_collect vfpu_csr vfpu_loadport vfpu_reset
TOP_FILES := $(RTL_PKG) $(RTL_COMMON) rtl/lane/vfpu_lane.sv $(RTL_TOP)

SYNTH_SDC_FILES := $(foreach dir,$(SYNTH_SDC_DIRS),$(wildcard $(dir)/*.tcl))

# $(call synth_command,DIR,TOP,FILE_LIST,SDC,BLACKBOXES,KEEP)
synth_command = mkdir -p $(1)/reports && \
	$(call run_logged,$(1)/synth.log,env SYNTH_TOP=$(2) SYNTH_FILES=$(3) \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_LEFS="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE=$(CELLS_SYNTH) SYNTH_SDC=$(4) SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" \
	SYNTH_BLACKBOXES="$(5)" SYNTH_KEEP="$(6)" SYNTH_NETLIST=$(1)/$(2).v \
	SYNTH_REPORTS=$(1)/reports SYNTH_STAGES=$(1)/stages SYNTH_THREADS=$(THREADS) \
	$(call SYNTH_RUN,$(1)/reports))

synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

$(LANE_NETLIST): $(CELLS_TCL) FORCE
	$(shell mkdir -p $(LANE_SYNTH))
	$(file >$(LANE_SYNTH)/files.f,$(LANE_FILES))
	$(call stamped,$@,$(LANE_SYNTH)/files.f $(LANE_FILES) $(SYNTH_SCRIPT) $(CELLS_SYNTH) \
		$(LANE_SDC_FILES) $(SYNTH_SDC_FILES) $(SYNTH_LIB_FILES) $(SYNTH_LEF_FILES), \
		$(call synth_command,$(LANE_SYNTH),vfpu_lane,$(LANE_SYNTH)/files.f,$(LANE_SDC),,$(LANE_KEEP)))

$(TOP_NETLIST): $(CELLS_TCL) FORCE
	$(shell mkdir -p $(TOP_SYNTH))
	$(file >$(TOP_SYNTH)/files.f,$(TOP_FILES))
	$(call stamped,$@,$(TOP_SYNTH)/files.f $(TOP_FILES) $(SYNTH_SCRIPT) $(CELLS_SYNTH) \
		$(TOP_SDC_FILES) $(SYNTH_SDC_FILES) $(SYNTH_LIB_FILES) $(SYNTH_LEF_FILES), \
		$(call synth_command,$(TOP_SYNTH),vfpu_slot,$(TOP_SYNTH)/files.f,$(TOP_SDC),vfpu_lane,$(TOP_KEEP)))

# Equivalence of the synthesized netlists
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder under build/, with the reference one level down.
# $(call equiv_command,DIR,TOP,FILES,NETLIST,BLACKBOXES,CLOCKS,STAGES,REMOVED_OUTPUTS)
equiv_command = rm -rf $(1) && mkdir -p $(1)/reference && \
	$(call run_logged,$(1)/reference.log,$(EQUIV_REF) --top $(2) \
		$(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
		$(call EQUIV_REF_REMOVE,$(8)) -o $(1)/reference/$(2).v $(3)) && \
	$(call equiv_job,$(1)/job.yaml,$(1)/reference/$(2).v,$(strip $(4)),$(2),$(SYNTH_LIB_FILES),$(strip $(6)),$(strip $(7))) && \
	cd $(1) && $(call run_logged,equiv.log,$(EQUIV_RUN) job.yaml) && tail -n 3 equiv.log

LANE_EQUIV := $(BUILD)/lane/equiv
TOP_EQUIV := $(BUILD)/top/equiv

equiv-lane: $(LANE_NETLIST)
	@$(call equiv_command,$(realpath $(BUILD))/lane/equiv,vfpu_lane,$(LANE_FILES), \
		$(realpath $(LANE_NETLIST)),,clk,$(realpath $(LANE_SYNTH))/stages)

# The placed lane carries scan chains that the RTL lacks, so its scan outputs
# are taken off a copy of the netlist and off the reference, and the job
# holds scan_en low.
LANE_PLACED_NETLIST := $(BUILD)/lane/3_detail_place.v

equiv-lane-placed: $(BUILD)/lane/3_detail_place.odb
	@mkdir -p $(BUILD)/lane/equiv_placed_netlist
	python3 flow/strip_ports.py $(LANE_PLACED_NETLIST) $(BUILD)/lane/equiv_placed_netlist/vfpu_lane.v \
		--top vfpu_lane --port scan_out
	@$(call equiv_command,$(realpath $(BUILD))/lane/equiv_placed,vfpu_lane,$(LANE_FILES), \
		$(realpath $(BUILD))/lane/equiv_placed_netlist/vfpu_lane.v,,clk,$(realpath $(LANE_SYNTH))/stages,scan_out)

equiv-top: $(TOP_NETLIST)
	@$(call equiv_command,$(realpath $(BUILD))/top/equiv,vfpu_slot,$(TOP_FILES), \
		$(realpath $(TOP_NETLIST)),vfpu_lane,clk axi_clk,$(realpath $(TOP_SYNTH))/stages)

# Lint
# Both levels go through the synthesis front end's rules for hand-written
# RTL, and through Verilator, which the sign-off bench runs on.
LINT_DIR := $(BUILD)/lint

lint:
	@mkdir -p $(LINT_DIR)
	@$(call run_logged,$(LINT_DIR)/lane.log,$(LINT_RUN) --top vfpu_lane \
		$(call LINT_TRUSTED,$(CELL_MODELS) $(MACRO_MODELS)) $(LANE_FILES))
	@$(call run_logged,$(LINT_DIR)/slot.log,$(LINT_RUN) --top vfpu_slot \
		$(call LINT_TRUSTED,$(CELL_MODELS) $(MACRO_MODELS)) $(SLOT_FILES))
	@$(call run_logged,$(LINT_DIR)/slot_verilator.log,$(VERILATOR_LINT) --top-module vfpu_slot \
		$(CELL_MODELS) $(MACRO_MODELS) $(SLOT_FILES))
	@echo "lint: vfpu_lane and vfpu_slot clean"

# Simulation
SIM_DIR := $(BUILD)/sim
SIM_LIST := $(SIM_DIR)/files.f

sim:
	@if [ -z "$(strip $(TB_RUNS))" ] || [ -z "$(strip $(TB_FILES))" ]; then \
		echo "sim: no testbench runs are listed"; exit 1; fi
	$(shell mkdir -p $(SIM_DIR))
	$(file >$(SIM_LIST),$(CELL_MODELS) $(MACRO_MODELS) $(SLOT_FILES) $(TB_FILES))
	@failed=0; \
	for run in $(TB_RUNS); do \
		log=$(SIM_DIR)/$${run//[=,]/_}.log; \
		plusargs="+$${run//,/ +}"; \
		if $(SIM_RUN) -f $(SIM_LIST) --top $(TB_TOP) $$plusargs > $$log 2>&1 \
			&& [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run ($$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(CELLS_DIR) $(LANE_SYNTH) $(TOP_SYNTH) $(LANE_EQUIV) $(TOP_EQUIV) $(LINT_DIR) $(SIM_DIR)

# Layout
# flow/flow.mk adds the layout stages and lists them in FLOW_TARGETS. Its
# recipes take the netlists and the cell list through LANE_NETLIST,
# TOP_NETLIST and CELLS_TCL, and the router through PNR_RUN.
-include flow/flow.mk
-include flow/backend.mk
-include flow/top_backend.mk
-include checks/checks.mk
-include checks/survivors.mk
-include flow/handoff.mk
-include eco/eco.mk
-include slot8/slot8.mk

.PHONY: flow
flow: $(FLOW_TARGETS)

# Every layout result from the committed sources, release 1.1's ECO and the
# eight-lane derivative, then the project's checks on each slot
all: flow
	$(MAKE) eco-gds eco-views
	$(MAKE) slot8-top
	$(MAKE) checks
	$(MAKE) eco-checks
	$(MAKE) slot8-checks

# Continuous integration
# The reference model's self-test at six and eight lanes, then side by side:
# the sign-off command's function checks, the lanes through placement with
# their floorplan and scan checks, the placed lane netlist proved against
# the RTL, the early sign-off of each level, and the surviving mutants
# beside the original lane. Mutants and coverage run on the lane and on the
# derivative's slot. The released slots' RTL is frozen, and vfpu_lane8's is
# vfpu_lane's, so their mutants and coverage run whole in make signoff
# instead. Each sign-off run gets its own folder, since a run empties it.
CI_SIGNOFF := $(BUILD)/signoff-ci
CI_CHECKS := lock,design,bench,mutants,coverage
CI_CHECKS_FROZEN := lock,design,bench

.PHONY: ci ci-layout ci-signoff-vfpu_lane ci-signoff-vfpu_slot ci-signoff-vfpu_slot_eco \
	ci-signoff-vfpu_lane8 ci-signoff-vfpu_slot8
ci:
	python3 -m unittest model.test_model
	$(MAKE) eco-model
	$(MAKE) slot8-model
	$(MAKE) synth-lane
	$(MAKE) -j7 --output-sync=target ci-signoff-vfpu_slot8 ci-signoff-vfpu_lane ci-signoff-vfpu_slot \
		ci-signoff-vfpu_slot_eco ci-signoff-vfpu_lane8 ci-layout slot8-early survivors

ci-signoff-vfpu_lane ci-signoff-vfpu_slot8:
	signoff run signoff/$(@:ci-signoff-%=%).toml --only $(CI_CHECKS) --out $(CI_SIGNOFF)/$(@:ci-signoff-%=%)

ci-signoff-vfpu_slot ci-signoff-vfpu_slot_eco ci-signoff-vfpu_lane8:
	signoff run signoff/$(@:ci-signoff-%=%).toml --only $(CI_CHECKS_FROZEN) --out $(CI_SIGNOFF)/$(@:ci-signoff-%=%)

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv-lane-placed
	$(MAKE) lane-early
	$(MAKE) top-early

# Layout pictures
# Placed cells of the lane and the slot, drawn from the DEFs of PICTURE_STAGE
# and joined side by side, the top's routing congestion map from make
# top-congestion, and the routed slot from its GDS for the README.
PICTURE_STAGE ?= 3_detail_place
PICTURE_DIR := $(BUILD)/pictures

pictures:
	@mkdir -p $(PICTURE_DIR) doc/images
	klayout -zz -r flow/picture.py -rd layout=$(BUILD)/lane/$(PICTURE_STAGE).def \
		-rd lefs="$(LAYOUT_LEFS)" -rd png=$(PICTURE_DIR)/vfpu_lane.png
	klayout -zz -r flow/picture.py -rd layout=$(BUILD)/top/$(PICTURE_STAGE).def \
		-rd lefs="$(LAYOUT_LEFS) $(BUILD)/lane/abstract/vfpu_lane.lef" -rd png=$(PICTURE_DIR)/vfpu_slot.png
	convert \( $(PICTURE_DIR)/vfpu_slot.png -resize 480x370 \) \( $(PICTURE_DIR)/vfpu_lane.png -resize 480x370 \) \
		-bordercolor white -border 4 -background white -gravity center +append -colors 32 PNG8:doc/images/slot_placed.png
	convert $(BUILD)/top/reports/5_route.congestion.png -resize 800x -colors 32 PNG8:doc/images/slot_congestion.png
	klayout -zz -r flow/routed_picture.py -rd gds=$(BUILD)/top/final.gds -rd png=$(PICTURE_DIR)/vfpu_slot_routed.png -rd width=720
	convert $(PICTURE_DIR)/vfpu_slot_routed.png -colors 32 PNG8:doc/images/slot_routed.png

# Sign-off
# Both levels of release 1.0 from their sources to GDS, then the ECO of
# release 1.1 on the released slot, then both levels of the eight-lane
# derivative. The sign-off command runs on every level, and the project's
# own checks on each slot. The derivative's levels are all run even when one
# fails, and the target fails at the end. Misses stand in signoff/pending
# with their figures.
.PHONY: signoff
signoff:
	$(MAKE) lane-gds lane-abstract
	signoff run signoff/vfpu_lane.toml
	$(MAKE) top-gds top-congestion top-views
	signoff run signoff/vfpu_slot.toml
	$(MAKE) eco-gds eco-views
	signoff run signoff/vfpu_slot_eco.toml
	$(MAKE) checks
	$(MAKE) eco-checks
	$(MAKE) slot8-signoff
