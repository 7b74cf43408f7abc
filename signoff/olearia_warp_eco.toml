# ---------------------------------------------------------------------------
# olearia_warp_eco.toml  Sign-off configuration of the kit-release ECO
# ---------------------------------------------------------------------------

include = "signoff/olearia_warp.limits.toml"
design  = "design.json"

[vars]
eco    = "build/eco"
frozen = "build/pnr"
syn    = "build/syn"
kit    = "build/kit_release"

[files]
synth = "$syn/olearia_warp.synth.v"
def   = "$eco/olearia_warp.final.def"
gds   = "$eco/olearia_warp.final.gds"

# ---------------------------------------------------------------------------
# Released kit
# ---------------------------------------------------------------------------

[platform]
lef = ["$kit/lef/sky130_fd_sc_hd.tlef", "$kit/lef/sky130_fd_sc_hd_merged.lef"]

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"
lib  = "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx  = "$kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"
lib  = "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx  = "$kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"
lib  = "$kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx  = "$kit/rcx/rules.openrcx.sky130A.min.calibre"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The start is the routed layout of the block. Nothing is excepted: buffers,
# diodes and new sizes leave the logic as it was, and neither the placement
# nor the clock tree is kept, so removed cells and added flops have nothing
# to break. The goal below bounds the moved cells.
[frozen]
start  = "$frozen/olearia_warp.final.def"
keep   = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the ECO sizes cells and adds buffers and diodes on the frozen layout, and keeps its outline, pins and logic"

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

# At least 90% of the frozen instances stay where they were
[[goal]]
figure = "eco_moved_pct"
value  = "100.0 * (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max    = 10.0

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olearia_warp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olearia_warp_shift.sdc"]

# ---------------------------------------------------------------------------
# SRAM
# ---------------------------------------------------------------------------

# Run-time copy of the kit's LEF with an antenna gate area on every input
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets; its tables are flat in slew, and the constraints hold the pins to 0.75 ns"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arsize", "axi_arburst"]
reason = "every read is an INCR burst of 16-byte beats, so these fields of the AXI4 read address are fixed"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike, and bit 1 alone tells them from IDLE and BUSY"

[[allow]]
what   = "unread_input"
names  = ["axi_rdata[30]", "axi_rdata[31]", "axi_rdata[62]", "axi_rdata[63]",
          "axi_rdata[94]", "axi_rdata[95]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "each 32-bit word of a beat holds one 30-bit pixel in bits 29:0, and its top two bits are unused"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops and the chains from scan_in to scan_out are put in after synthesis, and scan_en low gives the functional design"

# Chain 7 runs through the clk_fabric flops and back to clk_core, with a
# latch at each change of clock
[[allow]]
what   = "latch"
names  = ["scan_lockup_7_0", "scan_lockup_7_1"]
reason = "lockup latches of scan chain 7, where it enters and leaves the clk_fabric flops; each passes data on the low phase of the launching clock so that shift holds across the domains"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Register bridge: request into the core, acknowledge and core state back
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.core_alive"]
modes  = ["func"]
reason = "the bridge's request, acknowledge and core-alive levels, each through a warp_sync two-flop synchronizer"

# Held access, taken in the core after the synchronized request
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_write", "u_cdc.held_addr", "u_cdc.held_wdata"]
modes  = ["func"]
reason = "held from the start of an access until it ends, and sampled by the core only after the synchronized request"

# Read data, taken in the fabric after the synchronized acknowledge
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.read_data"]
modes  = ["func"]
reason = "loaded before the acknowledge rises, held until the next access, and sampled by the AHB slave only after the synchronized acknowledge"
