# ---------------------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout, simulation and equivalence tools
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version)

# Arguments: output folder, SRAM Liberty, then the RTL files
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Reference of the RTL for the equivalence check, less the ports in
# EQ_REMOVED_PORTS. Arguments: reference file, then the RTL files.
SYNTH_REFERENCE = $(SYNTH) ref --top $(TOP) \
    --lib $(EQ_CELL_LIBERTY) --lib $(EQ_MACRO_LIBERTY) \
    $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) -o

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Takes the layout tool's command line and Tcl, and serves as OPENROAD_EXE
LAYOUT_TOOL    := laypnr
LAYOUT_EXE     := $(shell command -v $(LAYOUT_TOOL))
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version)

# The layout tool's own commands that the flow's stages call
export LAYOUT_HOOKS := tools/hooks
LAYOUT_HOOK_FILES   := $(wildcard tools/hooks/*.tcl)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIM          := poppy
SIM_VERSION  := $(shell $(SIM) --version)
SIM_RUN      := $(SIM) sim
SIM_VERILATE := $(SIM) verilate

# Own checks on RTL and netlists, four-state, with the kit's functional cell
# models. Every flop and latch switches 1 ns after its clock, so that data
# can't overtake a clock that reaches the next flop through zero-delay
# buffers. Arguments: top module, then files and plusargs.
SIM_CHECK = $(SIM_RUN) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
    --threads 4 --top

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQCHECK         := eqcheck
EQCHECK_VERSION := $(shell $(EQCHECK) --version)
EQ_BUDGET_S     := 3600
EQ_THREADS      := 4
EQ_CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder behind build/ with its inputs in in/.
# With two clocks the pulse rule is off, so glitches and crossings are left
# to the crossing check of sign-off. Where the reference findings name an x
# (a read past the end of an array, say), that x may take any value.
define eq_run
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_REFERENCE) $(EQ_DIR)/in/reference.v
	cp $(EQ_REFERENCE).boxes $(EQ_DIR)/in/reference.v.boxes
	$(EQ_NETLIST_COPY) $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: ['$(EQ_CELL_LIBERTY)', '$(realpath $(EQ_MACRO_LIBERTY))']" \
	    "mode: replace" \
	    "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_FINDINGS) && echo dont_care || echo free)" \
	    "coarse_cells: true" \
	    "clock: [clk_core, clk_fabric]" \
	    "control_rule: off" \
	    $(if $(EQ_CONSTANTS),"constants: {$(EQ_CONSTANTS)}") \
	    "hints: ['in/stages']" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    "threads: $(EQ_THREADS)" \
	    "budget_wall_s: $(EQ_BUDGET_S)" \
	    > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml
endef
