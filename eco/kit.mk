# ---------------------------------------------------------------------------
# kit.mk  Kit release of the ECO and its test
# ---------------------------------------------------------------------------

.PHONY: kit-release

KIT_RELEASE_DIR    ?= $(BUILD)/kit_release
KIT_RELEASE_SCRIPT := eco/kit_release.tcl
KIT_RELEASE_LOG    := $(KIT_RELEASE_DIR)/release.log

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

clean::
	rm -rf $(KIT_RELEASE_DIR)
