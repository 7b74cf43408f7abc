# ---------------------------------------------------------------------------
# views.mk  Hand-off views of the routed block and their checks
# ---------------------------------------------------------------------------

.PHONY: views check-views check-views-test pin-order check-pin-order check-pin-order-test

# ---------------------------------------------------------------------------
# Routed database and kit
# ---------------------------------------------------------------------------

# The frozen flow's routed layout by default. A later layout, such as the
# ECO's, is named by its folder and, where its files are named otherwise,
# by each file.
VIEWS_SOURCE_DIR ?= $(PNR_DIR)
VIEWS_DB         ?= $(VIEWS_SOURCE_DIR)/17_fill.odb
VIEWS_DEF        ?= $(VIEWS_SOURCE_DIR)/$(TOP).final.def
VIEWS_GDS        ?= $(VIEWS_SOURCE_DIR)/$(TOP).final.gds
VIEWS_CHAINS     ?= $(VIEWS_SOURCE_DIR)/scan_chains.txt
VIEWS_DIR        ?= $(BUILD)/views
VIEWS_THREADS    ?= 2

# A released kit folder (lib, lef, rcx and layer_rc.tcl) takes the place of
# the installed kit for a layout routed under it
VIEWS_KIT ?=
ifneq ($(VIEWS_KIT),)
VIEWS_TECH_LEF  ?= $(VIEWS_KIT)/lef/sky130_fd_sc_hd.tlef
VIEWS_CELL_LEF  ?= $(VIEWS_KIT)/lef/sky130_fd_sc_hd_merged.lef
VIEWS_LIB_DIR   ?= $(VIEWS_KIT)/lib
VIEWS_RCX_DIR   ?= $(VIEWS_KIT)/rcx
VIEWS_RC_SCRIPT ?= $(VIEWS_KIT)/layer_rc.tcl
endif
VIEWS_TECH_LEF  ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
VIEWS_CELL_LEF  ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
VIEWS_LIB_DIR   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_RCX_DIR   ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_RC_SCRIPT ?= $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

export VIEWS_DB VIEWS_DIR VIEWS_TECH_LEF VIEWS_CELL_LEF VIEWS_LIB_DIR VIEWS_RCX_DIR VIEWS_RC_SCRIPT

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

VIEWS_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RULES     := max nom min
VIEWS_MODES     := func shift
VIEWS_LEF       := $(VIEWS_DIR)/$(TOP).lef
VIEWS_NETLIST   := $(VIEWS_DIR)/$(TOP).v
VIEWS_PG        := $(VIEWS_DIR)/$(TOP).pg.v
VIEWS_LAYOUT    := $(VIEWS_DIR)/$(TOP).gds
VIEWS_SCAN      := $(VIEWS_DIR)/$(TOP).scan_chains.txt
VIEWS_SPEFS     := $(foreach rules,$(VIEWS_RULES),$(VIEWS_DIR)/$(TOP).$(rules).spef)
VIEWS_SDCS      := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc)
VIEWS_LIBERTY   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)__$(corner).lib)
VIEWS_FILES     := $(VIEWS_LAYOUT) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG) $(VIEWS_SPEFS) \
                   $(VIEWS_SDCS) $(VIEWS_LIBERTY) $(VIEWS_SCAN)
VIEWS_STAMP     := $(VIEWS_DIR)/inputs.md5
VIEWS_SCRIPTS   := views/views_settings.tcl views/abstract.tcl views/parasitics.tcl \
                   views/constraints.tcl views/timing_model.tcl
PIN_ORDER       := views/pin_order.csv

# Corner of each set of extraction rules
VIEWS_CORNER_max := ss_100C_1v60
VIEWS_CORNER_nom := tt_025C_1v80
VIEWS_CORNER_min := ff_n40C_1v95

views: $(VIEWS_FILES)
	@$(MAKE) --no-print-directory check-views
	@ls -l $(VIEWS_FILES) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# Every view is written again when the database, the kit or a script changes
$(VIEWS_STAMP): FORCE
	@test -f $(VIEWS_DB) || { echo "no routed database $(VIEWS_DB)"; exit 1; }
	@mkdir -p $(@D)
	@{ echo '$(LAYOUT_VERSION)'; \
	   echo '$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEF) $(VIEWS_LIB_DIR) $(VIEWS_RCX_DIR) $(VIEWS_RC_SCRIPT)'; \
	   md5sum $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_CHAINS) $(VIEWS_SCRIPTS) $(PIN_ORDER) flow/settings.tcl \
	          $(FUNC_SDC) $(SHIFT_SDC); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Script, log, environment
define views_session
	$(3) $(PNR_TOOL) -threads $(VIEWS_THREADS) -exit $(1) > $(VIEWS_DIR)/$(2).log 2>&1 \
	    || { tail -n 30 $(VIEWS_DIR)/$(2).log; exit 1; }
	@grep -h 'FLW-01' $(VIEWS_DIR)/$(2).log || true
endef

# GDS: the flow's final stream, already merged with the cell and SRAM layouts
$(VIEWS_LAYOUT): $(VIEWS_STAMP)
	cp $(VIEWS_GDS) $@

# Scan chains as the layout stitched them, cell by cell in shift order
$(VIEWS_SCAN): $(VIEWS_STAMP)
	cp $(VIEWS_CHAINS) $@

$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG) &: $(VIEWS_STAMP)
	$(call views_session,views/abstract.tcl,abstract,)

$(VIEWS_DIR)/$(TOP).%.spef: $(VIEWS_STAMP)
	$(call views_session,views/parasitics.tcl,parasitics_$*,VIEWS_CORNER=$(VIEWS_CORNER_$*))

# Port budgets resolve at the slow and fast corners, so the constraints wait
# for both of their parasitics
$(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_STAMP) $(VIEWS_DIR)/$(TOP).max.spef $(VIEWS_DIR)/$(TOP).min.spef
	$(call views_session,views/constraints.tcl,constraints_$*,\
	    VIEWS_MODE=$* VIEWS_SOURCE_SDC=constraints/$(TOP)_$*.sdc)

$(VIEWS_DIR)/$(TOP)__ss_100C_1v60.lib: $(VIEWS_DIR)/$(TOP).max.spef
$(VIEWS_DIR)/$(TOP)__tt_025C_1v80.lib: $(VIEWS_DIR)/$(TOP).nom.spef
$(VIEWS_DIR)/$(TOP)__ff_n40C_1v95.lib: $(VIEWS_DIR)/$(TOP).min.spef
$(VIEWS_DIR)/$(TOP)__%.lib: $(VIEWS_STAMP) $(VIEWS_DIR)/$(TOP).func.sdc
	$(call views_session,views/timing_model.tcl,timing_model_$*,VIEWS_CORNER=$*)

# ---------------------------------------------------------------------------
# View checks
# ---------------------------------------------------------------------------

VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
VIEWS_CHECK_LOG ?= $(VIEWS_CHECK_DIR)/check

# Kind, files, log. A session fails on its own verdict and on any warning
# that a reader gives. Each parasitics file has a session of its own,
# because a second read_spef keeps the first file's values for every net
# that the second one lacks.
define check_views
	@CHECK_VIEWS_KIND=$(1) CHECK_VIEWS_FILES="$(2)" openroad -no_init -exit views/check_views.tcl \
	    > $(VIEWS_CHECK_LOG)_$(3).log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL) views|\[(WARNING|ERROR)' $(VIEWS_CHECK_LOG)_$(3).log \
	        || tail -n 20 $(VIEWS_CHECK_LOG)_$(3).log; \
	    test $$status -eq 0 && ! grep -q '\[\(WARNING\|ERROR\)' $(VIEWS_CHECK_LOG)_$(3).log
endef

check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(call check_views,lef,$(VIEWS_CHECK_DIR)/$(TOP).lef,lef)
	$(call check_views,liberty,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/$(TOP)__$(corner).lib),liberty)
	$(call check_views,netlist,$(VIEWS_CHECK_DIR)/$(TOP).v,netlist)
	$(call check_views,netlist,$(VIEWS_CHECK_DIR)/$(TOP).pg.v,pg_netlist)
	$(call check_views,sdc,$(VIEWS_CHECK_DIR)/$(TOP).v $(VIEWS_CHECK_DIR)/$(TOP).func.sdc,sdc_func)
	$(call check_views,sdc,$(VIEWS_CHECK_DIR)/$(TOP).v $(VIEWS_CHECK_DIR)/$(TOP).shift.sdc,sdc_shift)
	$(call check_views,spef,$(VIEWS_CHECK_DIR)/$(TOP).v $(VIEWS_CHECK_DIR)/$(TOP).max.spef,spef_max)
	$(call check_views,spef,$(VIEWS_CHECK_DIR)/$(TOP).v $(VIEWS_CHECK_DIR)/$(TOP).nom.spef,spef_nom)
	$(call check_views,spef,$(VIEWS_CHECK_DIR)/$(TOP).v $(VIEWS_CHECK_DIR)/$(TOP).min.spef,spef_min)
	$(call check_views,chains,$(VIEWS_CHECK_DIR)/$(TOP).v $(VIEWS_CHECK_DIR)/$(TOP).scan_chains.txt,chains)
	@$(GDS_PYTHON) views/check_gds.py $(VIEWS_CHECK_DIR)/$(TOP).gds --top $(TOP) --lef $(VIEWS_CHECK_DIR)/$(TOP).lef \
	    > $(VIEWS_CHECK_LOG)_gds.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL) views' $(VIEWS_CHECK_LOG)_gds.log || tail -n 20 $(VIEWS_CHECK_LOG)_gds.log; \
	    exit $$status

# Each damaged copy must fail its check with the expected message
VIEWS_TESTS := $(VIEWS_DIR)/tests

check-views-test: $(VIEWS_FILES)
	rm -rf $(VIEWS_TESTS)
	$(GDS_PYTHON) tests/cases/bad_views.py $(VIEWS_DIR) $(VIEWS_TESTS)
	$(call expect_failure,$(CHECKS_MAKE) check-views VIEWS_CHECK_DIR=$(VIEWS_TESTS)/notch_covered, \
	    $(VIEWS_TESTS)/notch_covered/check_lef.log,obstructions on met3 reach into the notch)
	$(call expect_failure,$(CHECKS_MAKE) check-views VIEWS_CHECK_DIR=$(VIEWS_TESTS)/truncated_model, \
	    $(VIEWS_TESTS)/truncated_model/check_liberty.log,does not read)
	$(call expect_failure,$(CHECKS_MAKE) check-views VIEWS_CHECK_DIR=$(VIEWS_TESTS)/sourced_sdc, \
	    $(VIEWS_TESTS)/sourced_sdc/check_sdc_func.log,sources a file)
	$(call expect_failure,$(CHECKS_MAKE) check-views VIEWS_CHECK_DIR=$(VIEWS_TESTS)/dropped_net, \
	    $(VIEWS_TESTS)/dropped_net/check_spef_min.log,min.spef leaves 1 connected drivers unannotated)
	$(call expect_failure,$(CHECKS_MAKE) check-views VIEWS_CHECK_DIR=$(VIEWS_TESTS)/notch_drawn, \
	    $(VIEWS_TESTS)/notch_drawn/check_gds.log,notch free of drawn shapes on poly to met5: 71)
	$(call expect_failure,$(CHECKS_MAKE) check-views VIEWS_CHECK_DIR=$(VIEWS_TESTS)/renamed_flop, \
	    $(VIEWS_TESTS)/renamed_flop/check_chains.log,names 1 cells that the netlist lacks)

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

# The pin order is committed; this writes it again from the documents
pin-order:
	python3 views/pin_order.py --output $(PIN_ORDER)

# Edge and order along the edge of every signal pin, in the abstract and in
# the routed DEF
check-pin-order: $(VIEWS_LEF)
	python3 views/check_pin_order.py --order $(PIN_ORDER) --lef $(VIEWS_LEF) --def $(VIEWS_DEF)

# Two pins swapped in a copy of the DEF and in a copy of the abstract, and
# the two syncs moved onto each other's edge in a copy of the DEF
PIN_TESTS := $(VIEWS_DIR)/tests/pins

check-pin-order-test: $(VIEWS_LEF)
	@mkdir -p $(PIN_TESTS)
	python3 tests/cases/swapped_pins.py $(VIEWS_LEF) $(VIEWS_DEF) $(PIN_TESTS)
	$(call expect_failure,python3 views/check_pin_order.py --order $(PIN_ORDER) \
	    --def $(PIN_TESTS)/swapped.def > $(PIN_TESTS)/swapped_def.log, \
	    $(PIN_TESTS)/swapped_def.log,holds axi_araddr\[5\] where the order has axi_araddr\[4\])
	$(call expect_failure,python3 views/check_pin_order.py --order $(PIN_ORDER) \
	    --lef $(PIN_TESTS)/swapped.lef > $(PIN_TESTS)/swapped_lef.log, \
	    $(PIN_TESTS)/swapped_lef.log,holds pix_data\[18\] where the order has pix_data\[17\])
	$(call expect_failure,python3 views/check_pin_order.py --order $(PIN_ORDER) \
	    --def $(PIN_TESTS)/crossed.def > $(PIN_TESTS)/crossed_def.log, \
	    $(PIN_TESTS)/crossed_def.log,pin sync_frame is on edge notch_south)

clean::
	rm -rf $(VIEWS_DIR)
