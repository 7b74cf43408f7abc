# ---------------------------------------------------------------------------
# eco.mk  Kit-release ECO of the frozen layout
# ---------------------------------------------------------------------------

.PHONY: eco eco-check

ECO_START   ?= $(PNR_DIR)/17_fill.odb
ECO_KIT     ?= $(BUILD)/kit_release
ECO_DIR     ?= $(BUILD)/eco
ECO_THREADS ?= 4

ECO_DEF     := $(ECO_DIR)/olearia_warp.final.def
ECO_NETLIST := $(ECO_DIR)/olearia_warp.final.v
ECO_GDS     := $(ECO_DIR)/olearia_warp.final.gds

# The frozen layout's DEF lies beside its database
ECO_FROZEN  := $(patsubst %/,%,$(dir $(ECO_START)))

export ECO_START ECO_KIT
export ECO_RESULTS := $(ECO_DIR)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

ECO_INPUTS := eco/settings.tcl eco/timing.tcl flow/settings.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) \
              $(ECO_KIT)/banned.txt $(firstword $(PNR_KIT)) flow/stubs.tcl $(LAYOUT_HOOK_FILES)

# stage, stage before, script. A stage runs again when the content of its
# script or inputs changes (a stamp of their sums), or when the stage
# before it ran again.
define eco_stage
$(ECO_DIR)/$(1).md5: FORCE $(3) $(ECO_INPUTS)
	@mkdir -p $$(@D)
	@{ echo '$$(LAYOUT_VERSION)'; md5sum $(3) $(ECO_INPUTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).md5 $(if $(2),$(ECO_DIR)/$(2).odb,$(ECO_START))
	@mkdir -p $$(@D)
	$$(PNR_TOOL) -threads $$(ECO_THREADS) -exit $(3) > $(ECO_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/$(1).log; exit 1; }
	@grep -h 'FLW-\|worst slack\|tns' $(ECO_DIR)/$(1).log || true
endef

$(eval $(call eco_stage,01_swap,,eco/swap.tcl))
$(eval $(call eco_stage,02_repair,01_swap,eco/repair.tcl))
$(eval $(call eco_stage,03_route,02_repair,eco/route.tcl))
$(eval $(call eco_stage,04_fill,03_route,eco/finish.tcl))

$(ECO_DEF) $(ECO_NETLIST): $(ECO_DIR)/04_fill.odb ;

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The released views stand in for the installed ones where the kit has them
ECO_GDS_LEFS  := $(ECO_KIT)/lef/sky130_fd_sc_hd.tlef $(ECO_KIT)/lef/sky130_fd_sc_hd_merged.lef \
                 $(firstword $(PNR_KIT))
ECO_GDS_CELLS := $(or $(wildcard $(ECO_KIT)/gds/sky130_fd_sc_hd.gds),$(firstword $(GDS_CELLS))) \
                 $(lastword $(GDS_CELLS))

$(ECO_GDS): $(ECO_DEF) flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(ECO_DEF) --tech $(GDS_TECH) \
	    $(foreach lef,$(ECO_GDS_LEFS),--lef $(lef)) $(foreach gds,$(ECO_GDS_CELLS),--gds $(gds)) \
	    --output $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
	@cat $(ECO_DIR)/gds.log

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The released kit is made first where it is missing
eco: $(MACRO_LEF)
	@test -f $(ECO_KIT)/banned.txt || $(MAKE) kit-release
	$(MAKE) $(ECO_GDS)

# Timing, slew, load and antennas of the ECO under the released kit. The
# same checks of the frozen layout under that kit take ECO_LAYOUT=$(ECO_FROZEN).
ECO_LAYOUT       ?= $(ECO_DIR)
ECO_SYN          ?= $(SYN_DIR)
ECO_CHECKS       ?= slack,electrical,antenna
ECO_SIGNOFF_DIR  ?= $(BUILD)/signoff/olearia_warp_eco

eco-check: $(MACRO_LEF)
	signoff run signoff/olearia_warp_eco.toml -j 4 --only $(ECO_CHECKS) \
	    -D eco=$(ECO_LAYOUT) -D frozen=$(ECO_FROZEN) -D syn=$(ECO_SYN) -D kit=$(ECO_KIT) \
	    --out $(ECO_SIGNOFF_DIR)

clean::
	rm -rf $(ECO_DIR)
