# ---------------------------------------------------------------------------
# power.mk  Power study of the released block
# ---------------------------------------------------------------------------

.PHONY: power-study power-trace power-split power-timing power-idle power-candidates \
        power-test power-table

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The routed layout and the sign-off run of the release. Both can point
# at another build, e.g. POWER_LAYOUT_DIR=/path/to/build/pnr.
POWER_LAYOUT_DIR  ?= $(PNR_DIR)
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
POWER_DIR         ?= $(BUILD)/power
POWER_THREADS     := 4

POWER_DEF      = $(POWER_LAYOUT_DIR)/$(TOP).final.def
POWER_NETLIST  = $(POWER_LAYOUT_DIR)/$(TOP).final.v
POWER_SPEF_TT  = $(POWER_SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef
POWER_SPEF_SS  = $(POWER_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef
POWER_ACTIVITY = $(POWER_SIGNOFF_DIR)/activity/activity.tcl
POWER_LIMITS   = signoff/$(TOP).limits.toml
POWER_TOTAL    = $(shell python3 -c 'import json; print(json.load(open("$(POWER_SIGNOFF_DIR)/report.json"))["figures"]["power_mw"])')

POWER_TRACE_DIR  = $(POWER_DIR)/trace
POWER_REPORTS    = $(POWER_DIR)/reports
POWER_SPANS     := workload enable_clear enable_idle
POWER_TB_FILES  := tb/warp_axi_memory.sv tb/warp_ahb_master.sv tb/warp_stream_sink.sv tb/tb_olearia_warp.sv

POWER_OPENROAD = openroad -no_splash -no_init -threads $(POWER_THREADS) -exit

power-study: power-trace power-split power-timing power-idle power-candidates

# ---------------------------------------------------------------------------
# Trace of the workload
# ---------------------------------------------------------------------------

# The bench's workload case under a top of its own that records, in every
# core cycle, the register groups that took a new value
power-trace: $(POWER_TRACE_DIR)/registers.tsv

$(POWER_TRACE_DIR)/power_monitor.svh: $(POWER_NETLIST) power/monitor.py power/netlist.py
	@mkdir -p $(@D)
	python3 power/monitor.py $(POWER_NETLIST) $@ $(POWER_TRACE_DIR)/groups.tsv

$(POWER_TRACE_DIR)/trace.txt: $(POWER_TRACE_DIR)/power_monitor.svh power/trace.sv $(POWER_TB_FILES) $(RTL_FILES)
	$(SIM_CHECK) power_trace -I$(POWER_TRACE_DIR) power/trace.sv $(POWER_TB_FILES) $(RTL_FILES) \
	    $(KIT_MODELS) +test=workload +trace=$@.new > $(POWER_TRACE_DIR)/sim.log 2>&1 \
	    || { grep -v ' Reading \| Writing ' $(POWER_TRACE_DIR)/sim.log | tail -n 20; exit 1; }
	@sed -i '/ Reading \| Writing /d' $(POWER_TRACE_DIR)/sim.log
	@grep -q '^BENCH PASS' $(POWER_TRACE_DIR)/sim.log || { tail -n 20 $(POWER_TRACE_DIR)/sim.log; exit 1; }
	mv $@.new $@

$(POWER_TRACE_DIR)/registers.tsv: $(POWER_TRACE_DIR)/trace.txt power/count.py
	python3 power/count.py $(POWER_TRACE_DIR)/groups.tsv $< $(POWER_TRACE_DIR)

# Every group's share, written into the run records
power-table: $(POWER_TRACE_DIR)/trace.txt power/count.py
	python3 power/count.py $(POWER_TRACE_DIR)/groups.tsv $< $(POWER_TRACE_DIR) --table runs/power_registers.txt

# ---------------------------------------------------------------------------
# Power at tt by unit and kind
# ---------------------------------------------------------------------------

# Sign-off's corner, parasitics and workload activity on the released
# layout; the parts must come to sign-off's total. POWER_SRAM_LIB can name
# another typical view of the SRAM to read in place of the kit's.
power-split: $(POWER_REPORTS)/workload/summary.txt

$(POWER_DIR)/workload/instances.tsv: $(POWER_DEF) $(POWER_ACTIVITY) power/split.tcl $(MACRO_LEF)
	@mkdir -p $(@D)
	POWER_OUT=$(@D) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF_TT) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    $(if $(POWER_SRAM_LIB),POWER_SRAM_LIB=$(POWER_SRAM_LIB)) \
	    POWER_COMPLETE=1 $(POWER_OPENROAD) power/split.tcl > $(@D)/split.log 2>&1 \
	    || { tail -n 20 $(@D)/split.log; exit 1; }
	@grep -q '^POWER FINISHED' $(@D)/split.log || { tail -n 20 $(@D)/split.log; exit 1; }

$(POWER_REPORTS)/workload/summary.txt: $(POWER_DIR)/workload/instances.tsv power/report.py
	python3 power/report.py $(POWER_DIR)/workload $(POWER_NETLIST) $(POWER_LIMITS) $(@D) \
	    --signoff-mw $(POWER_TOTAL)

# The count on made-up traces, and the sum check against a total 5% off
# sign-off's, which must fail
power-test: $(POWER_DIR)/workload/instances.tsv
	python3 power/test_count.py
	@if python3 power/report.py $(POWER_DIR)/workload $(POWER_NETLIST) $(POWER_LIMITS) \
	        $(POWER_DIR)/test_sum --signoff-mw $$(python3 -c 'print($(POWER_TOTAL) * 1.05)') \
	        > $(POWER_DIR)/test_sum.log 2>&1; then \
	    echo "FAIL power-test: a total 5% off sign-off's passed the sum check"; exit 1; \
	else echo "PASS power-test: a total 5% off sign-off's failed the sum check"; fi

# ---------------------------------------------------------------------------
# Timing at ss
# ---------------------------------------------------------------------------

# Clock arrivals at every register and its leaf driver, and the slack of
# every enable, on sign-off's extracted wires
power-timing: $(POWER_DIR)/timing/registers_ss.tsv

$(POWER_DIR)/timing/registers_ss.tsv: $(POWER_DEF) power/gate_timing.tcl $(MACRO_LEF)
	@mkdir -p $(@D)
	POWER_OUT=$(@D) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF_SS) \
	    $(POWER_OPENROAD) power/gate_timing.tcl > $(@D)/timing.log 2>&1 \
	    || { tail -n 20 $(@D)/timing.log; exit 1; }
	@grep -q '^TIMING FINISHED' $(@D)/timing.log || { tail -n 20 $(@D)/timing.log; exit 1; }

# ---------------------------------------------------------------------------
# Power with no frame
# ---------------------------------------------------------------------------

# Two ways to the spans without a frame. The routed netlist runs the
# workload in the simulator and dumps one span, which the power engine
# reads as it stands. The RTL trace's register toggles are set on the
# netlist's registers, and the engine propagates the rest; the whole
# workload mapped this way is set beside sign-off's gate-level figure.
POWER_IDLE_SPANS := enable_clear enable_idle

power-idle: $(foreach span,$(POWER_SPANS),$(POWER_REPORTS)/mapped_$(span)/summary.txt) \
            $(foreach span,$(POWER_IDLE_SPANS),$(POWER_REPORTS)/gate_$(span)/summary.txt)

.PRECIOUS: $(POWER_DIR)/mapped_%/activity.tsv $(POWER_DIR)/mapped_%/instances.tsv \
           $(POWER_DIR)/gate/%.vcd $(POWER_DIR)/gate_%/instances.tsv

$(POWER_DIR)/gate/%.vcd: $(POWER_TRACE_DIR)/registers.tsv $(POWER_NETLIST) power/gate_trace.sv $(POWER_TB_FILES)
	@mkdir -p $(@D)
	$(SIM_CHECK) power_gate_trace power/gate_trace.sv $(POWER_TB_FILES) $(POWER_NETLIST) $(KIT_MODELS) \
	    +test=workload +vcd=$@.new \
	    $$(awk -F'\t' '$$1 == "$*" { print "+first=" $$2, "+last=" $$3 }' $(POWER_TRACE_DIR)/spans.tsv) \
	    > $(@D)/$*.log 2>&1 || { grep -v ' Reading \| Writing ' $(@D)/$*.log | tail -n 20; exit 1; }
	@sed -i '/ Reading \| Writing /d' $(@D)/$*.log
	@grep -q '^SPAN DUMPED' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; exit 1; }
	@! grep -q '^CHECK FAIL' $(@D)/$*.log || { grep '^CHECK FAIL' $(@D)/$*.log | head; exit 1; }
	mv $@.new $@

$(POWER_DIR)/gate_%/instances.tsv: $(POWER_DIR)/gate/%.vcd power/split.tcl
	@mkdir -p $(@D)
	POWER_OUT=$(@D) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF_TT) POWER_VCD=$< \
	    POWER_VCD_SCOPE=power_gate_trace/u_bench/dut \
	    POWER_COMPLETE=0 $(POWER_OPENROAD) power/split.tcl > $(@D)/split.log 2>&1 \
	    || { tail -n 20 $(@D)/split.log; exit 1; }
	@grep -q '^POWER FINISHED' $(@D)/split.log || { tail -n 20 $(@D)/split.log; exit 1; }

$(POWER_REPORTS)/gate_%/summary.txt: $(POWER_DIR)/gate_%/instances.tsv power/report.py
	python3 power/report.py $(POWER_DIR)/gate_$* $(POWER_NETLIST) $(POWER_LIMITS) $(@D)

$(POWER_DIR)/mapped_%/activity.tsv: $(POWER_TRACE_DIR)/registers.tsv $(POWER_DIR)/workload/instances.tsv power/map.py
	@mkdir -p $(@D)
	python3 power/map.py $(POWER_TRACE_DIR)/rates_$*.tsv $(POWER_NETLIST) $(POWER_DIR)/workload/network.tsv \
	    $(POWER_ACTIVITY) $@ $(if $(filter workload,$*),--workload-ports)

$(POWER_DIR)/mapped_%/instances.tsv: $(POWER_DIR)/mapped_%/activity.tsv power/split.tcl
	POWER_OUT=$(@D) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF_TT) POWER_ACTIVITY=$< \
	    POWER_COMPLETE=0 $(POWER_OPENROAD) power/split.tcl > $(@D)/split.log 2>&1 \
	    || { tail -n 20 $(@D)/split.log; exit 1; }
	@grep -q '^POWER FINISHED' $(@D)/split.log || { tail -n 20 $(@D)/split.log; exit 1; }

$(POWER_REPORTS)/mapped_%/summary.txt: $(POWER_DIR)/mapped_%/instances.tsv power/report.py
	python3 power/report.py $(POWER_DIR)/mapped_$* $(POWER_NETLIST) $(POWER_LIMITS) $(@D)

# ---------------------------------------------------------------------------
# Candidates for power recovery
# ---------------------------------------------------------------------------

power-candidates: $(POWER_REPORTS)/candidates.txt

$(POWER_REPORTS)/candidates.txt: $(POWER_REPORTS)/workload/summary.txt $(POWER_DIR)/timing/registers_ss.tsv \
        $(POWER_TRACE_DIR)/registers.tsv power/candidates.py \
        $(foreach span,$(POWER_SPANS),$(POWER_REPORTS)/mapped_$(span)/summary.txt) \
        $(foreach span,$(POWER_IDLE_SPANS),$(POWER_REPORTS)/gate_$(span)/summary.txt)
	python3 power/candidates.py $(POWER_DIR) $(POWER_ACTIVITY) $(POWER_NETLIST) > $@.new
	mv $@.new $@
	@cat $@
