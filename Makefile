# ---------------------------------------------------------------------------
# Makefile  Build and check targets of olearia_warp
# ---------------------------------------------------------------------------

TOP   := olearia_warp
BUILD := build

include tools/tools.mk

.PHONY: all synth early eq clean FORCE
all: synth

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

# ---------------------------------------------------------------------------
# Run-time SRAM views
# ---------------------------------------------------------------------------

KIT_DIR   := $(BUILD)/kit
MACRO     := sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LEF := $(KIT_DIR)/$(MACRO).lef
MACRO_LIB := $(KIT_DIR)/$(MACRO)_TT_1p8V_25C.lib

$(MACRO_LEF) $(MACRO_LIB) &: scripts/macro_views.tcl
	tclsh scripts/macro_views.tcl $(KIT_DIR)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYN_DIR      ?= $(BUILD)/syn
SYN_NETLIST  := $(SYN_DIR)/$(TOP).synth.v
SYN_INPUTS   := design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(MACRO_LIB)

synth: $(SYN_NETLIST)

# The stamp changes only when an input's content or the tool's version does,
# so a fresh checkout with new file dates does not synthesize again
$(SYN_DIR)/inputs.md5: $(MACRO_LIB) FORCE
	@mkdir -p $(@D)
	@{ echo '$(SYNTH_VERSION)'; md5sum $(SYN_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYN_NETLIST): $(SYN_DIR)/inputs.md5
	rm -f $@
	$(SYNTH_RUN) $(SYN_DIR) $(MACRO_LIB) $(RTL_FILES) > $(SYN_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYN_DIR)/synth.log; exit 1; }
	tclsh scripts/unit_cells.tcl $@ > $(SYN_DIR)/$(TOP).units.txt
	@cat $(SYN_DIR)/$(TOP).results.txt

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

# Model checks of the fill protocol: make model
-include model/murphi/model.mk

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Floorplan and placement, then clock tree and routing
PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYN_NETLIST)
-include flow/layout.mk

# ---------------------------------------------------------------------------
# Kit release
# ---------------------------------------------------------------------------

# Installed kit less the banned cells, with the new wire capacitance
-include eco/kit.mk

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# The kit release applied to the routed layout: make eco, make eco-check
-include eco/eco.mk

# ---------------------------------------------------------------------------
# Early sign-off
# ---------------------------------------------------------------------------

# The placed DEF once the layout has one, else the synthesized netlist
PLACED_DEF    ?= $(PNR_DIR)/12_place_detail.def
EARLY_INPUT   ?= $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYN_NETLIST))
EARLY_DIR     ?= $(BUILD)/signoff_early

early: $(EARLY_INPUT) $(MACRO_LEF)
	signoff run signoff/$(TOP).toml -j 4 --early $(EARLY_INPUT) --out $(EARLY_DIR)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The last netlist: the layout's once it has one, else synthesis's. A layout
# netlist carries scan, so scan_en is held low and scan_out, which scan
# rewires, is taken off both sides.
LAYOUT_NETLIST ?= $(FINAL_NETLIST)
EQ_NETLIST     ?= $(if $(wildcard $(LAYOUT_NETLIST)),$(LAYOUT_NETLIST),$(SYN_NETLIST))
EQ_DIR         := $(abspath $(realpath $(BUILD)))/eq
EQ_STAGES      := $(SYN_DIR)/stages
EQ_MACRO_LIBERTY := $(MACRO_LIB)

ifeq ($(EQ_NETLIST),$(SYN_NETLIST))
EQ_REFERENCE     := $(SYN_DIR)/$(TOP).ref.v
EQ_NETLIST_COPY  := cat
EQ_CONSTANTS     :=
else
EQ_REMOVED_PORTS := scan_out
EQ_REFERENCE     := $(SYN_DIR)/$(TOP).scanless_ref.v
EQ_NETLIST_COPY  := perl -0777 -p -e 's/(^module $(TOP)\b[^;]*?),\s*scan_out\s*\)/$$1)/m;' \
                        -e 's/(^module $(TOP)\b[^;]*?)\bscan_out\s*,\s*/$$1/m;' \
                        -e 's/^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)/$$1wire$$2/m'
EQ_CONSTANTS     := scan_en: 0
endif

EQ_FINDINGS := $(EQ_REFERENCE:.v=.findings)

$(SYN_DIR)/$(TOP).ref.v: $(SYN_NETLIST) ;

$(SYN_DIR)/$(TOP).scanless_ref.v: $(SYN_NETLIST)
	$(SYNTH_REFERENCE) $@ --findings $(@:.v=.findings) $(RTL_FILES)

eq: $(EQ_NETLIST) $(EQ_REFERENCE)
	$(eq_run)

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Scan shift, four-state reset, hold-buffer share and port-register skew
include scripts/checks.mk

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# GDS, abstract, timing models, netlists, parasitics and constraints of the
# routed block, and the pin order that the abstract keeps
-include views/views.mk

# ---------------------------------------------------------------------------
# Power study
# ---------------------------------------------------------------------------

-include power/power.mk

# ---------------------------------------------------------------------------
# Clean
# ---------------------------------------------------------------------------

clean::
	rm -rf $(SYN_DIR) $(KIT_DIR) $(EQ_DIR) $(EARLY_DIR)

# ---------------------------------------------------------------------------
# Model check
# ---------------------------------------------------------------------------

# The check must pass on the model and fail on a wrong reciprocal
check-model:
	@mkdir -p $(BUILD)
	python3 model/check_model.py
	@if python3 model/check_model.py --mutant > $(BUILD)/check_model_mutant.log 2>&1; then \
	    echo "FAIL check-model: the wrong reciprocal was not caught"; exit 1; \
	else echo "PASS check-model: the wrong reciprocal was caught"; fi

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

FUNCTION_DIR := $(BUILD)/signoff_function
LAYOUT_DIR   := $(BUILD)/signoff_layout
SIGNOFF_DIR  := $(BUILD)/signoff/$(TOP)

# Sign-off's checks of the routed layout that the flow must pass: nothing
# unconstrained, no constraint that matches nothing, legal macros, connected
# supplies, every net routed without a rule violation, no antenna and no
# negative slack. A miss fails unless signoff/pending lists it.
LAYOUT_CHECKS := sdc,constrained,exceptions,macros,grid,routing,antenna,slack

# The bench checks and the flow run side by side
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function: $(MACRO_LEF) check-model
	signoff run signoff/$(TOP).toml -j 4 --only lock,design,bench,mutants,coverage --out $(FUNCTION_DIR)
	$(MAKE) check-listed-misses
	$(MAKE) check-listed-misses-test
	$(MAKE) bench-lanes
	$(MAKE) bench-lanes-test

# The placed checks run beside the rest of the layout, and the routed
# checks beside the equivalence check
ci-flow: $(MACRO_LEF)
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) -j2 ci-placed final
	$(MAKE) -j2 check-layout eq

ci-placed:
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-test
	$(MAKE) early

check-layout: $(MACRO_LEF)
	signoff run signoff/$(TOP).toml -j 8 --only $(LAYOUT_CHECKS) --out $(LAYOUT_DIR)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The RTL synthesized and laid out, the whole sign-off and the own checks
# of the routed block, then the kit release, its ECO on the routed block
# with its whole sign-off and the own checks of the ECO, and the hand-off
# views of the ECO'd block, each run to its end. Both runs write their
# figures to runs/signoff.csv.
SIGNOFF_ECO_DIR := $(BUILD)/signoff/$(TOP)_eco
ROUTED_CHECKS = CHECK_NETLIST=$(FINAL_NETLIST) CHECK_HOLD_DEF=$(FINAL_DEF) CHECK_SKEW_DB=$(PNR_DIR)/17_fill.odb

signoff: $(MACRO_LEF)
	$(MAKE) synth
	$(MAKE) final
	status=0; \
	$(MAKE) check-listed-misses || status=1; \
	$(MAKE) check-listed-misses-test || status=1; \
	$(MAKE) bench-lanes || status=1; \
	$(MAKE) bench-lanes-test || status=1; \
	signoff run signoff/$(TOP).toml -j 8 --record --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) clock-report-routed clock-power \
	    CLOCK_POWER_ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl || status=1; \
	$(MAKE) checks $(ROUTED_CHECKS) || status=1; \
	$(MAKE) checks-test $(ROUTED_CHECKS) || status=1; \
	$(MAKE) kit-release-test || status=1; \
	$(MAKE) eco || status=1; \
	signoff run signoff/$(TOP)_eco.toml -j 8 --record --out $(SIGNOFF_ECO_DIR) || status=1; \
	$(MAKE) checks-eco || status=1; \
	$(MAKE) views VIEWS_SOURCE_DIR=$(ECO_DIR) VIEWS_DB=$(ECO_DIR)/04_fill.odb \
	    VIEWS_CHAINS=$(PNR_DIR)/scan_chains.txt VIEWS_KIT=$(ECO_KIT) || status=1; \
	exit $$status

# The own checks on the ECO: scan shift, reset, hold share and port skew
# under the released kit, the equivalence of its netlist to the RTL, and the
# banned cells and moved instances against the frozen layout
checks-eco:
	status=0; \
	$(MAKE) checks CHECKS_DIR=$(BUILD)/checks_eco CHECK_NETLIST=$(ECO_NETLIST) \
	    CHECK_HOLD_DEF=$(ECO_DEF) CHECK_SKEW_DB=$(ECO_DIR)/04_fill.odb CHECK_SKEW_KIT=$(ECO_KIT) || status=1; \
	$(MAKE) eq LAYOUT_NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) check-banned FROZEN_DEF=$(ECO_FROZEN)/$(TOP).final.def ECO_DEF=$(ECO_DEF) ECO_NETLIST=$(ECO_NETLIST) \
	    ECO_GDS=$(ECO_GDS) || status=1; \
	$(MAKE) check-banned-test FROZEN_DEF=$(ECO_FROZEN)/$(TOP).final.def ECO_DEF=$(ECO_DEF) ECO_NETLIST=$(ECO_NETLIST) \
	    ECO_GDS=$(ECO_GDS) || status=1; \
	exit $$status

.PHONY: check-model ci ci-function ci-flow ci-placed check-layout signoff checks-eco
