# ---------------------------------------------------------------------------
# functional.mk  Functional patch of the routed frozen layout
# ---------------------------------------------------------------------------

# Release 1.2's patch of release 1.1's layout. The Makefile no longer
# includes this file; it runs at commit 7a990d4.

.PHONY: base-rtl base-synth patch check-base check-base-test patch-changes

# ---------------------------------------------------------------------------
# Base
# ---------------------------------------------------------------------------

# The frozen layout is built from the RTL of release 1.1, which is the RTL
# at hand with the underflow patch taken back
BASE_PATCH     := eco/underflow.patch
BASE_RTL_DIR   := $(BUILD)/base_rtl
BASE_SYN_DIR   := $(BUILD)/base_syn
BASE_RTL_FILES  = $(addprefix $(BASE_RTL_DIR)/,$(RTL_FILES))
BASE_DEF_SUM   := eco/base_def.md5

base-rtl:
	rm -rf $(BASE_RTL_DIR)
	mkdir -p $(BASE_RTL_DIR)
	cp --parents $(RTL_FILES) $(BASE_RTL_DIR)
	patch --quiet --reverse --strip=1 --directory=$(BASE_RTL_DIR) < $(BASE_PATCH)

base-synth: base-rtl
	$(MAKE) synth SYN_DIR=$(BASE_SYN_DIR) RTL_FILES="$(BASE_RTL_FILES)"

# The rebuilt frozen layout must equal release 1.1's, whose DEF sum the
# clean-checkout run of that release gave
check-base:
	@expected=$$(grep -v '^#' $(BASE_DEF_SUM) | cut -d' ' -f1); actual=$$(md5sum < $(FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$expected" = "$$actual" ]; then echo "PASS check-base: $(FINAL_DEF) is release 1.1's layout ($$actual)"; \
	else echo "FAIL check-base: $(FINAL_DEF) has sum $$actual, release 1.1's layout $$expected"; exit 1; fi

# A DEF that differs in one coordinate must fail
check-base-test:
	@mkdir -p $(PATCH_DIR)/tests
	sed '0,/PLACED ( \([0-9]*\) /s//PLACED ( 1\1 /' $(FINAL_DEF) > $(PATCH_DIR)/tests/moved.def
	@if $(MAKE) --no-print-directory check-base FINAL_DEF=$(PATCH_DIR)/tests/moved.def > $(PATCH_DIR)/tests/base.log 2>&1; \
	then echo "FAIL check-base-test: a moved cell passed"; exit 1; \
	else echo "PASS check-base-test: a moved cell failed as it must"; fi

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

PATCH_DIR      ?= $(BUILD)/patch
PATCH_START    ?= $(PNR_DIR)/17_fill.odb
PATCH_THREADS  ?= 8
PATCH_EDITS    := $(PATCH_DIR)/edits.tsv
PATCH_DB       := $(PATCH_DIR)/02_fill.odb
PATCH_DEF      := $(PATCH_DIR)/$(TOP).final.def
PATCH_NETLIST  := $(PATCH_DIR)/$(TOP).final.v
PATCH_GDS      := $(PATCH_DIR)/$(TOP).final.gds
PATCH_LIBERTY  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

export PATCH_EDITS
export PATCH_RESULTS := $(PATCH_DIR)

# The edits: the gates of the new netlist's changed cones, on the routed
# netlist, with scan held off and its pins and ports left out
$(PATCH_DIR)/edits.md5: FORCE $(FINAL_NETLIST) $(FINAL_DEF) $(SYN_NETLIST) eco/patch.py
	@mkdir -p $(@D)
	@md5sum $(FINAL_NETLIST) $(FINAL_DEF) $(SYN_NETLIST) eco/patch.py $(PATCH_LIBERTY) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PATCH_EDITS): $(PATCH_DIR)/edits.md5
	python3 eco/patch.py --liberty $(PATCH_LIBERTY) --routed $(FINAL_NETLIST) --def $(FINAL_DEF) \
	    --synthesized $(SYN_NETLIST) --hold scan_en=0 --skip-pin SCD --skip-pin SCE \
	    --skip-port 'scan_out*' --output $@ > $(PATCH_DIR)/edits.log 2>&1 \
	    || { tail -n 20 $(PATCH_DIR)/edits.log; exit 1; }
	@cat $(PATCH_DIR)/edits.log

PATCH_INPUTS := flow/settings.tcl flow/timing.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) $(LAYOUT_HOOK_FILES)

# stage, stage before, script, other inputs
define patch_stage
$(PATCH_DIR)/$(1).md5: FORCE $(3) $(4) $(PATCH_INPUTS)
	@mkdir -p $$(@D)
	@{ echo '$$(LAYOUT_VERSION)'; md5sum $(3) $(4) $(PATCH_INPUTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PATCH_DIR)/$(1).odb: $(PATCH_DIR)/$(1).md5 $(PATCH_DIR)/$(2).odb
	$$(PNR_TOOL) -threads $$(PATCH_THREADS) -exit $(3) > $(PATCH_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(PATCH_DIR)/$(1).log; exit 1; }
	@grep -h 'FLW-\|worst slack\|tns' $(PATCH_DIR)/$(1).log || true
endef

$(PATCH_DIR)/00_base.odb: $(PATCH_START)
	@mkdir -p $(@D)
	ln -sfn $(abspath $(PATCH_START)) $@

$(eval $(call patch_stage,01_patch,00_base,eco/functional.tcl,$(PATCH_EDITS)))
$(eval $(call patch_stage,02_fill,01_patch,eco/functional_finish.tcl,flow/stubs.tcl))

$(PATCH_DEF) $(PATCH_NETLIST): $(PATCH_DB) ;

$(PATCH_GDS): $(PATCH_DEF) flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(PATCH_DEF) --tech $(GDS_TECH) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --output $@ > $(PATCH_DIR)/gds.log 2>&1 || { tail -n 20 $(PATCH_DIR)/gds.log; exit 1; }
	@cat $(PATCH_DIR)/gds.log

patch: $(PATCH_DEF) $(PATCH_NETLIST) $(PATCH_GDS)

# Instances and nets of the patched layout against the frozen one, by name
PATCH_CHANGES := $(PATCH_DIR)/reports/changes.txt
patch-changes: $(PATCH_DEF)
	@mkdir -p $(dir $(PATCH_CHANGES))
	python3 scripts/list_changes.py --before $(FINAL_DEF) --after $(PATCH_DEF) \
	    --edits $(PATCH_EDITS) > $(PATCH_CHANGES)
	@cat $(PATCH_CHANGES)

clean::
	rm -rf $(BASE_RTL_DIR) $(BASE_SYN_DIR) $(PATCH_DIR)
