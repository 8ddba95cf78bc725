# Hand-off of the lane and the slot to chip integration, included by the root Makefile

HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF

# The layout stages' stamps hold the thread count of their command lines, so
# make handoff checks them with THREADS as given, and the hand-off's own
# sessions run in a second make with HANDOFF_THREADS.
HANDOFF_THREADS ?= 4

# Release
# Release 2.0 hands off the eight-lane derivative, release 1.1 the slot of
# the STATUS ECO and release 1.0 the slot as first signed off. Releases 1.0
# and 1.1 share the lane. The ECO's bench is the patched copy of the sources
# that its own sign-off reads.
HANDOFF_RELEASE ?= 2.0
HANDOFF_LANE := vfpu_lane
HANDOFF_SLOT := vfpu_slot
HANDOFF_SIGNOFF_DIR ?= $(BUILD)/signoff
HANDOFF_LANE_CONFIGURATION := signoff/vfpu_lane.toml
HANDOFF_BENCH_ARGS :=
HANDOFF_WORKLOAD_FIGURE :=
HANDOFF_ADDED :=
ifeq ($(HANDOFF_RELEASE),2.0)
# The derivative's reports run in its own make (S8_MAKE), whose BUILD is
# build/slot8, so the layout folders, the stage environments and the routed
# stage that finishing read are those of the derivative's settings. The
# paths outside that folder come in on its command line. The files carry the
# sign-off names, and the modules inside them keep their own.
HANDOFF_DIR := $(BUILD)/handoff-2.0
HANDOFF_LANE := vfpu_lane8
HANDOFF_SLOT := vfpu_slot8
HANDOFF_SLOT_DIR = $(TOP_DIR)
HANDOFF_SLOT_SIGNOFF = $(HANDOFF_SIGNOFF_DIR)/vfpu_slot8/report.json
HANDOFF_SLOT_CONFIGURATION := signoff/vfpu_slot8.toml
HANDOFF_LANE_CONFIGURATION := signoff/vfpu_lane8.toml
HANDOFF_BENCH_ROOT ?=
HANDOFF_BENCH_ARGS = +cases=$(HANDOFF_BENCH_ROOT)tests/cases
HANDOFF_WORKLOAD_FIGURE = FIGURE fp32_fma_per_cycle $(LANES).0000
HANDOFF_ADDED := handoff-scan handoff-budgets handoff-shift handoff-edges
HANDOFF_STOCK_SHIFT := 1
HANDOFF_SHIFT_CHECK := handoff-shift-check
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SLOT_DIR = $(ECO_TOP_DIR)
HANDOFF_SLOT_STAGES := eco-gds eco-views
HANDOFF_SLOT_SIGNOFF = $(HANDOFF_SIGNOFF_DIR)/vfpu_slot_eco/report.json
HANDOFF_SLOT_CONFIGURATION := signoff/vfpu_slot_eco.toml
HANDOFF_BENCH_ROOT = $(ECO_SRC)/
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SLOT_DIR = $(TOP_DIR)
HANDOFF_SLOT_STAGES := top-gds top-views
HANDOFF_SLOT_SIGNOFF = $(HANDOFF_SIGNOFF_DIR)/vfpu_slot/report.json
HANDOFF_SLOT_CONFIGURATION := signoff/vfpu_slot.toml
HANDOFF_BENCH_ROOT :=
else
$(error HANDOFF_RELEASE is 2.0, 1.1 or 1.0, not $(HANDOFF_RELEASE))
endif
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SLOT_VIEWS_DIR = $(HANDOFF_SLOT_DIR)/views
HANDOFF_SLOT_ENV = $(subst OUT_DIR=$(TOP_DIR),OUT_DIR=$(HANDOFF_SLOT_DIR),$(TOP_ENV))
HANDOFF_LANE_SIGNOFF = $(HANDOFF_SIGNOFF_DIR)/$(HANDOFF_LANE)/report.json

# Inputs that can be pointed elsewhere
HANDOFF_LANE_SPEF ?= $(LANE_DIR)/final.spef
HANDOFF_SLOT_SPEF ?= $(HANDOFF_SLOT_DIR)/final.spef
HANDOFF_KEPT ?= $(CELLS_DIR)/kept.txt

# Power and IR
# The drop is solved at the typical corner and its 0.7 V, where the
# specification's 2.5% is set. Every register file macro draws 3 mW (given
# in W) over its Liberty power, as the IR limit takes it. The platform's
# resistance table ends at M7, so M8 and M9 get M7's 1.25311E-02 kohm/um
# scaled by the square of the minimum widths (0.032 um against 0.040 um), a
# rule that M4 to M7 of the table roughly follow.
HANDOFF_POWER_CORNER := TT
HANDOFF_SUPPLY := 0.70
HANDOFF_MACRO_ADDER := 0.003
HANDOFF_M8_M9_RESISTANCE := 8.02E-03

# Constraints as handed off
# The flow's timer reads the written constraints back on the routed
# database and must find the hand-off report's slack. OpenSTA, on the
# hand-off's files alone, finds each stage's effective load in its own way
# and moves the slack by some tenths of a picosecond, so it gets a wider
# tolerance. Two of its behaviours move the slack further, and its session
# measures both, so that a larger gap must be put down to one of them (see
# doc/integration.rst, section Constraints).
HANDOFF_STA ?= sta
HANDOFF_READ_BACK_TOLERANCE := 0.1
HANDOFF_CLEAN_TOLERANCE := 0.5

# A run that fails must leave no hand-off behind, so every step clears it
# first, and the steps after the copy clear it when they fail.
HANDOFF_OUTPUTS := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LANE) $(HANDOFF_SLOT) cells summary.txt SHA256SUMS)
handoff_or_clear = ( $(1) ) || { rm -rf $(HANDOFF_OUTPUTS); exit 1; }

.PHONY: handoff handoff-reports handoff-activity handoff-timing handoff-power handoff-cells handoff-copy \
	handoff-constraints handoff-collect handoff-scan handoff-budgets handoff-shift handoff-edges handoff-shift-check

ifeq ($(HANDOFF_RELEASE),2.0)
handoff: cells slot8-src
	@$(S8_MAKE) lane-gds lane-abstract top-gds top-views
	@$(S8_MAKE) handoff-reports THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) \
		HANDOFF_SIGNOFF_DIR=$(HANDOFF_SIGNOFF_DIR) HANDOFF_BENCH_ROOT=$(S8_SRC)/
else
handoff: cells lane-gds lane-abstract $(HANDOFF_SLOT_STAGES)
	@$(MAKE) --no-print-directory handoff-reports THREADS=$(HANDOFF_THREADS)
endif

handoff-reports: handoff-collect

# Shift-mode check
# A target named here runs once the written constraints have been read back,
# with HANDOFF_DIR and HANDOFF_WORK set, and must fail on its own findings.
HANDOFF_SHIFT_CHECK ?=
HANDOFF_STOCK_SHIFT ?=

# Workload activity
# The testbench's workload run on the routed netlists of both levels, the
# cells modelled from their Liberty functions as the project's checks model
# them. The dump holds every net of the slot and of each lane, but not the
# pins inside the cells.
HANDOFF_ACTIVITY := $(HANDOFF_WORK)/activity
HANDOFF_VCD := $(HANDOFF_ACTIVITY)/workload.vcd
HANDOFF_CELL_MODELS := $(HANDOFF_ACTIVITY)/liberty_cells.v
HANDOFF_BENCH_FILES = $(addprefix $(HANDOFF_BENCH_ROOT),$(CELL_MODELS) $(MACRO_MODELS) $(RTL_PKG) $(TB_FILES))

handoff-activity:
	@rm -rf $(HANDOFF_OUTPUTS) $(HANDOFF_ACTIVITY) && mkdir -p $(HANDOFF_ACTIVITY)
	@$(call run_logged,$(HANDOFF_ACTIVITY)/models.log,$(YOSYS) -q -p \
		"$(foreach lib,$(call corner_libs,SS,RVT LVT SLVT),read_liberty -ignore_miss_func $(lib);) \
		write_verilog -noattr $(HANDOFF_CELL_MODELS).body")
	@{ echo '`timescale 1ns / 1ps'; cat $(HANDOFF_CELL_MODELS).body; \
		grep -E '^(TAPCELL|FILLER|DECAP)' $(HANDOFF_KEPT) | sed 's/.*/module &; endmodule/'; } > $(HANDOFF_CELL_MODELS)
	@rm -f $(HANDOFF_CELL_MODELS).body
	@echo "$(HANDOFF_CELL_MODELS) $(LANE_DIR)/final.v $(HANDOFF_SLOT_DIR)/final.v $(HANDOFF_BENCH_FILES) \
		flow/handoff/workload_dump.sv" | tr ' ' '\n' > $(HANDOFF_ACTIVITY)/files.f
	@$(call run_logged,$(HANDOFF_ACTIVITY)/workload.log,$(SIM_RUN) -f $(HANDOFF_ACTIVITY)/files.f \
		--top handoff_workload +test=workload +dump=$(HANDOFF_VCD) $(HANDOFF_BENCH_ARGS))
	@[ "$$(tail -n 1 $(HANDOFF_ACTIVITY)/workload.log)" = "BENCH PASS" ] || \
		{ echo "handoff: FAIL the workload run did not pass, see $(HANDOFF_ACTIVITY)/workload.log"; exit 1; }
	@grep -E '^(RUN test=workload|FIGURE)' $(HANDOFF_ACTIVITY)/workload.log
	$(if $(HANDOFF_WORKLOAD_FIGURE),@grep -qx '$(HANDOFF_WORKLOAD_FIGURE)' $(HANDOFF_ACTIVITY)/workload.log || \
		{ echo "handoff: FAIL the workload in $(HANDOFF_ACTIVITY)/workload.log did not run $(LANES) lanes"; exit 1; })

# Timing
# One session a mode and corner, each level on its own routed database. Each
# also writes its constraints as the timer holds them, and the libraries
# that it read.
# $(call handoff_timing,DESIGN,ENV,SPEF)
handoff_timing = for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			name=$(HANDOFF_WORK)/timing/$(1).$$mode.$$corner; \
			$(call run_logged,$$name.log,env $(2) CORNER=$$corner HANDOFF_MODE=$$mode \
				HANDOFF_SDC=flow/sdc/$(1).$$mode.sdc HANDOFF_SPEF=$(3) HANDOFF_REPORT=$$name.rpt \
				HANDOFF_WRITTEN_SDC=$$name.sdc HANDOFF_LIBRARY_LIST=$$name.libs \
				$(PNR_RUN) flow/handoff/timing.tcl); \
			grep '^handoff' $$name.log; \
		done; \
	done

handoff-timing:
	@rm -rf $(HANDOFF_OUTPUTS) $(HANDOFF_WORK)/timing && mkdir -p $(HANDOFF_WORK)/timing
	@$(call handoff_timing,vfpu_lane,$(LANE_ENV),$(HANDOFF_LANE_SPEF))
	@$(call handoff_timing,vfpu_slot,$(HANDOFF_SLOT_ENV),$(HANDOFF_SLOT_SPEF))

# Power and IR
# The lane first, once for each lane instance in the dump, since each lane
# instance at the top draws its own lane's power.
HANDOFF_POWER_ENV = CORNER=$(HANDOFF_POWER_CORNER) HANDOFF_SUPPLY=$(HANDOFF_SUPPLY) HANDOFF_MACRO_ADDER=$(HANDOFF_MACRO_ADDER) \
	HANDOFF_M8_M9_RESISTANCE=$(HANDOFF_M8_M9_RESISTANCE) HANDOFF_VCD=$(HANDOFF_VCD)
HANDOFF_DUT_SCOPE := handoff_workload/bench/dut
HANDOFF_LANE_SCOPES = $(foreach lane,$(shell seq 0 $$(($(LANES) - 1))),$(HANDOFF_DUT_SCOPE)/g_lane[$(lane)].u_lane)

handoff-power: handoff-activity
	@rm -rf $(HANDOFF_OUTPUTS) $(HANDOFF_WORK)/power && mkdir -p $(HANDOFF_WORK)/power
	@$(call run_logged,$(HANDOFF_WORK)/power/vfpu_lane.log,env $(LANE_ENV) $(HANDOFF_POWER_ENV) \
		HANDOFF_SDC=flow/sdc/vfpu_lane.func.sdc HANDOFF_SPEF=$(HANDOFF_LANE_SPEF) \
		HANDOFF_SCOPES="$(HANDOFF_LANE_SCOPES)" HANDOFF_LANE_POWER_OUT=$(HANDOFF_WORK)/power/lanes.txt \
		HANDOFF_WORK=$(HANDOFF_WORK)/power/vfpu_lane HANDOFF_REPORT=$(HANDOFF_WORK)/power/vfpu_lane.rpt \
		$(PNR_RUN) flow/handoff/power.tcl)
	@grep '^handoff' $(HANDOFF_WORK)/power/vfpu_lane.log
	@$(call run_logged,$(HANDOFF_WORK)/power/vfpu_slot.log,env $(HANDOFF_SLOT_ENV) $(HANDOFF_POWER_ENV) \
		HANDOFF_SDC=flow/sdc/vfpu_slot.func.sdc HANDOFF_SPEF=$(HANDOFF_SLOT_SPEF) \
		HANDOFF_SCOPES=$(HANDOFF_DUT_SCOPE) HANDOFF_LANE_POWER=$(HANDOFF_WORK)/power/lanes.txt \
		HANDOFF_WORK=$(HANDOFF_WORK)/power/vfpu_slot HANDOFF_REPORT=$(HANDOFF_WORK)/power/vfpu_slot.rpt \
		$(PNR_RUN) flow/handoff/power.tcl)
	@grep '^handoff' $(HANDOFF_WORK)/power/vfpu_slot.log
	@rm -f $(HANDOFF_VCD)

# Cell usage
handoff-cells:
	@rm -rf $(HANDOFF_OUTPUTS) $(HANDOFF_WORK)/cells && mkdir -p $(HANDOFF_WORK)/cells
	@python3 flow/handoff/cells.py --def $(LANE_DIR)/final.def --level vfpu_lane \
		$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --macro fakeregfile_64x64 \
		--kept $(HANDOFF_KEPT) --withdrawn $(CELLS_DIR)/withdrawn.txt --report $(HANDOFF_WORK)/cells/vfpu_lane.rpt
	@python3 flow/handoff/cells.py --def $(HANDOFF_SLOT_DIR)/final.def --level vfpu_slot \
		$(foreach lef,$(LAYOUT_LEFS) $(ABSTRACT_DIR)/vfpu_lane.lef,--lef $(lef)) --macro vfpu_lane \
		--kept $(HANDOFF_KEPT) --withdrawn $(CELLS_DIR)/withdrawn.txt --report $(HANDOFF_WORK)/cells/vfpu_slot.rpt

# Scan chains
# Traced from scan_in to scan_out in the routed netlists, the slot's through
# its lanes
handoff-scan:
	@rm -rf $(HANDOFF_OUTPUTS) $(HANDOFF_WORK)/scan && mkdir -p $(HANDOFF_WORK)/scan
	@$(call run_logged,$(HANDOFF_WORK)/scan/vfpu_lane.log,python3 checks/scan_chains.py \
		--netlist $(LANE_DIR)/final.v --top vfpu_lane --out $(HANDOFF_WORK)/scan/vfpu_lane.svh)
	@$(call run_logged,$(HANDOFF_WORK)/scan/vfpu_slot.log,python3 checks/scan_chains.py \
		--netlist $(LANE_DIR)/final.v --netlist $(HANDOFF_SLOT_DIR)/final.v --top vfpu_slot \
		--out $(HANDOFF_WORK)/scan/vfpu_slot.svh)
	@tail -q -n 1 $(HANDOFF_WORK)/scan/vfpu_lane.log $(HANDOFF_WORK)/scan/vfpu_slot.log

# Port budgets
# The slot's budgets against its clock pins, in the functional mode. SS and
# FF read the constraints as written for the hand-off, and TT, which has no
# written file, the project's own.
HANDOFF_BUDGET_CORNERS := SS TT FF
handoff_budget_sdc = $(if $(filter $(1),$(HANDOFF_CORNERS)),$(HANDOFF_WORK)/timing/vfpu_slot.func.$(1).sdc,flow/sdc/vfpu_slot.func.sdc)

handoff-budgets: handoff-timing
	@rm -rf $(HANDOFF_OUTPUTS) $(HANDOFF_WORK)/budgets && mkdir -p $(HANDOFF_WORK)/budgets
	@$(foreach corner,$(HANDOFF_BUDGET_CORNERS), \
		$(call run_logged,$(HANDOFF_WORK)/budgets/vfpu_slot.$(corner).log,env $(HANDOFF_SLOT_ENV) CORNER=$(corner) \
			HANDOFF_SDC=$(call handoff_budget_sdc,$(corner)) HANDOFF_SPEF=$(HANDOFF_SLOT_SPEF) \
			HANDOFF_REPORT=$(HANDOFF_WORK)/budgets/vfpu_slot.$(corner).rpt \
			HANDOFF_WRITTEN_SDC=$(HANDOFF_WORK)/budgets/vfpu_slot.$(corner).sdc \
			$(PNR_RUN) flow/handoff/port_budgets.tcl) && \
		grep '^handoff' $(HANDOFF_WORK)/budgets/vfpu_slot.$(corner).log &&) true

# Shift mode for a stock timer
# The flow's shift-mode files hold scan_en at 1 on the port. A stock timer
# then finds the clock gates' test pins constant and keeps only the gates'
# falling-edge arc, so every register behind a gate drops out. The hand-off's
# files hold scan_en on the scan enable pins of the flops and lanes instead.
# $(call handoff_kit_libraries,DESIGN,MODE,CORNER)
handoff_kit_libraries = $$(grep -F '$(LIB_DIR)/' $(HANDOFF_WORK)/timing/$(1).$(2).$(3).libs | tr '\n' ' ')
handoff_lane_view = $(if $(filter vfpu_slot,$(1)),$(2)_$(3).lib)
handoff_netlist = $(if $(filter vfpu_slot,$(1)),$(HANDOFF_SLOT_DIR),$(LANE_DIR))/final.v

handoff-shift: handoff-timing
	@rm -rf $(HANDOFF_OUTPUTS) $(HANDOFF_WORK)/shift && mkdir -p $(HANDOFF_WORK)/shift
	@$(foreach design,vfpu_lane vfpu_slot,$(foreach corner,$(HANDOFF_CORNERS), \
		name=$(HANDOFF_WORK)/shift/$(design).shift.$(corner); \
		env HANDOFF_LIBRARIES="$(call handoff_kit_libraries,$(design),shift,$(corner)) $(call handoff_lane_view,$(design),$(ABSTRACT_DIR)/vfpu_lane,$(corner))" \
			HANDOFF_NETLIST=$(call handoff_netlist,$(design)) HANDOFF_DESIGN=$(design) \
			HANDOFF_SDC=$(HANDOFF_WORK)/timing/$(design).shift.$(corner).sdc HANDOFF_SHIFT_SDC=$$name.sdc \
			$(HANDOFF_STA) -no_init -no_splash -exit flow/handoff/shift_constraints.tcl > $$name.log 2>&1; \
		grep '^handoff shift constraints' $$name.log && [ -s $$name.sdc ] || \
			{ tail -n 20 $$name.log; echo "handoff: FAIL the shift-mode constraints of $(design) at $(corner), see $$name.log"; exit 1; };))

# Outline
# The nearest shape to each edge of both levels, by layer, from their GDS
HANDOFF_LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp

handoff-edges:
	@rm -rf $(HANDOFF_OUTPUTS) $(HANDOFF_WORK)/edges && mkdir -p $(HANDOFF_WORK)/edges
	@$(PYTHON_EXE) flow/handoff/edges.py --gds $(LANE_DIR)/final.gds --lyp $(HANDOFF_LAYER_PROPERTIES) \
		--lef $(ABSTRACT_DIR)/vfpu_lane.lef --report $(HANDOFF_WORK)/edges/vfpu_lane.rpt
	@$(PYTHON_EXE) flow/handoff/edges.py --gds $(HANDOFF_SLOT_DIR)/final.gds --lyp $(HANDOFF_LAYER_PROPERTIES) \
		--lef $(HANDOFF_SLOT_VIEWS_DIR)/vfpu_slot.lef --report $(HANDOFF_WORK)/edges/vfpu_slot.rpt

# Hand-off folder
# The views, netlists, parasitics and written constraints first, so that the
# constraints can be read back from the hand-off itself. The work files keep
# the module names, and the hand-off the release's names.
HANDOFF_CELL_FILES := kept.txt withdrawn.txt removed.csv counts.csv other_dont_use.csv dont_use.txt
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
handoff_name = $(if $(filter vfpu_lane,$(1)),$(HANDOFF_LANE),$(HANDOFF_SLOT))
handoff_sdc_source = $(HANDOFF_WORK)/$(if $(and $(HANDOFF_STOCK_SHIFT),$(filter shift.%,$(2))),shift,timing)/$(1).$(2).sdc

handoff-copy: handoff-timing handoff-power handoff-cells $(HANDOFF_ADDED)
	@python3 flow/handoff/collect.py copy --out $(HANDOFF_DIR) \
		--copy $(HANDOFF_LANE)/$(HANDOFF_LANE).gds=$(LANE_DIR)/final.gds \
		--copy $(HANDOFF_LANE)/$(HANDOFF_LANE).lef=$(ABSTRACT_DIR)/vfpu_lane.lef \
		$(foreach corner,$(ABSTRACT_CORNERS),--copy $(HANDOFF_LANE)/$(HANDOFF_LANE)_$(corner).lib=$(ABSTRACT_DIR)/vfpu_lane_$(corner).lib) \
		--copy $(HANDOFF_LANE)/$(HANDOFF_LANE).v=$(LANE_DIR)/final.v \
		--copy $(HANDOFF_LANE)/$(HANDOFF_LANE).spef=$(HANDOFF_LANE_SPEF) \
		--copy $(HANDOFF_SLOT)/$(HANDOFF_SLOT).gds=$(HANDOFF_SLOT_DIR)/final.gds \
		--copy $(HANDOFF_SLOT)/$(HANDOFF_SLOT).lef=$(HANDOFF_SLOT_VIEWS_DIR)/vfpu_slot.lef \
		$(foreach corner,$(ABSTRACT_CORNERS),--copy $(HANDOFF_SLOT)/$(HANDOFF_SLOT)_$(corner).lib=$(HANDOFF_SLOT_VIEWS_DIR)/vfpu_slot_$(corner).lib) \
		--copy $(HANDOFF_SLOT)/$(HANDOFF_SLOT).v=$(HANDOFF_SLOT_DIR)/final.v \
		--copy $(HANDOFF_SLOT)/$(HANDOFF_SLOT).spef=$(HANDOFF_SLOT_SPEF) \
		$(foreach design,vfpu_lane vfpu_slot,$(foreach case,$(HANDOFF_CASES), \
			--copy $(call handoff_name,$(design))/sdc/$(call handoff_name,$(design)).$(case).sdc=$(call handoff_sdc_source,$(design),$(case)))) \
		$(foreach file,$(HANDOFF_CELL_FILES),--copy cells/$(file)=$(CELLS_DIR)/$(file)) \
		--copy cells/restricted_cells.py=flow/cells/restricted_cells.py

# Constraints read back
# Each written file is first searched for anything beyond plain SDC, so that
# no session sources a script through it. The clean session is OpenSTA with
# the kit's Liberty files that the flow's session read, the lane's view from
# the hand-off at the top, and the level's netlist, parasitics and
# constraints from the hand-off.
# $(call handoff_read_back,DESIGN,ENV,SPEF)
handoff_read_back = for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			name=$(HANDOFF_WORK)/constraints/$(1).$$mode.$$corner; \
			$(call run_logged,$$name.read_back.log,env $(2) CORNER=$$corner \
				HANDOFF_SDC=$(HANDOFF_DIR)/$(call handoff_name,$(1))/sdc/$(call handoff_name,$(1)).$$mode.$$corner.sdc HANDOFF_SPEF=$(3) \
				$(PNR_RUN) flow/handoff/read_back.tcl); \
		done; \
	done
# $(call handoff_clean,DESIGN,LIBRARIES)
handoff_clean = for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			name=$(HANDOFF_WORK)/constraints/$(1).$$mode.$$corner; \
			files=$(HANDOFF_DIR)/$(call handoff_name,$(1)); \
			env HANDOFF_KIT=$(LIB_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DESIGN=$(1) \
				HANDOFF_LIBRARIES="$$(grep -F '$(LIB_DIR)/' $(HANDOFF_WORK)/timing/$(1).$$mode.$$corner.libs | tr '\n' ' ') $(2)" \
				HANDOFF_NETLIST=$$files/$(call handoff_name,$(1)).v HANDOFF_SPEF=$$files/$(call handoff_name,$(1)).spef \
				HANDOFF_SDC=$$files/sdc/$(call handoff_name,$(1)).$$mode.$$corner.sdc \
				$(HANDOFF_STA) -no_init -no_splash -exit flow/handoff/clean_timing.tcl > $$name.clean.log 2>&1 || \
				{ tail -n 20 $$name.clean.log; echo "handoff: FAIL the clean session stopped, see $$name.clean.log"; exit 1; }; \
		done; \
	done

handoff-constraints: handoff-copy
	@rm -rf $(HANDOFF_WORK)/constraints && mkdir -p $(HANDOFF_WORK)/constraints
	@$(call handoff_or_clear,python3 flow/handoff/constraints.py scan $(HANDOFF_DIR)/*/sdc/*.sdc)
	@$(call handoff_or_clear,$(call handoff_read_back,vfpu_lane,$(LANE_ENV),$(HANDOFF_LANE_SPEF)))
	@$(call handoff_or_clear,$(call handoff_read_back,vfpu_slot,$(HANDOFF_SLOT_ENV),$(HANDOFF_SLOT_SPEF)))
	@$(call handoff_or_clear,$(call handoff_clean,vfpu_lane,))
	@$(call handoff_or_clear,$(call handoff_clean,vfpu_slot,$(HANDOFF_DIR)/$(HANDOFF_LANE)/$(HANDOFF_LANE)_$$corner.lib))
	@$(call handoff_or_clear,python3 flow/handoff/constraints.py check \
		--read-back-tolerance $(HANDOFF_READ_BACK_TOLERANCE) --clean-tolerance $(HANDOFF_CLEAN_TOLERANCE) \
		$(foreach design,vfpu_lane vfpu_slot,$(foreach case,$(HANDOFF_CASES), \
			--case $(design).$(case)=$(HANDOFF_WORK)/timing/$(design).$(case).rpt,$(HANDOFF_WORK)/constraints/$(design).$(case))) \
		$(foreach design,vfpu_lane vfpu_slot,--out $(design)=$(HANDOFF_WORK)/constraints/$(design).rpt))

# Timed flops of the shift mode
# A plain OpenSTA session on the hand-off's own files counts the flops whose
# scan input has both a setup and a hold check, and at the top every input
# check and output arc of the lane views.
handoff-shift-check: handoff-constraints
	@mkdir -p $(HANDOFF_WORK)/shift
	@$(call handoff_or_clear,$(foreach design,vfpu_lane vfpu_slot,$(foreach corner,$(HANDOFF_CORNERS), \
		name=$(HANDOFF_WORK)/shift/$(design).$(corner).coverage; \
		files=$(HANDOFF_DIR)/$(call handoff_name,$(design)); \
		env HANDOFF_KIT=$(LIB_DIR) HANDOFF_LEVEL=$(call handoff_name,$(design)) CORNER=$(corner) \
			HANDOFF_LIBRARIES="$(call handoff_kit_libraries,$(design),shift,$(corner)) $(call handoff_lane_view,$(design),$(HANDOFF_DIR)/$(HANDOFF_LANE)/$(HANDOFF_LANE),$(corner))" \
			HANDOFF_NETLIST=$$files/$(call handoff_name,$(design)).v HANDOFF_DESIGN=$(design) \
			HANDOFF_SPEF=$$files/$(call handoff_name,$(design)).spef \
			HANDOFF_SDC=$$files/sdc/$(call handoff_name,$(design)).shift.$(corner).sdc \
			$(HANDOFF_STA) -no_init -no_splash -exit flow/handoff/shift_coverage.tcl > $$name.log 2>&1 && \
		grep -E '^handoff shift $(call handoff_name,$(design)) $(corner): flops [0-9]+, timed [0-9]+, untimed 0$$' $$name.log || \
			{ grep '^handoff shift' $$name.log | tail -n 5; echo "handoff: FAIL shift-mode flops untimed in a stock timer, see $$name.log"; exit 1; };)))

# Reports, summary and checksums
# The power and drop reports carry the sign-off runs' own figures beside the
# flow's, read from each run's report, and the limits that apply to them.
# Release 2.0 adds the scan chains, the slot's port budgets, the stages that
# finishing read, and the extraction rules, whose corners decide how many
# parasitics files each level needs.
HANDOFF_EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_ADDED_REPORTS = $(if $(HANDOFF_ADDED), \
	--scan $(HANDOFF_LANE)=$(HANDOFF_WORK)/scan/vfpu_lane.log --scan $(HANDOFF_SLOT)=$(HANDOFF_WORK)/scan/vfpu_slot.log \
	$(foreach corner,$(HANDOFF_BUDGET_CORNERS),--budgets $(HANDOFF_SLOT)=$(HANDOFF_WORK)/budgets/vfpu_slot.$(corner).rpt) \
	--module $(HANDOFF_LANE)=vfpu_lane --module $(HANDOFF_SLOT)=vfpu_slot \
	--finished $(HANDOFF_LANE)=$(LANE_ROUTED_STAGE) --finished $(HANDOFF_SLOT)=$(TOP_ROUTED_STAGE) \
	--extraction-rules $(HANDOFF_EXTRACTION_RULES) \
	$(foreach design,vfpu_lane vfpu_slot,--edges $(call handoff_name,$(design))=$(HANDOFF_WORK)/edges/$(design).rpt) \
	$(foreach design,vfpu_lane vfpu_slot,$(foreach corner,$(HANDOFF_CORNERS), \
		--shift $(call handoff_name,$(design))=$(HANDOFF_WORK)/shift/$(design).$(corner).coverage.log)))

handoff-collect: handoff-constraints $(HANDOFF_SHIFT_CHECK)
	@$(call handoff_or_clear,python3 flow/handoff/collect.py report --out $(HANDOFF_DIR) --release $(HANDOFF_RELEASE) \
		$(foreach design,vfpu_lane vfpu_slot,$(foreach case,$(HANDOFF_CASES), \
			--timing $(call handoff_name,$(design))=$(HANDOFF_WORK)/timing/$(design).$(case).rpt)) \
		$(foreach design,vfpu_lane vfpu_slot,--constraints $(call handoff_name,$(design))=$(HANDOFF_WORK)/constraints/$(design).rpt) \
		$(foreach design,vfpu_lane vfpu_slot,--power $(call handoff_name,$(design))=$(HANDOFF_WORK)/power/$(design).rpt) \
		$(foreach design,vfpu_lane vfpu_slot,--cells $(call handoff_name,$(design))=$(HANDOFF_WORK)/cells/$(design).rpt) \
		--signoff $(HANDOFF_LANE)=$(HANDOFF_LANE_SIGNOFF) --signoff $(HANDOFF_SLOT)=$(HANDOFF_SLOT_SIGNOFF) \
		--configuration $(HANDOFF_LANE)=$(HANDOFF_LANE_CONFIGURATION) --configuration $(HANDOFF_SLOT)=$(HANDOFF_SLOT_CONFIGURATION) \
		--layout $(HANDOFF_LANE)=$(LANE_DIR)/final.def --layout $(HANDOFF_SLOT)=$(HANDOFF_SLOT_DIR)/final.def \
		$(HANDOFF_ADDED_REPORTS))
