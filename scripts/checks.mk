# ---------------------------------------------------------------------------
# checks.mk  Own checks: scan shift, reset, hold share, port skew
# ---------------------------------------------------------------------------

.PHONY: checks checks-test check-scan check-scan-test check-reset check-reset-rtl \
        check-reset-netlist check-reset-test check-hold check-hold-test check-skew \
        check-skew-test check-listed-misses check-listed-misses-test

CHECKS_DIR   ?= $(BUILD)/checks
CHECKS_TESTS := $(CHECKS_DIR)/tests
CHECKS_MAKE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
comma        := ,

KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
              $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
              $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(MACRO).v

checks: check-scan check-reset check-hold check-skew
checks-test: check-scan-test check-reset-test check-hold-test check-skew-test

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The checks judge the layout as it stands and never start a layout stage,
# so layout files are no prerequisites here

# The routed netlist once the layout has one, else one written from the
# placed database
PLACED_DB      := $(PNR_DIR)/12_place_detail.odb
PLACED_NETLIST := $(CHECKS_DIR)/$(TOP).placed.v
CHECK_NETLIST  ?= $(if $(wildcard $(LAYOUT_NETLIST)),$(LAYOUT_NETLIST),$(PLACED_NETLIST))
NETLIST_STEP    = $(filter $(PLACED_NETLIST),$(CHECK_NETLIST))

$(PLACED_NETLIST): FORCE
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(PLACED_DB) -nt $@ ]; then \
	    echo "writing $@"; \
	    printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_DB) $@ > $(CHECKS_DIR)/write_netlist.tcl; \
	    $(PNR_TOOL) -exit $(CHECKS_DIR)/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1 \
	        || { tail -n 20 $(CHECKS_DIR)/write_netlist.log; rm -f $@; exit 1; }; \
	fi

SCAN_CHAIN_FILE ?= $(PNR_DIR)/scan_chains.txt

# The routed DEF once the layout has one, else the latest stage's
ROUTED_DEF     := $(PNR_DIR)/$(TOP).final.def
CHECK_HOLD_DEF ?= $(or $(wildcard $(ROUTED_DEF)),$(lastword $(sort $(wildcard $(PNR_DIR)/[0-9][0-9]_*.def))))

# The routed database once the layout has one, else the latest stage's
# from the clock tree on
ROUTED_DB     := $(PNR_DIR)/$(TOP).final.odb
CHECK_SKEW_DB ?= $(or $(wildcard $(ROUTED_DB)),$(lastword $(sort $(wildcard \
                     $(PNR_DIR)/1[3-9]_*.odb $(PNR_DIR)/[2-9][0-9]_*.odb))))

# ---------------------------------------------------------------------------
# Simulation runs
# ---------------------------------------------------------------------------

# Top, log, check name, then files and plusargs. The run passes only on a
# clean exit with its PASS line, and the log keeps the SRAM model's chatter.
define sim_check
	@mkdir -p $(dir $(2))
	@echo "$(SIM_CHECK) $(1) ... > $(2)"
	@$(SIM_CHECK) $(1) $(4) > $(2) 2>&1; status=$$?; \
	    grep -E '^chain [0-9]+: |^[0-9.]+ ns: |(PASS|FAIL) $(3)' $(2) | sed -E 's/^ERROR: \S+: //'; \
	    test $$status -eq 0 && grep -q '^PASS $(3)' $(2)
endef

# Command, log, phrase that the failure must show
define expect_failure
	@if $(1); then echo "the check passed on $(2)"; exit 1; fi
	@grep -q -- '$(3)' $(2) || { echo "$(2) lacks '$(3)'"; exit 1; }
	@echo "failed as it must: $(3)"
endef

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# Lockup latches pass data on the low phase and add no cycle, so a chain is
# as long as its flops
SCAN_LOG     ?= $(CHECKS_DIR)/scan_shift.log
SCAN_LENGTHS  = $$(awk '$$3 == "flop" { count[$$2]++ } \
                    END { for (chain in count) printf "+chain_length%d=%d ", chain, count[chain] }' \
                    $(SCAN_CHAIN_FILE))

check-scan: $(NETLIST_STEP) $(SCAN_CHAIN_FILE)
	$(call sim_check,tb_scan_shift,$(SCAN_LOG),scan-shift,tests/scan/tb_scan_shift.sv \
	    $(CHECK_NETLIST) $(KIT_MODELS) $(SCAN_LENGTHS) +design=$(notdir $(CHECK_NETLIST)))

# A flop bypassed in chain 5, and chains 0 and 1 fed from each other's scan_in
check-scan-test: $(NETLIST_STEP) $(SCAN_CHAIN_FILE)
	python3 tests/cases/bad_netlists.py $(CHECK_NETLIST) $(SCAN_CHAIN_FILE) $(CHECKS_TESTS)
	$(call expect_failure,$(CHECKS_MAKE) check-scan \
	    CHECK_NETLIST=$(CHECKS_TESTS)/scan_bypass.v SCAN_LOG=$(CHECKS_TESTS)/scan_bypass.log, \
	    $(CHECKS_TESTS)/scan_bypass.log,chain 5 of 8 broken)
	$(call expect_failure,$(CHECKS_MAKE) check-scan \
	    CHECK_NETLIST=$(CHECKS_TESTS)/scan_swap.v SCAN_LOG=$(CHECKS_TESTS)/scan_swap.log, \
	    $(CHECKS_TESTS)/scan_swap.log,chain 0$(comma) 1 of 8 broken)

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

RESET_RTL_FILES   ?= $(RTL_FILES)
RESET_RTL_LOG     ?= $(CHECKS_DIR)/reset_rtl.log
RESET_NETLIST_LOG ?= $(CHECKS_DIR)/reset_netlist.log

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: $(RESET_RTL_FILES)
	$(call sim_check,tb_reset_x,$(RESET_RTL_LOG),reset-x,tests/reset/tb_reset_x.sv \
	    $(RESET_RTL_FILES) $(KIT_MODELS) +design=rtl)

check-reset-netlist: $(NETLIST_STEP)
	$(call sim_check,tb_reset_x,$(RESET_NETLIST_LOG),reset-x,tests/reset/tb_reset_x.sv \
	    $(CHECK_NETLIST) $(KIT_MODELS) +design=$(notdir $(CHECK_NETLIST)))

# pix_sof without its reset in a patched copy of the RTL, and the flop
# behind pix_valid without its reset in a copy of the netlist
check-reset-test: $(NETLIST_STEP) $(SCAN_CHAIN_FILE)
	rm -rf $(CHECKS_TESTS)/reset_rtl
	mkdir -p $(CHECKS_TESTS)/reset_rtl
	cp -r rtl $(CHECKS_TESTS)/reset_rtl/
	patch -s -d $(CHECKS_TESTS)/reset_rtl -p1 < tests/cases/reset_x_sof.patch
	$(call expect_failure,$(CHECKS_MAKE) check-reset-rtl \
	    RESET_RTL_FILES="$(addprefix $(CHECKS_TESTS)/reset_rtl/,$(RTL_FILES))" \
	    RESET_RTL_LOG=$(CHECKS_TESTS)/reset_rtl.log, \
	    $(CHECKS_TESTS)/reset_rtl.log,first pix_sof = x)
	python3 tests/cases/bad_netlists.py $(CHECK_NETLIST) $(SCAN_CHAIN_FILE) $(CHECKS_TESTS)
	$(call expect_failure,$(CHECKS_MAKE) check-reset-netlist \
	    CHECK_NETLIST=$(CHECKS_TESTS)/reset_open.v RESET_NETLIST_LOG=$(CHECKS_TESTS)/reset_open.log, \
	    $(CHECKS_TESTS)/reset_open.log,first pix_valid = x)

# ---------------------------------------------------------------------------
# Hold-buffer share
# ---------------------------------------------------------------------------

HOLD_LOG ?= $(CHECKS_DIR)/hold_share.log

check-hold:
	@mkdir -p $(dir $(HOLD_LOG))
	@CHECK_HOLD_DEF=$(CHECK_HOLD_DEF) openroad -no_init -exit scripts/check_hold_share.tcl \
	    > $(HOLD_LOG) 2>&1; status=$$?; \
	    grep -E '^sky130|(PASS|FAIL) hold-share' $(HOLD_LOG) || tail -n 20 $(HOLD_LOG); exit $$status

# 4,000 hold buffers added to a copy of the DEF
check-hold-test:
	@mkdir -p $(CHECKS_TESTS)
	python3 tests/cases/hold_heavy.py $(CHECK_HOLD_DEF) $(CHECKS_TESTS)/hold_heavy.def
	$(call expect_failure,$(CHECKS_MAKE) check-hold \
	    CHECK_HOLD_DEF=$(CHECKS_TESTS)/hold_heavy.def HOLD_LOG=$(CHECKS_TESTS)/hold_heavy.log, \
	    $(CHECKS_TESTS)/hold_heavy.log,FAIL hold-share)

# ---------------------------------------------------------------------------
# Skew at port registers
# ---------------------------------------------------------------------------

SKEW_LOG ?= $(CHECKS_DIR)/port_skew.log

check-skew:
	@test -n "$(CHECK_SKEW_DB)" || { echo "FAIL port-skew no database with a clock tree in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(dir $(SKEW_LOG))
	@echo "port skew of $(CHECK_SKEW_DB)"
	@rm -rf $(SKEW_LOG).work
	@CHECK_SKEW_DB=$(CHECK_SKEW_DB) CHECK_SKEW_WORK=$(SKEW_LOG).work CHECK_SKEW_KIT=$(CHECK_SKEW_KIT) \
	    $(PNR_TOOL) -threads $(PNR_THREADS) -exit scripts/check_port_skew.tcl \
	    > $(SKEW_LOG) 2>&1; status=$$?; \
	    sed -n '/^mode /,$$p' $(SKEW_LOG) | grep -v '^\[' || tail -n 20 $(SKEW_LOG); exit $$status

# One AXI register clocked through four delay buffers in a copy of the database
check-skew-test:
	@test -n "$(CHECK_SKEW_DB)" || { echo "FAIL port-skew no database with a clock tree in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CHECKS_TESTS)
	SKEWED_SOURCE_DB=$(CHECK_SKEW_DB) SKEWED_TARGET_DB=$(CHECKS_TESTS)/skewed.odb \
	    $(PNR_TOOL) -exit tests/cases/skewed_port_register.tcl > $(CHECKS_TESTS)/skewed.log 2>&1 \
	    || { tail -n 20 $(CHECKS_TESTS)/skewed.log; exit 1; }
	$(call expect_failure,$(CHECKS_MAKE) check-skew \
	    CHECK_SKEW_DB=$(CHECKS_TESTS)/skewed.odb SKEW_LOG=$(CHECKS_TESTS)/skewed_skew.log, \
	    $(CHECKS_TESTS)/skewed_skew.log,worst u_fill.axi_rready)

clean::
	rm -rf $(CHECKS_DIR)

# ---------------------------------------------------------------------------
# Listed misses
# ---------------------------------------------------------------------------

# The 14-cycle hit latency of requirement 5 is missed on maps whose groups
# split often. Its checks run only with +listed_misses=1, in the workload
# and latency runs, and must fail with exactly these messages until the
# miss is mended and its row leaves signoff/pending.
LISTED_DIR     := $(BUILD)/listed_misses
LISTED_RTL_FILES ?= $(RTL_FILES)
LISTED_ARGS    ?=
LISTED_TB_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LISTED_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LISTED_RUNS    := workload latency
LISTED_VERDICT  = $(LISTED_DIR)/verdict.txt
LISTED_MISSES  := 'keystone_hv80: hit latency 18 cycles, at most 14 allowed' \
                  'split2: HIT_LATENCY_MAX 0, expected 11 to 14'

check-listed-misses:
	@rm -rf $(LISTED_DIR) && mkdir -p $(LISTED_DIR)
	@for run in $(LISTED_RUNS); do \
	    echo "$(SIM_CHECK) tb_olearia_warp ... +test=$$run +listed_misses=1 $(LISTED_ARGS) > $(LISTED_DIR)/$$run.log"; \
	    $(SIM_CHECK) tb_olearia_warp $(LISTED_RTL_FILES) $(LISTED_TB_FILES) $(KIT_MODELS) \
	        +test=$$run +listed_misses=1 $(LISTED_ARGS) +period_ns=$(LISTED_PERIOD) > $(LISTED_DIR)/$$run.log 2>&1; \
	    grep -q "^bench: test $$run," $(LISTED_DIR)/$$run.log \
	        || { echo "FAIL check-listed-misses: the $$run run did not reach its end" | tee $(LISTED_VERDICT); exit 1; }; \
	done
	@cat $(addprefix $(LISTED_DIR)/,$(addsuffix .log,$(LISTED_RUNS))) | grep "^CHECK FAIL" > $(LISTED_DIR)/failed.txt || true
	@for miss in $(LISTED_MISSES); do \
	    grep -qF "$$miss" $(LISTED_DIR)/failed.txt \
	        || { echo "FAIL check-listed-misses: no failed check '$$miss'" | tee $(LISTED_VERDICT); exit 1; }; done
	@failed=$$(wc -l < $(LISTED_DIR)/failed.txt); test "$$failed" -eq 2 \
	    || { echo "FAIL check-listed-misses: $$failed failed checks, the listed misses are 2" | tee $(LISTED_VERDICT); \
	         cat $(LISTED_DIR)/failed.txt; exit 1; }
	@echo "PASS check-listed-misses: the two listed misses of the hit latency fail as listed" | tee $(LISTED_VERDICT)

# With the bound raised to 18 cycles the keystone's check passes, which the
# check must report
check-listed-misses-test:
	$(call expect_failure,$(CHECKS_MAKE) check-listed-misses LISTED_ARGS=+hit_latency_bound=18 \
	    LISTED_DIR=$(LISTED_DIR)_raised, \
	    $(LISTED_DIR)_raised/verdict.txt,no failed check .keystone_hv80: hit latency 18 cycles)

# ---------------------------------------------------------------------------
# Builds of fewer lanes
# ---------------------------------------------------------------------------

# The testbench and the block built with LANES at 2 and at 3, outside the
# sign-off runs, which take the block as designed. Sign-off refuses a bench
# that overrides a parameter of the block, so the run takes a copy of the
# RTL with the top's default changed, and the simulator sets the bench's.
# A run passes only on a clean exit that reaches its end line with BENCH
# PASS and all its figures.
LANES_DIR       := $(BUILD)/lanes
LANES_RTL_FILES ?= $(RTL_FILES)
LANES_TB_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LANES_PERIOD    := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LANES_LOG_2     ?= $(LANES_DIR)/lanes2.log
LANES_LOG_3     ?= $(LANES_DIR)/lanes3.log
LANES_FIGURES_2 := identity16_groups identity16_line_ends keystone_v80_cycles keystone_v80_miss_count \
                   keystone_h80_cycles keystone_h80_miss_count keystone_v90b_cycles \
                   keystone_v90b_miss_count lanes_high_groups
LANES_FIGURES_3 := identity24_groups identity24_line_ends lanes_high_groups

# Lane count, log, then the figures that the run must print
define lanes_run
	@rm -rf $(basename $(2))_rtl
	@mkdir -p $(basename $(2))_rtl
	@cp $(LANES_RTL_FILES) $(basename $(2))_rtl/
	@sed -i -E 's/^( +parameter +LANES += *)4$$/\1$(1)/' $(basename $(2))_rtl/$(TOP).v
	@grep -qE '^ +parameter +LANES += *$(1)$$' $(basename $(2))_rtl/$(TOP).v \
	    || { echo "FAIL bench-lanes-$(1): no default LANES = 4 in $(TOP).v"; exit 1; }
	@echo "$(SIM_CHECK) tb_olearia_warp ... -GLANES=$(1) +test=lanes > $(2)"
	@status=0; \
	$(SIM_CHECK) tb_olearia_warp $(addprefix $(basename $(2))_rtl/,$(notdir $(LANES_RTL_FILES))) \
	    $(LANES_TB_FILES) $(KIT_MODELS) -GLANES=$(1) +test=lanes +period_ns=$(LANES_PERIOD) \
	    > $(2) 2>&1 || status=1; \
	grep -E '^(FIGURE|CHECK FAIL|BENCH|bench: test|lanes: )' $(2); \
	grep -q '^bench: test lanes,' $(2) || { echo "the run did not reach its end"; status=1; }; \
	for figure in $(3); do \
	    grep -q "^FIGURE $$figure " $(2) || { echo "no figure $$figure"; status=1; }; done; \
	{ grep -q '^BENCH PASS' $(2) && ! grep -q 'BENCH FAIL\|CHECK FAIL' $(2); } || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS bench-lanes-$(1)"; else echo "FAIL bench-lanes-$(1)"; exit 1; fi
endef

.PHONY: bench-lanes bench-lanes-2 bench-lanes-3 bench-lanes-test

bench-lanes:
	@status=0; \
	$(CHECKS_MAKE) bench-lanes-2 || status=1; \
	$(CHECKS_MAKE) bench-lanes-3 || status=1; \
	exit $$status

bench-lanes-2:
	$(call lanes_run,2,$(LANES_LOG_2),$(LANES_FIGURES_2))

bench-lanes-3:
	$(call lanes_run,3,$(LANES_LOG_3),$(LANES_FIGURES_3))

# The two-lane run must fail on two faults put back into a copy of the RTL:
# lines that end after a quarter of the panel width in groups whatever LANES
# is, at the first early line end, and a tag unit that drops the prefetches
# of a row while the lanes still read the row in the same slots, on the rate
# of the keystone frames
LANES_FAULTS := line_end prefetch

bench-lanes-test:
	for fault in $(LANES_FAULTS); do \
	    rm -rf $(LANES_DIR)/$$fault && mkdir -p $(LANES_DIR)/$$fault && cp -r rtl $(LANES_DIR)/$$fault/ && \
	    patch -s -d $(LANES_DIR)/$$fault -p1 < tests/cases/lanes_$$fault.patch || exit 1; done
	$(call expect_failure,$(CHECKS_MAKE) bench-lanes-2 \
	    LANES_RTL_FILES="$(addprefix $(LANES_DIR)/line_end/,$(RTL_FILES))" \
	    LANES_LOG_2=$(LANES_DIR)/line_end.log, \
	    $(LANES_DIR)/line_end.log,pix_eol 1 at frame 0 pixel 6)
	$(call expect_failure,$(CHECKS_MAKE) bench-lanes-2 \
	    LANES_RTL_FILES="$(addprefix $(LANES_DIR)/prefetch/,$(RTL_FILES))" \
	    LANES_LOG_2=$(LANES_DIR)/prefetch.log, \
	    $(LANES_DIR)/prefetch.log,of peak$(comma) at most 42667 allowed)

clean::
	rm -rf $(LANES_DIR)
