# Surviving mutants of the lane run beside the original lane, included by the root Makefile

SURVIVORS_DIR = $(BUILD)/survivors
SURVIVORS_SEED ?= 1
SURVIVORS_OPS ?= 7500
SURVIVORS_JOBS ?= 4

.PHONY: survivors

# Each job simulates on one thread, and run.py holds the jobs to
# SURVIVORS_JOBS CPUs. THREADS is set here even over the command line.
survivors: override THREADS = 1
survivors:
	python3 checks/survivors/run.py --build $(SURVIVORS_DIR) --simulator "$(SIM_RUN)" \
		--models $(CELL_MODELS) $(MACRO_MODELS) --package $(RTL_PKG) --common $(RTL_COMMON) \
		--lane $(RTL_LANE) --seed $(SURVIVORS_SEED) --ops $(SURVIVORS_OPS) --jobs $(SURVIVORS_JOBS)
