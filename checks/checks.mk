# Checks of the slot's own targets that sign-off does not measure, included by the root Makefile

CHECKS_DIR := $(BUILD)/checks
YOSYS ?= yosys

# Limits of the specification (ps, percent)
CHECK_INSERTION_LIMIT := 595
CHECK_SKEW_LIMIT := 100
CHECK_TOP_TREE_LIMIT := 300
CHECK_LANE_TREE_LIMIT := 180
CHECK_SLVT_LIMIT := 25

# The lane's band is the one that placement is held to, around the 52% of
# the floorplan.
CHECK_LANE_UTILIZATION ?= 0.51 0.56
CHECK_MODES := func shift
CHECK_CORNERS := SS FF

# Inputs
# The routed databases by default. CHECK_STAGE=3_detail_place (or any stage
# with a DEF at both levels) checks an earlier one, with netlists written
# from its DEF and parasitics estimated from its placement. Stages before
# the clock tree are timed with ideal clocks.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),final)
CHECK_LANE_DEF ?= $(LANE_DIR)/final.def
CHECK_LANE_NETLIST ?= $(LANE_DIR)/final.v
CHECK_LANE_SPEF ?= $(LANE_DIR)/final.spef
CHECK_TOP_DEF ?= $(TOP_DIR)/final.def
CHECK_TOP_NETLIST ?= $(TOP_DIR)/final.v
CHECK_TOP_SPEF ?= $(TOP_DIR)/final.spef
CHECK_PARASITICS ?= extracted
else
CHECK_LANE_DEF ?= $(LANE_DIR)/$(CHECK_STAGE).def
CHECK_LANE_NETLIST ?= $(CHECKS_DIR)/lane/$(CHECK_STAGE).v
CHECK_LANE_SPEF ?= $(CHECKS_DIR)/lane/$(CHECK_STAGE).spef
CHECK_TOP_DEF ?= $(TOP_DIR)/$(CHECK_STAGE).def
CHECK_TOP_NETLIST ?= $(CHECKS_DIR)/top/$(CHECK_STAGE).v
CHECK_TOP_SPEF ?= $(CHECKS_DIR)/top/$(CHECK_STAGE).spef
CHECK_PARASITICS ?= placement-estimated
endif
CHECK_CLOCKS ?= $(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE)),ideal,propagated)

# $(call check_need,FILES): stop with a message on the first missing file
check_need = for file in $(1); do \
	[ -s $$file ] || { echo "checks: FAIL input $$file is missing"; exit 1; }; done

.PHONY: checks check-inputs check-flat-timing check-clock check-cells check-scan check-reset-x check-views

# Every check runs, and the umbrella fails if any of them failed.
checks:
	@failed=""; \
	for check in check-cells check-flat-timing check-clock check-scan check-reset-x check-views; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS"

# Netlists and parasitics of an earlier stage
# A level is estimated only where an input points at the estimate's own
# files, so that a netlist or SPEF given on the command line is never
# overwritten.
# $(call check_estimate,LEVEL,ENV,DEF,INPUTS)
check_estimate = $(if $(filter $(CHECKS_DIR)/$(1)/$(CHECK_STAGE).%,$(4)), \
	$(call check_need,$(3)) && mkdir -p $(CHECKS_DIR)/$(1) && \
	$(call run_logged,$(CHECKS_DIR)/$(1)/$(CHECK_STAGE).log,env $(2) OUT_DIR=$(CHECKS_DIR)/$(1) CHECK_DEF=$(3) \
		CHECK_SPEF=$(CHECKS_DIR)/$(1)/$(CHECK_STAGE).spef CHECK_NETLIST=$(CHECKS_DIR)/$(1)/$(CHECK_STAGE).v \
		$(PNR_RUN) checks/estimate_parasitics.tcl) && \
	echo "checks: $(1) netlist and placement-estimated parasitics of $(3) written to $(CHECKS_DIR)/$(1)", true)

check-inputs:
	@$(call check_estimate,lane,$(LANE_ENV),$(CHECK_LANE_DEF),$(CHECK_LANE_SPEF) $(CHECK_LANE_NETLIST))
	@$(call check_estimate,top,$(TOP_ENV),$(CHECK_TOP_DEF),$(CHECK_TOP_SPEF) $(CHECK_TOP_NETLIST))
	@$(call check_need,$(CHECK_LANE_NETLIST) $(CHECK_LANE_SPEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF))

# Flat timing
CHECK_FLAT_ENV = DESIGN=vfpu_slot OUT_DIR=$(CHECKS_DIR)/flat PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LIBS="$(MACRO_LIB)" EXTRA_LEFS= CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_CLOCKS=$(CHECK_CLOCKS) \
	CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_LANE_SPEF=$(CHECK_LANE_SPEF) \
	CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF)

# $(call check_session,LOG,ENV,SCRIPT,PREFIX)
# A session passes only if it exits 0 and prints its PASS line.
check_session = if env $(2) $(PNR_RUN) $(3) > $(1) 2>&1 && grep -q '^$(4).*: PASS$$' $(1); then \
		grep '^$(4)' $(1); \
	else \
		grep '^$(4)\|Error' $(1) || tail -n 20 $(1); \
		echo "checks: FAIL see $(1)"; status=1; \
	fi

check-flat-timing: check-inputs
	@mkdir -p $(CHECKS_DIR)/flat
	@status=0; \
	for mode in $(CHECK_MODES); do \
		for corner in $(CHECK_CORNERS); do \
			$(call check_session,$(CHECKS_DIR)/flat/$${mode}_$${corner}.log, \
				$(CHECK_FLAT_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
				CHECK_REPORT=$(CHECKS_DIR)/flat/$${mode}_$${corner}.rpt,checks/flat_timing.tcl,flat); \
		done; \
	done; \
	exit $$status

# Clock insertion and skew, from the same flat design in the functional mode
check-clock: check-inputs
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
		$(call check_session,$(CHECKS_DIR)/clock/$$corner.log, \
			$(CHECK_FLAT_ENV) CHECK_MODE=func CHECK_CORNER=$$corner \
			CHECK_INSERTION_LIMIT=$(CHECK_INSERTION_LIMIT) CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) \
			CHECK_TOP_TREE_LIMIT=$(CHECK_TOP_TREE_LIMIT) CHECK_LANE_TREE_LIMIT=$(CHECK_LANE_TREE_LIMIT), \
			checks/clock_tree.tcl,clock tree); \
	done; \
	exit $$status

# Cells, utilization and channels
# Utilization and channel widths are the floorplan check's, run here on
# the same DEF.
check-cells: $(CELLS_TCL)
	@$(call check_need,$(CHECK_LANE_DEF) $(CHECK_TOP_DEF))
	@status=0; \
	python3 checks/check_cells.py --def $(CHECK_LANE_DEF) --withdrawn $(CELLS_DIR)/withdrawn.txt \
		--slvt-limit $(CHECK_SLVT_LIMIT) --level vfpu_lane || status=1; \
	python3 checks/check_cells.py --def $(CHECK_TOP_DEF) --withdrawn $(CELLS_DIR)/withdrawn.txt \
		--slvt-limit $(CHECK_SLVT_LIMIT) --level vfpu_slot || status=1; \
	python3 flow/check_floorplan.py --def $(CHECK_LANE_DEF) --plan $(LANE_DIR)/floorplan/floorplan.json \
		$(call LAYOUT_LEF_ARGS,$(LAYOUT_LEFS)) --first-chain 0 --chains 4 \
		--utilization $(CHECK_LANE_UTILIZATION) || status=1; \
	python3 flow/check_floorplan.py --def $(CHECK_TOP_DEF) --plan $(TOP_DIR)/floorplan/floorplan.json \
		$(call LAYOUT_LEF_ARGS,$(LAYOUT_LEFS) $(ABSTRACT_DIR)/vfpu_lane.lef) \
		--first-chain $(TOP_CHAIN) --chains 2 || status=1; \
	exit $$status

# Simulation models of the kit's cells
# Written from the SS Liberty of the three Vts. Liberty leaves out the
# clock gate, whose model is the bench's own, and cells without a function,
# which become empty modules.
CHECK_CELL_MODELS := $(CHECKS_DIR)/cells/liberty_cells.v

$(CHECK_CELL_MODELS): $(call corner_libs,SS,RVT LVT SLVT) $(CELLS_TCL)
	@mkdir -p $(dir $@)
	@$(call run_logged,$(CHECKS_DIR)/cells/models.log,$(YOSYS) -q -p \
		"$(foreach lib,$(call corner_libs,SS,RVT LVT SLVT),read_liberty -ignore_miss_func $(lib);) \
		write_verilog -noattr $@.body")
	@{ echo '`timescale 1ns / 1ps'; cat $@.body; \
		grep -E '^(TAPCELL|FILLER|DECAP)' $(CELLS_DIR)/kept.txt | sed 's/.*/module &; endmodule/'; } > $@
	@rm -f $@.body

# $(call check_simulation,DIR,OPTIONS_AND_FILES,TOP,PASS_LINE)
check_simulation = mkdir -p $(1) && \
	echo "$(2)" | tr ' ' '\n' > $(1)/files.f && \
	if $(SIM_RUN) -f $(1)/files.f --top $(3) > $(1)/run.log 2>&1 && grep -q '^$(4)' $(1)/run.log; then \
		grep '^$(4)' $(1)/run.log; \
	else \
		grep -v '^scan chain .*, 0 of' $(1)/run.log | tail -n 20; echo "checks: FAIL see $(1)/run.log"; status=1; \
	fi

CHECK_SIM_MODELS = $(CHECK_CELL_MODELS) $(CELL_MODELS) $(MACRO_MODELS)

# Scan shift through every chain, of the lane alone and of the flat slot
check-scan: check-inputs $(CHECK_CELL_MODELS)
	@status=0; \
	for level in lane slot; do mkdir -p $(CHECKS_DIR)/scan/$$level; done; \
	python3 checks/scan_chains.py --netlist $(CHECK_LANE_NETLIST) --top vfpu_lane \
		--out $(CHECKS_DIR)/scan/lane/scan_chains.svh | tail -n 1 && \
	$(call check_simulation,$(CHECKS_DIR)/scan/lane,+incdir+$(CHECKS_DIR)/scan/lane \
		$(CHECK_SIM_MODELS) $(CHECK_LANE_NETLIST) checks/tb/scan_shift_tb.sv,scan_shift_tb,SCAN PASS) \
		|| status=1; \
	python3 checks/scan_chains.py --netlist $(CHECK_LANE_NETLIST) --netlist $(CHECK_TOP_NETLIST) --top vfpu_slot \
		--out $(CHECKS_DIR)/scan/slot/scan_chains.svh | tail -n 1 && \
	$(call check_simulation,$(CHECKS_DIR)/scan/slot,+incdir+$(CHECKS_DIR)/scan/slot +define+SCAN_SLOT \
		$(CHECK_SIM_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) checks/tb/scan_shift_tb.sv,scan_shift_tb,SCAN PASS) \
		|| status=1; \
	exit $$status

# Four-state reset from an all-X start, of the lane alone and of the flat slot
check-reset-x: check-inputs $(CHECK_CELL_MODELS)
	@status=0; \
	$(call check_simulation,$(CHECKS_DIR)/reset/lane, \
		$(CHECK_SIM_MODELS) $(CHECK_LANE_NETLIST) checks/tb/reset_x_tb.sv,reset_x_tb,RESET PASS); \
	$(call check_simulation,$(CHECKS_DIR)/reset/slot,+define+RESET_SLOT \
		$(CHECK_SIM_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) checks/tb/reset_x_tb.sv,reset_x_tb,RESET PASS); \
	exit $$status

# Hand-off views: the lane's, which the top reads, and the slot's own, each
# with one Liberty view a corner written in a session of its own
# $(call check_views,DESIGN,DIR)
check_views = $(call check_need,$(2)/$(1).lef $(foreach corner,SS TT FF,$(2)/$(1)_$(corner).lib)) && \
	python3 checks/views.py --design $(1) --lef $(2)/$(1).lef \
		$(foreach corner,SS TT FF,--lib $(corner)=$(2)/$(1)_$(corner).lib)

check-views:
	@status=0; \
	( $(call check_views,vfpu_lane,$(ABSTRACT_DIR)) ) || status=1; \
	( $(call check_views,vfpu_slot,$(TOP_VIEWS_DIR)) ) || status=1; \
	exit $$status
