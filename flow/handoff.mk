# Hand-off of the lane and the slot to chip integration, included by the root Makefile

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF

# The layout stages' stamps hold the thread count of their command lines, so
# make handoff checks them with THREADS as given, and the hand-off's own
# sessions run in a second make with HANDOFF_THREADS.
HANDOFF_THREADS ?= 4

# Release
# Release 1.1 hands off the slot of the STATUS ECO, release 1.0 the slot as
# first signed off. The lane is the same in both. The ECO's bench is the
# patched copy of the sources that its own sign-off reads.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_SLOT_DIR = $(ECO_TOP_DIR)
HANDOFF_SLOT_STAGES := eco-gds eco-views
HANDOFF_SLOT_SIGNOFF = $(BUILD)/signoff/vfpu_slot_eco/report.json
HANDOFF_SLOT_CONFIGURATION := signoff/vfpu_slot_eco.toml
HANDOFF_BENCH_ROOT = $(ECO_SRC)/
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_SLOT_DIR = $(TOP_DIR)
HANDOFF_SLOT_STAGES := top-gds top-views
HANDOFF_SLOT_SIGNOFF = $(BUILD)/signoff/vfpu_slot/report.json
HANDOFF_SLOT_CONFIGURATION := signoff/vfpu_slot.toml
HANDOFF_BENCH_ROOT :=
else
$(error HANDOFF_RELEASE is 1.0 or 1.1, not $(HANDOFF_RELEASE))
endif
HANDOFF_SLOT_VIEWS_DIR = $(HANDOFF_SLOT_DIR)/views
HANDOFF_SLOT_ENV = $(subst OUT_DIR=$(TOP_DIR),OUT_DIR=$(HANDOFF_SLOT_DIR),$(TOP_ENV))
HANDOFF_LANE_SIGNOFF = $(BUILD)/signoff/vfpu_lane/report.json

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
HANDOFF_OUTPUTS := $(addprefix $(HANDOFF_DIR)/,vfpu_lane vfpu_slot cells summary.txt SHA256SUMS)
handoff_or_clear = ( $(1) ) || { rm -rf $(HANDOFF_OUTPUTS); exit 1; }

.PHONY: handoff handoff-reports handoff-activity handoff-timing handoff-power handoff-cells handoff-copy \
	handoff-constraints handoff-collect

handoff: cells lane-gds lane-abstract $(HANDOFF_SLOT_STAGES)
	@$(MAKE) --no-print-directory handoff-reports THREADS=$(HANDOFF_THREADS)

handoff-reports: handoff-collect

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
		--top handoff_workload +test=workload +dump=$(HANDOFF_VCD))
	@[ "$$(tail -n 1 $(HANDOFF_ACTIVITY)/workload.log)" = "BENCH PASS" ] || \
		{ echo "handoff: FAIL the workload run did not pass, see $(HANDOFF_ACTIVITY)/workload.log"; exit 1; }
	@grep '^RUN test=workload' $(HANDOFF_ACTIVITY)/workload.log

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

# Hand-off folder
# The views, netlists, parasitics and written constraints first, so that the
# constraints can be read back from the hand-off itself.
HANDOFF_CELL_FILES := kept.txt withdrawn.txt removed.csv counts.csv other_dont_use.csv dont_use.txt
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))

handoff-copy: handoff-timing handoff-power handoff-cells
	@python3 flow/handoff/collect.py copy --out $(HANDOFF_DIR) \
		--copy vfpu_lane/vfpu_lane.gds=$(LANE_DIR)/final.gds \
		--copy vfpu_lane/vfpu_lane.lef=$(ABSTRACT_DIR)/vfpu_lane.lef \
		$(foreach corner,$(ABSTRACT_CORNERS),--copy vfpu_lane/vfpu_lane_$(corner).lib=$(ABSTRACT_DIR)/vfpu_lane_$(corner).lib) \
		--copy vfpu_lane/vfpu_lane.v=$(LANE_DIR)/final.v \
		--copy vfpu_lane/vfpu_lane.spef=$(HANDOFF_LANE_SPEF) \
		--copy vfpu_slot/vfpu_slot.gds=$(HANDOFF_SLOT_DIR)/final.gds \
		--copy vfpu_slot/vfpu_slot.lef=$(HANDOFF_SLOT_VIEWS_DIR)/vfpu_slot.lef \
		$(foreach corner,$(ABSTRACT_CORNERS),--copy vfpu_slot/vfpu_slot_$(corner).lib=$(HANDOFF_SLOT_VIEWS_DIR)/vfpu_slot_$(corner).lib) \
		--copy vfpu_slot/vfpu_slot.v=$(HANDOFF_SLOT_DIR)/final.v \
		--copy vfpu_slot/vfpu_slot.spef=$(HANDOFF_SLOT_SPEF) \
		$(foreach design,vfpu_lane vfpu_slot,$(foreach case,$(HANDOFF_CASES), \
			--copy $(design)/sdc/$(design).$(case).sdc=$(HANDOFF_WORK)/timing/$(design).$(case).sdc)) \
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
				HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sdc/$(1).$$mode.$$corner.sdc HANDOFF_SPEF=$(3) \
				$(PNR_RUN) flow/handoff/read_back.tcl); \
		done; \
	done
# $(call handoff_clean,DESIGN,LIBRARIES)
handoff_clean = for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			name=$(HANDOFF_WORK)/constraints/$(1).$$mode.$$corner; \
			env HANDOFF_KIT=$(LIB_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DESIGN=$(1) \
				HANDOFF_LIBRARIES="$$(grep -F '$(LIB_DIR)/' $(HANDOFF_WORK)/timing/$(1).$$mode.$$corner.libs | tr '\n' ' ') $(2)" \
				HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
				HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sdc/$(1).$$mode.$$corner.sdc \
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
	@$(call handoff_or_clear,$(call handoff_clean,vfpu_slot,$(HANDOFF_DIR)/vfpu_lane/vfpu_lane_$$corner.lib))
	@$(call handoff_or_clear,python3 flow/handoff/constraints.py check \
		--read-back-tolerance $(HANDOFF_READ_BACK_TOLERANCE) --clean-tolerance $(HANDOFF_CLEAN_TOLERANCE) \
		$(foreach design,vfpu_lane vfpu_slot,$(foreach case,$(HANDOFF_CASES), \
			--case $(design).$(case)=$(HANDOFF_WORK)/timing/$(design).$(case).rpt,$(HANDOFF_WORK)/constraints/$(design).$(case))) \
		$(foreach design,vfpu_lane vfpu_slot,--out $(design)=$(HANDOFF_WORK)/constraints/$(design).rpt))

# Reports, summary and checksums
# The power and drop reports carry the sign-off runs' own figures beside the
# flow's, read from each run's report, and the limits that apply to them.
handoff-collect: handoff-constraints
	@$(call handoff_or_clear,python3 flow/handoff/collect.py report --out $(HANDOFF_DIR) --release $(HANDOFF_RELEASE) \
		$(foreach design,vfpu_lane vfpu_slot,$(foreach case,$(HANDOFF_CASES), \
			--timing $(design)=$(HANDOFF_WORK)/timing/$(design).$(case).rpt)) \
		$(foreach design,vfpu_lane vfpu_slot,--constraints $(design)=$(HANDOFF_WORK)/constraints/$(design).rpt) \
		$(foreach design,vfpu_lane vfpu_slot,--power $(design)=$(HANDOFF_WORK)/power/$(design).rpt) \
		$(foreach design,vfpu_lane vfpu_slot,--cells $(design)=$(HANDOFF_WORK)/cells/$(design).rpt) \
		--signoff vfpu_lane=$(HANDOFF_LANE_SIGNOFF) --signoff vfpu_slot=$(HANDOFF_SLOT_SIGNOFF) \
		--configuration vfpu_lane=signoff/vfpu_lane.toml --configuration vfpu_slot=$(HANDOFF_SLOT_CONFIGURATION) \
		--layout vfpu_lane=$(LANE_DIR)/final.def --layout vfpu_slot=$(HANDOFF_SLOT_DIR)/final.def)
