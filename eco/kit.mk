# ---------------------------------------------------------------------------
# kit.mk  Kit release of the ECO, banned-cell check and tests
# ---------------------------------------------------------------------------

.PHONY: kit-release kit-release-test check-banned check-banned-test

KIT_RELEASE_DIR    ?= $(BUILD)/kit_release
KIT_RELEASE_SCRIPT := eco/kit_release.tcl
KIT_RELEASE_LOG    := $(KIT_RELEASE_DIR)/release.log
KIT_RELEASE_TESTS  := $(BUILD)/kit_release_test

# ---------------------------------------------------------------------------
# Release
# ---------------------------------------------------------------------------

kit-release: $(KIT_RELEASE_LOG)

# The stamp changes only when the script or an installed input changes, so
# the release is made again only then
$(KIT_RELEASE_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@inputs=$$(tclsh $(KIT_RELEASE_SCRIPT) -inputs) && md5sum $(KIT_RELEASE_SCRIPT) $$inputs > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_RELEASE_LOG): $(KIT_RELEASE_DIR)/inputs.md5
	rm -f $@
	tclsh $(KIT_RELEASE_SCRIPT) $(KIT_RELEASE_DIR) > $@.part 2>&1 || { cat $@.part; exit 1; }
	mv $@.part $@
	@cat $@

# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------

# An installed Liberty with one drive-16 cell that the specification does not
# list, and a release scaled by 1.5 in place of 1.15, must each stop it
kit-release-test:
	rm -rf $(KIT_RELEASE_TESTS)
	tclsh tests/cases/kit_extra_cell.tcl $(PDK_ROOT) $(KIT_RELEASE_TESTS)/pdk
	$(call expect_failure,PDK_ROOT=$(KIT_RELEASE_TESTS)/pdk tclsh $(KIT_RELEASE_SCRIPT) \
	    $(KIT_RELEASE_TESTS)/extra_cell > $(KIT_RELEASE_TESTS)/extra_cell.log 2>&1, \
	    $(KIT_RELEASE_TESTS)/extra_cell.log,found but not listed: sky130_fd_sc_hd__nand2_16)
	$(call expect_failure,tclsh $(KIT_RELEASE_SCRIPT) -scale 1.5 $(KIT_RELEASE_TESTS)/bad_scale \
	    > $(KIT_RELEASE_TESTS)/bad_scale.log 2>&1, \
	    $(KIT_RELEASE_TESTS)/bad_scale.log,expected 1.15 x 37.759E-6)
	test ! -e $(KIT_RELEASE_TESTS)/bad_scale/banned.txt

# ---------------------------------------------------------------------------
# Banned cells
# ---------------------------------------------------------------------------

# The ECO's netlist and GDS against the released list, and its DEF against
# the frozen layout's
BANNED_PYTHON ?= $(or $(PYTHON_EXE),python3)
FROZEN_DEF    ?= $(FINAL_DEF)
ECO_DEF       ?=
ECO_NETLIST   ?=
ECO_GDS       ?=
BANNED_DIR    := $(BUILD)/check_banned
BANNED_TESTS  := $(BANNED_DIR)/tests
BANNED_LOG    ?= $(BANNED_DIR)/check_banned.log

define banned_inputs
	@test -n "$(ECO_DEF)" && test -n "$(ECO_NETLIST)" && test -n "$(ECO_GDS)" \
	    || { echo "FAIL check-banned: ECO_DEF, ECO_NETLIST and ECO_GDS must be given"; exit 1; }
endef

check-banned: $(KIT_RELEASE_LOG)
	$(banned_inputs)
	@mkdir -p $(dir $(BANNED_LOG))
	@$(BANNED_PYTHON) scripts/check_banned.py --banned $(KIT_RELEASE_DIR)/banned.txt \
	    --netlist $(ECO_NETLIST) --gds $(ECO_GDS) --frozen-def $(FROZEN_DEF) --eco-def $(ECO_DEF) \
	    > $(BANNED_LOG) 2>&1; status=$$?; cat $(BANNED_LOG); exit $$status

# Log, then the file whose every line the log must hold
define expect_lines
	@while IFS= read -r line; do \
	    grep -qxF -- "$$line" $(1) || { echo "$(1) lacks '$$line'"; exit 1; }; \
	done < $(2)
endef

# Command, log, and the file with the line that the failure must print
define expect_planted
	@if $(1); then echo "the check passed on $(2)"; exit 1; fi
	$(call expect_lines,$(2),$(3))
	@echo "failed as it must: $$(cat $(3))"
endef

# One buffer of the netlist renamed to a banned master, and one banned
# structure placed in the GDS, each in a copy, must fail the check. A copy
# of the frozen DEF with one cell each added, removed, resized and moved
# must show exactly these in the table, whatever the verdict on the views.
check-banned-test: $(KIT_RELEASE_LOG)
	$(banned_inputs)
	rm -rf $(BANNED_TESTS)
	$(BANNED_PYTHON) tests/cases/banned_views.py $(ECO_NETLIST) $(ECO_GDS) $(FROZEN_DEF) \
	    $(KIT_RELEASE_DIR)/banned.txt $(BANNED_TESTS)
	$(call expect_planted,$(CHECKS_MAKE) check-banned ECO_NETLIST=$(BANNED_TESTS)/banned.v \
	    BANNED_LOG=$(BANNED_TESTS)/netlist.log > /dev/null 2>&1, \
	    $(BANNED_TESTS)/netlist.log,$(BANNED_TESTS)/netlist.expect)
	$(call expect_planted,$(CHECKS_MAKE) check-banned ECO_GDS=$(BANNED_TESTS)/banned.gds \
	    BANNED_LOG=$(BANNED_TESTS)/gds.log > /dev/null 2>&1, \
	    $(BANNED_TESTS)/gds.log,$(BANNED_TESTS)/gds.expect)
	-@$(CHECKS_MAKE) check-banned ECO_DEF=$(BANNED_TESTS)/changed.def \
	    BANNED_LOG=$(BANNED_TESTS)/changes.log > /dev/null 2>&1
	$(call expect_lines,$(BANNED_TESTS)/changes.log,$(BANNED_TESTS)/changes.expect)
	@echo "changes counted as they must: one each added, removed, resized and moved"

clean::
	rm -rf $(KIT_RELEASE_DIR) $(KIT_RELEASE_TESTS) $(BANNED_DIR)
