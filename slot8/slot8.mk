# The eight-lane derivative (vfpu_lane8, vfpu_slot8), included by the root
# Makefile
# Releases 1.0 and 1.1 stay as they are. The derivative's sources are a copy
# of rtl/, tb/, model/ and tests/ under build/slot8/src with release 1.1's
# patch and then slot8/lanes8.patch applied, and its cases are generated
# again there from the model at eight lanes. Its layout runs the release's
# stage rules in a make of its own whose build folder is build/slot8, so no
# file that a release stage reads changes. The lane keeps release 1.0's
# netlist (build/lane/synth), which the derivative only lays out again.

S8_DIR := $(BUILD)/slot8
S8_SRC := $(S8_DIR)/src
S8_PATCH := slot8/lanes8.patch
S8_SOURCES := $(S8_SRC)/applied
S8_TOP_FILES = $(addprefix $(S8_SRC)/,$(TOP_FILES))
S8_LANES := 8

.PHONY: slot8-src slot8-model slot8-sim slot8-synth slot8-lane slot8-lane-place slot8-top \
	slot8-top-place slot8-checks slot8-signoff slot8-early

slot8-src: $(S8_SOURCES)

$(S8_SOURCES): FORCE
	$(call stamped,$@,$(ECO_PATCH) $(S8_PATCH) $(ECO_SOURCE_FILES), \
		rm -rf $(S8_SRC).new && mkdir -p $(S8_SRC).new && cp -r $(ECO_SOURCE_DIRS) $(S8_SRC).new/ && \
		patch -s -p1 -d $(S8_SRC).new < $(ECO_PATCH) && \
		patch -s -p1 -d $(S8_SRC).new < $(S8_PATCH) && \
		(cd $(S8_SRC).new && python3 model/gen_cases.py > /dev/null) && \
		rm -rf $(S8_SRC) && mv $(S8_SRC).new $(S8_SRC) && sha256sum $(ECO_PATCH) $(S8_PATCH) > $@)

# The model's own tests at eight lanes, and the testbench runs
slot8-model: $(S8_SOURCES)
	cd $(S8_SRC) && python3 -m unittest model.test_model

S8_SIM_DIR := $(S8_DIR)/sim
S8_TB_RUNS ?= $(TB_RUNS) test=status

slot8-sim: $(S8_SOURCES)
	$(shell mkdir -p $(S8_SIM_DIR))
	$(file >$(S8_SIM_DIR)/files.f,$(addprefix $(S8_SRC)/,$(CELL_MODELS) $(MACRO_MODELS) $(SLOT_FILES) $(TB_FILES)))
	@failed=0; \
	for run in $(S8_TB_RUNS); do \
		log=$(S8_SIM_DIR)/$${run//[=,]/_}.log; \
		plusargs="+$${run//,/ +} +cases=$(S8_SRC)/tests/cases"; \
		if $(SIM_RUN) -f $(S8_SIM_DIR)/files.f --top $(TB_TOP) $$plusargs > $$log 2>&1 \
			&& [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run ($$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# The release's rules at eight lanes
# The lane's netlist and the cell list are the release's own, so their stamps
# find them unchanged.
S8_MAKE = $(MAKE) --no-print-directory BUILD=$(S8_DIR) CELLS_DIR=$(CELLS_DIR) LANE_SYNTH=$(LANE_SYNTH) \
	LANES=$(S8_LANES) TOP_FILES="$(S8_TOP_FILES)" $(S8_SETTINGS)

# Settings of the derivative's layout
# Its own grids at both levels, and a longer H-tree segment, which keeps six
# buffers from the clock pin to every lane pin on the longer trunk.
S8_SETTINGS ?= LANE_PDN_TCL=slot8/pdn_lane.tcl TOP_PDN_TCL=slot8/pdn_top.tcl HTREE_SEGMENT=125

slot8-synth: $(S8_SOURCES)
	$(MAKE) --no-print-directory synth-lane
	$(S8_MAKE) synth-top

slot8-lane-place: slot8-synth
	$(S8_MAKE) lane-detail-place lane-check

slot8-lane: slot8-lane-place
	$(S8_MAKE) lane-gds lane-abstract

slot8-top-place: slot8-lane
	$(S8_MAKE) top-detail-place top-check

slot8-top: slot8-top-place
	$(S8_MAKE) top-gds top-congestion top-views

slot8-checks:
	$(S8_MAKE) checks

# Sign-off of both levels, the lane first, since the slot reads its report,
# then the project's checks on the slot
slot8-signoff: slot8-top
	@status=0; \
	signoff run signoff/vfpu_lane8.toml || status=1; \
	signoff run signoff/vfpu_slot8.toml || status=1; \
	$(MAKE) --no-print-directory slot8-checks || status=1; \
	exit $$status

# The placed lane with its floorplan and scan checks, and its early sign-off
slot8-early: slot8-src
	$(S8_MAKE) lane-detail-place lane-check
	signoff run signoff/vfpu_lane8.toml --early $(S8_DIR)/lane/$(LANE_CHECK_STAGE).def --out $(EARLY_DIR)/vfpu_lane8
