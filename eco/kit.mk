# ---------------------------------------------------------------------------
# kit.mk  Kit release of the ECO and its test
# ---------------------------------------------------------------------------

.PHONY: kit-release kit-release-test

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

clean::
	rm -rf $(KIT_RELEASE_DIR) $(KIT_RELEASE_TESTS)
