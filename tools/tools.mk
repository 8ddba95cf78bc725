# Tool names and canned command lines, included by the root Makefile

empty :=
space := $(empty) $(empty)
comma := ,

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VERILATOR ?= verilator

THREADS ?= 8

# Versions
# Part of every stage's content stamp, so a new tool release runs the stage
# again.
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1; \
	$(SIM) --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1; \
	$(VERILATOR) --version 2>&1 | head -1)

# Synthesis
# The script reads SYNTH_TOP, SYNTH_FILES, SYNTH_LIBS, SYNTH_DONT_USE,
# SYNTH_SDC, SYNTH_SDC_DIRS, SYNTH_BLACKBOXES, SYNTH_KEEP, SYNTH_NETLIST,
# SYNTH_REPORTS, SYNTH_STAGES and SYNTH_THREADS from the environment.
# $(call SYNTH_RUN,REPORTS)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT)
SYNTH_SDC_DIRS := /opt/signoff

# Lint
# Library cells that the RTL instantiates are declared by their simulation
# models, which lint trusts and does not judge.
LINT_RUN = $(SYNTH) lint --rules chip --portable --threads $(THREADS)
LINT_TRUSTED = $(foreach model,$(1),--ours $(model))
# Per-lane registers on their own gated clocks write separate elements of
# one array, which Verilator takes for several drivers of the whole signal.
VERILATOR_LINT = $(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	-Wno-UNUSEDPARAM -Wno-MULTIDRIVEN --timing

# Simulation
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
SIM_VERILATE = $(SIM) verilate --build-jobs $(THREADS)

# Place and route
# Layout scripts are OpenROAD Tcl; flow/flow.mk runs them through PNR_RUN.
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
PNR_LOG = -log

# Equivalence
# The reference is the RTL as the checker reads it, and the job file lists
# every clock. Scan enable is held low and the scan outputs are left out,
# because the netlist's chains are not in the RTL. With two clocks the rule
# on pulses is off, so glitches and crossings are left to the sign-off
# checks.
EQUIV_REF = $(SYNTH) ref --threads $(THREADS)
# $(call EQUIV_REF_REMOVE,PORTS): outputs that the netlist under test lacks
EQUIV_REF_REMOVE = $(foreach port,$(1),--remove-port $(port))
EQUIV_RUN = $(EQUIV) --config

# $(call equiv_job,JOB,REFERENCE,NETLIST,TOP,LIBS,CLOCKS,STAGES)
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['$(2)', '$(2).boxes']"; \
	  echo "  - ['$(3)', '$(2).boxes']"; \
	  echo "verilog_design1_top: '$(4)'"; \
	  echo "verilog_design2_top: '$(4)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(6),'$(clock)'))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(7)']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	} > $(1)
endef
