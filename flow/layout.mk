# ---------------------------------------------------------------------------
# layout.mk  Layout stages of olearia_warp, floorplan to GDS
# ---------------------------------------------------------------------------

.PHONY: floorplan place cts route final placed-picture routed-picture check-floorplan \
        check-floorplan-test clock-report clock-report-routed clock-power FORCE

BUILD          ?= build
PNR_DIR        ?= $(BUILD)/pnr
PNR_NETLIST    ?= $(BUILD)/syn/olearia_warp.synth.v
PNR_SDC        ?= constraints/olearia_warp_func.sdc
PNR_SHIFT_SDC  := constraints/olearia_warp_shift.sdc
PNR_THREADS    ?= 8
PNR_SETTINGS   := flow/settings.tcl
PNR_KIT        ?= $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                  $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PLACED_DEF     := $(PNR_DIR)/12_place_detail.def
PLACED_PICTURE := runs/placed.png
FINAL_DEF      := $(PNR_DIR)/olearia_warp.final.def
FINAL_NETLIST  := $(PNR_DIR)/olearia_warp.final.v
FINAL_GDS      := $(PNR_DIR)/olearia_warp.final.gds
ROUTED_PICTURE := runs/routed.png

# The layout tool's command line comes from tools.mk
PNR_TOOL ?= $(LAYOUT_EXE)
ifeq ($(strip $(PNR_TOOL)),)
$(error The layout tool is not set: include tools/tools.mk first)
endif

export PNR_NETLIST PNR_SDC
export PNR_RESULTS := $(PNR_DIR)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Settings up to the end of one section of settings.tcl, so that a stage
# runs again only when its own settings or an earlier stage's change. The
# blank lines and the ruler ahead of the next section are left out, so that
# a section added at the end leaves the stamps of the others as they are.
define settings_through
awk -v last='$(1)' '/^# -+$$/ { ruler = NR } NR == ruler + 1 && /^# [A-Z]/ { if (seen) exit; if ($$0 == "# " last) seen = 1 } { line[NR] = $$0; count = NR } END { while (count > 0 && line[count] ~ /^(# -+)?$$/) count--; for (n = 1; n <= count; n++) print line[n] }' $(PNR_SETTINGS)
endef

# stage, stage before, script, step, settings section, other inputs
define layout_stage
$(PNR_DIR)/$(1).md5: FORCE $(6)
	@mkdir -p $$(@D)
	@{ echo '$$(LAYOUT_VERSION)'; md5sum $(3) $(6); \
	   $$(call settings_through,$(5)) | md5sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).md5 $(if $(2),$(PNR_DIR)/$(2).odb)
	LAYOUT_STEP=$(4) $$(PNR_TOOL) -threads $$(PNR_THREADS) -exit $(3) > $(PNR_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h 'FLW-\|worst slack\|tns' $(PNR_DIR)/$(1).log || true
endef

$(eval $(call layout_stage,01_floorplan,,flow/floorplan.tcl,,Floorplan,$(PNR_NETLIST) $(PNR_KIT)))
$(eval $(call layout_stage,02_macros,01_floorplan,flow/macros.tcl,,Macros))
$(eval $(call layout_stage,03_pins,02_macros,flow/pins.tcl,,Pins))
$(eval $(call layout_stage,04_taps,03_pins,flow/taps.tcl,,Taps))
$(eval $(call layout_stage,05_pdn,04_taps,flow/pdn.tcl,,Power grid))
$(eval $(call layout_stage,06_scan_cells,05_pdn,flow/scan.tcl,cells,Scan))
$(eval $(call layout_stage,07_place_global,06_scan_cells,flow/place.tcl,global,Placement,$(PNR_SDC)))
$(eval $(call layout_stage,08_scan_chains,07_place_global,flow/scan.tcl,chains,Scan))
$(eval $(call layout_stage,09_place_incremental,08_scan_chains,flow/place.tcl,incremental,Placement,$(PNR_SDC)))
$(eval $(call layout_stage,10_repair_design,09_place_incremental,flow/place.tcl,repair,Placement,$(PNR_SDC)))
$(eval $(call layout_stage,11_repair_timing,10_repair_design,flow/place.tcl,timing,Placement,$(PNR_SDC)))
$(eval $(call layout_stage,12_place_detail,11_repair_timing,flow/place.tcl,detail,Placement,$(PNR_SDC)))

# Behind the tree each stage times both modes at both corners
TIMED := $(PNR_SDC) $(PNR_SHIFT_SDC) flow/timing.tcl
$(eval $(call layout_stage,13_cts_tree,12_place_detail,flow/cts.tcl,tree,Clock tree,$(TIMED)))
$(eval $(call layout_stage,14_cts_repair,13_cts_tree,flow/cts.tcl,repair,Clock tree,$(TIMED)))
$(eval $(call layout_stage,15_route_global,14_cts_repair,flow/route.tcl,global,Routing,$(TIMED) $(LAYOUT_HOOK_FILES)))
$(eval $(call layout_stage,16_route_detail,15_route_global,flow/route.tcl,detail,Routing,$(TIMED) $(LAYOUT_HOOK_FILES)))
$(eval $(call layout_stage,17_fill,16_route_detail,flow/finish.tcl,,Finishing,$(TIMED) flow/stubs.tcl $(LAYOUT_HOOK_FILES)))

$(FINAL_DEF) $(FINAL_NETLIST): $(PNR_DIR)/17_fill.odb ;

# Clock latency by region, levels and the deepest path, at the tree stage
# on placed wires and on the finished layout on extracted ones
CLOCK_REPORT_TREE := $(PNR_DIR)/reports/clock_tree_placed.txt
CLOCK_SOURCE_DIR  ?= $(PNR_DIR)
CLOCK_STAGE       ?= 17_fill
CLOCK_REPORT      := $(CLOCK_SOURCE_DIR)/reports/clock_tree.txt
clock-report: $(CLOCK_REPORT_TREE)
clock-report-routed: $(CLOCK_REPORT)

$(CLOCK_REPORT_TREE): $(PNR_DIR)/13_cts_tree.odb scripts/report_clock_tree.tcl
	@mkdir -p $(@D)
	CLOCK_REPORT_STAGE=13_cts_tree CLOCK_REPORT_DIR=$(PNR_DIR) $(PNR_TOOL) -threads $(PNR_THREADS) \
	    -exit scripts/report_clock_tree.tcl > $(PNR_DIR)/clock_report_placed.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/clock_report_placed.log; exit 1; }
	sed -n '/^clk_core at/,$$p' $(PNR_DIR)/clock_report_placed.log > $@
	@cat $@

$(CLOCK_REPORT): $(CLOCK_SOURCE_DIR)/$(CLOCK_STAGE).odb scripts/report_clock_tree.tcl
	@mkdir -p $(@D)
	CLOCK_REPORT_STAGE=$(CLOCK_STAGE) CLOCK_REPORT_DIR=$(CLOCK_SOURCE_DIR) $(PNR_TOOL) -threads $(PNR_THREADS) \
	    -exit scripts/report_clock_tree.tcl > $(CLOCK_SOURCE_DIR)/clock_report.log 2>&1 \
	    || { tail -n 20 $(CLOCK_SOURCE_DIR)/clock_report.log; exit 1; }
	sed -n '/^clk_core at/,$$p' $(CLOCK_SOURCE_DIR)/clock_report.log > $@
	@cat $@

# Power of the clk_core network at tt, at the activity that the sign-off
# run's workload recorded on the finished layout
CLOCK_POWER          := $(CLOCK_SOURCE_DIR)/reports/clock_power.txt
CLOCK_POWER_ACTIVITY ?= $(BUILD)/signoff/$(TOP)/activity/activity.tcl
clock-power: $(CLOCK_SOURCE_DIR)/$(CLOCK_STAGE).odb scripts/report_clock_power.tcl
	@mkdir -p $(CLOCK_SOURCE_DIR)/reports
	CLOCK_POWER_DB=$(CLOCK_SOURCE_DIR)/$(CLOCK_STAGE).odb CLOCK_POWER_ACTIVITY=$(CLOCK_POWER_ACTIVITY) \
	    $(PNR_TOOL) -threads $(PNR_THREADS) -exit scripts/report_clock_power.tcl \
	    > $(CLOCK_SOURCE_DIR)/clock_power.log 2>&1 || { tail -n 20 $(CLOCK_SOURCE_DIR)/clock_power.log; exit 1; }
	sed -n '/^clk_core network/,$$p' $(CLOCK_SOURCE_DIR)/clock_power.log > $(CLOCK_POWER)
	@cat $(CLOCK_POWER)

floorplan: $(PNR_DIR)/05_pdn.odb
place: $(PNR_DIR)/12_place_detail.odb placed-picture
cts: $(PNR_DIR)/14_cts_repair.odb
route: $(PNR_DIR)/16_route_detail.odb
final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) routed-picture

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The SRAM's GDS joins the cells' from the kit, not the flow's copy
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH   := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_LEFS   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
              $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
              $(firstword $(PNR_KIT))
GDS_CELLS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
              $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(FINAL_DEF) --tech $(GDS_TECH) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --output $@ > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }
	@cat $(PNR_DIR)/gds.log

# ---------------------------------------------------------------------------
# Picture and checks
# ---------------------------------------------------------------------------

placed-picture: $(PLACED_PICTURE)
routed-picture: $(ROUTED_PICTURE)

$(PLACED_PICTURE): $(PNR_DIR)/12_place_detail.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
	    openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ \
	    openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/routed_picture.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/routed_picture.log; exit 1; }

check-floorplan: $(PNR_DIR)/12_place_detail.odb
	CHECK_FLOORPLAN_DEF=$(PNR_DIR)/01_floorplan.def CHECK_PLACED_DEF=$(PLACED_DEF) \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on damaged copies of the placed DEF
check-floorplan-test: $(PNR_DIR)/12_place_detail.odb
	python3 tests/cases/bad_floorplans.py $(PNR_DIR)/01_floorplan.def $(PLACED_DEF) \
	    $(PNR_DIR)/tests

clean::
	rm -rf $(PNR_DIR)
