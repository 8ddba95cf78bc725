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
		$(call s8_same_lane,$(S8_SRC).new) && \
		rm -rf $(S8_SRC) && mv $(S8_SRC).new $(S8_SRC) && sha256sum $(ECO_PATCH) $(S8_PATCH) > $@)

# The derivative's lane must be release 1.0's, since vfpu_lane8 is laid out
# from release 1.0's lane netlist.
s8_same_lane = { diff -r rtl/lane $(1)/rtl/lane && diff -r rtl/common $(1)/rtl/common; } > /dev/null || \
	{ echo "slot8: FAIL the patched sources change the lane's RTL"; exit 1; }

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
# Its own grids at both levels, a longer H-tree segment, which keeps six
# buffers from the clock pin to every lane pin on the longer trunk, an ECO
# stage on the routed lane for the scan_en tree's slews, and one on the
# routed slot for hold at the result port.
S8_SETTINGS ?= LANE_PDN_TCL=slot8/pdn_lane.tcl TOP_PDN_TCL=slot8/pdn_top.tcl HTREE_SEGMENT=125 \
	LANE_ROUTED_STAGE=5_1_eco LANE_ECO_TCL=slot8/lane_eco.tcl \
	TOP_ROUTED_STAGE=5_1_eco TOP_ECO_TCL=slot8/top_eco.tcl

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

# The placed lane with its floorplan and scan checks, its netlist proved
# against the RTL and its early sign-off, then the top's early sign-off on
# its synthesized netlist with the routed lane's views
slot8-early: slot8-src
	$(S8_MAKE) lane-detail-place lane-check
	$(S8_MAKE) equiv-lane-placed
	signoff run signoff/vfpu_lane8.toml --early $(S8_DIR)/lane/$(LANE_CHECK_STAGE).def --out $(EARLY_DIR)/vfpu_lane8
	$(S8_MAKE) synth-top lane-abstract
	signoff run signoff/vfpu_slot8.toml --early $(S8_DIR)/top/synth/vfpu_slot.v --out $(EARLY_DIR)/vfpu_slot8

# Layout pictures of the derivative for the README: placed lane and slot,
# the slot's global-route congestion, and the routed slot from its GDS
.PHONY: slot8-pictures
slot8-pictures:
	@mkdir -p $(PICTURE_DIR) doc/images
	klayout -zz -r flow/picture.py -rd layout=$(S8_DIR)/lane/$(PICTURE_STAGE).def \
		-rd lefs="$(LAYOUT_LEFS)" -rd png=$(PICTURE_DIR)/vfpu_lane8.png
	klayout -zz -r flow/picture.py -rd layout=$(S8_DIR)/top/$(PICTURE_STAGE).def \
		-rd lefs="$(LAYOUT_LEFS) $(S8_DIR)/lane/abstract/vfpu_lane.lef" -rd png=$(PICTURE_DIR)/vfpu_slot8.png
	convert \( $(PICTURE_DIR)/vfpu_slot8.png -resize 480x370 \) \( $(PICTURE_DIR)/vfpu_lane8.png -resize 480x370 \) \
		-bordercolor white -border 4 -background white -gravity center +append -colors 32 PNG8:doc/images/slot8_placed.png
	convert $(S8_DIR)/top/reports/5_route.congestion.png -resize 800x -colors 32 PNG8:doc/images/slot8_congestion.png
	klayout -zz -r flow/routed_picture.py -rd gds=$(S8_DIR)/top/final.gds -rd png=$(PICTURE_DIR)/vfpu_slot8_routed.png -rd width=720
	convert $(PICTURE_DIR)/vfpu_slot8_routed.png -colors 32 PNG8:doc/images/slot8_routed.png
