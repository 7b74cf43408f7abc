# ---------------------------------------------------------------------------
# settings.tcl  Layout sizes and margins by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Common
# ---------------------------------------------------------------------------

set design                     olearia_warp
set threads                    4
set platform_dir               $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef                   $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef                   $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_script                  $platform_dir/setRC.tcl
set slow_lib                   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_master                sky130_sram_2kbyte_1rw1r_32x512_8
set cell_prefix                sky130_fd_sc_hd__

set netlist                    build/syn/olearia_warp.synth.v
set sdc                        constraints/olearia_warp_func.sdc
set results                    build/pnr
foreach {name variable} {PNR_NETLIST netlist  PNR_SDC sdc  PNR_RESULTS results} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}

# Run-time copies of the SRAM views, with antenna areas in the LEF and
# without the 0.04 ns input slew limit in the Liberty
set kit_dir                    build/kit
set sram_lef                   $kit_dir/$sram_master.lef
set sram_lib                   $kit_dir/${sram_master}_TT_1p8V_25C.lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Utilization counts standard cells and macros over the core of the L
set fp_utilization             0.55
set fp_util_tolerance          0.015
set fp_site                    unithd
set fp_row_height              2.72
set fp_site_width              0.46
set fp_core_margin_x           10.12
set fp_core_margin_y           10.88

# Quarter of the outline, fixed at layout R9's: a bounding box of
# 3,249.44 x 3,247.68 um, which the floorplan had sized from R9's
# synthesized area at the starting utilization (whole sites and rows)
set fp_quarter_x               1624.72
set fp_quarter_y               1623.84

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Banks 0 to 5 stand in the northwest leg, 6 to 11 in the southeast leg.
# MX puts dout1 on the south edge in both legs: toward the corner in the
# west leg, and into channels that run west to the corner in the south leg.
set macro_columns              2
set macro_rows                 3
set macro_space_min            60.0
set macro_orient_even          MX
set macro_orient_odd           MX
set macro_halo                 8.0
set macro_row_min_width        14.0
set macro_grid_x               0.92

# Edges with pins sit 1.5 um off a global-routing tile boundary (15 met2
# pitches), where a tile cut mostly by the macro left its pins unroutable.
set macro_gcell                6.9
set macro_gcell_offset         1.5

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pins on the west and the notch's west-facing edge take met3, pins on the
# south and the notch's south-facing edge take met2
set pin_layer_vertical_edges   met3
set pin_layer_horizontal_edges met2
set pin_depth                  1.0

# Stretches are shares of the southwest quadrant's side, counted from the
# southwest corner of the die. The syncs count from the notch's corner.
#   group     edge         from   to     ports
set pin_groups {
    scan      west         0.06   0.14   {scan_en scan_mode scan_in* scan_out*}
    axi       west         0.16   0.56   {axi_*}
    core      west         0.58   0.61   {clk_core rst_core_n}
    fabric    west         0.64   0.67   {clk_fabric rst_fabric_n}
    ahb       west         0.68   0.96   {ahb_*}
    pixel     south        0.12   0.88   {pix_*}
    frame     notch_west   0.03   0.03   {sync_frame}
    line      notch_south  0.03   0.03   {sync_line}
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

set tap_master                 sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance               14

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set pdn_power                  vccd1
set pdn_ground                 vssd1
set pdn_rail_width             0.48
set pdn_m4_width               1.60
set pdn_m4_pitch               54.28
set pdn_m4_offset              13.57
set pdn_m5_width               1.60
set pdn_m5_pitch               27.20
set pdn_m5_offset              13.60
set pdn_ring_width             1.60
set pdn_ring_spacing           1.70
set pdn_ring_offset            2.00

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains                8
set scan_balance               0.10
set scan_lockup                sky130_fd_sc_hd__dlxtn_1
set scan_buffer                sky130_fd_sc_hd__buf_8
set scan_fanout                24

# Chains follow the die in stripes of this height, alternating direction
set scan_stripe                40.0

# First stages of warp_sync and warp_reset_sync, which no chain may end on
set scan_sync_first            {*_sync?stage1* *_reset?stage1*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density              0.60
set place_seed                 1
set place_max_fanout           24
set place_capture_reach        60.0
set place_setup_margin         0.0

# Densities in percent at the corner of the L: a band along each leg's
# corner edge, and the west mouths of the south leg's channels
set place_corner_band          200.0
set place_corner_density       50.0
set place_mouth_depth          100.0
set place_mouth_density        25.0

# Cells that the kit update bans stay out of the frozen layout as well
set place_dont_use             {*probe* *lpflow* *dlygate* *dlymetal* *_12 *_16}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Behind the tree every stage times both modes at both corners. The SRAM's
# typical view serves at both, with the derate that the constraints give it.
set fast_lib                   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set shift_sdc                  constraints/olearia_warp_shift.sdc
#   scene       mode   cell library
set scenes [list \
    func_slow   func   $slow_lib \
    func_fast   func   $fast_lib \
    shift_slow  shift  $slow_lib \
    shift_fast  shift  $fast_lib]

set cts_max_skew               0.15

# The clk_core tree is built of clock inverters, with a clock buffer
# wherever a branch would otherwise invert. The corner of the L has a trunk
# of that many cells from the root to the middle of its registers, and
# below it the registers are cut at their medians into 2 or 4 parts a
# level. Each leg branches off the end of the corner's trunk ("trunk") or
# off the corner's first split cell nearest it ("split"), so that its clock
# paths share the root and that trunk with the corner's: a trunk of that
# many cells to the middle of the leg, then a cell for each row of SRAMs,
# one for each SRAM's capture registers along its south edge, and that
# many leaves along the edge. Fed from the split, the south leg reached its
# registers 0.52 ns after the corner's (R13c), and with a trunk of three
# cells, the first a clock buffer, later than with four (R13b). With four
# cells the south leg's registers arrived 0.23 ns after the corner's once
# routed (R13n), with two 0.12 ns after (R14b), but the end of the corner's
# trunk, driving half the leg's way, then read 0.78 ns of slew at ss under
# the released kit, over the limit of 0.75. With each leg's first cell
# beside the tap, the corner's registers came 0.4 ns earlier and the south
# leg's 0.48 ns after them at the tree stage, and setup missed by 0.64 ns
# on the paths from the south leg's SRAM ports into the blend units (R14c).
# The legs now start after the corner's first trunk cell ("trunk1"),
# halfway from the pin, with an odd number of cells.
set cts_inverter               sky130_fd_sc_hd__clkinv_8
set cts_buffer                 sky130_fd_sc_hd__clkbuf_8
set cts_corner_trunk           2
set cts_corner_splits          {2 2 2 2 2 4 4}
#   leg        from    trunk
set cts_legs {
    west_leg   trunk1  3
    south_leg  trunk1  5
}
set cts_bank_leaves            2

# Clock gates, and the leaves of a gate's registers at most that many
# registers each. A gate of more leaves than cts_gate_deep_leaves gets four
# split levels below it in place of two: with two, its 406 registers hung
# on four cells of eight leaves each, whose leaves read up to 154 ps at tt
# (R13e), and with eight cells of four, the gate's own net read 0.80 ns at
# ss (R13d).
set cts_gate_master            sky130_fd_sc_hd__sdlclkp_4
set cts_leaf_sinks             20
set cts_gate_deep_leaves       16
set cts_deep_gate_trunk        3

# A gate whose output reads a slew over this at ss on placed wires gets a
# clock buffer beside it; the repair behind the tree buffers nets over half
# the limit of 0.75 ns
set cts_gate_slew              0.30

# Balance: cells tried on trunks and leaves, largest first, the step to
# which branches are brought level, and the slews at ss that they may not
# pass on placed wires. A leaf over cts_leaf_slew with clkinv_8 is cut in
# two, for that many rounds, and a cell above such leaves that then drives
# more than cts_cut_parent_loads is cut in two as well. At 0.24 ns corner
# leaves of 18 and 19 registers reached 180 ps at tt once routed (R11); at
# 0.21 and 0.19, one leaf of outlying registers kept 157 and 171 ps (R13e,
# R13h). Three rounds of cuts without the cells above hung 15 leaves on one
# cell, whose net read 0.88 ns at ss (R13i); with them, one round left that
# leaf at 142 ps and 152 ps under the released kit (R13l), and a second
# round cut it again (R13n). A leg's trunk cell made smaller at a placed
# slew of 0.60 ns read 0.65 ns routed and 0.79 ns under the released kit
# (R14b), and a clkinv_2 on 300 um of the west port branch's trunk at 0.50
# read 0.754 ns routed (R14j), so trunks keep 0.40.
set cts_balance_sizes          {8 4 2 1}
set cts_balance_step           0.05
set cts_leaf_target_share      0.80
set cts_trunk_slew             0.40
set cts_leaf_slew              0.19
set cts_cut_rounds             2
set cts_cut_parent_loads       5

# Corner subtrees: levels whose cells are slowed toward the late ones, the
# share of the first level's subtrees that sets the target, and the slew
# at ss that the cells they drive may see on placed wires. On R13n's
# routed layout the 32 subtrees of level 5 arrived from 3.24 to 3.76 ns
# at ss, the latest over the sparse registers at the corner's east edge.
set cts_subtree_levels         {5 6}
set cts_subtree_target_share   0.90
set cts_subtree_slew           0.45
set cts_gate_balance_levels    3

# Port registers later than this after the corner's mean on placed wires
# move to a leaf within the window of the mean and within reach (um)
set cts_port_late              0.20
set cts_port_window            0.10
set cts_port_reach             300
set cts_port_patterns          {axi_* pix_* sync_* ahb_* rst_core_n rst_fabric_n scan_in* scan_out*}

# The legs' trunks are slowed toward the corner's registers less an
# estimate bias and a lead: on R13a's tree the placed estimate read the
# legs 0.22 and 0.35 ns earlier against the corner than extraction of the
# routed layout, and the legs lead the corner by cts_leg_lead more. Under
# the released kit the paths into the legs' SRAMs and capture registers
# keep over 2.0 ns of setup, while those from the capture registers to the
# interpolators miss (ECO of R14g: -0.052 ns from banks 2 and 4 of the
# west leg, whose trunk had been made smaller, arrived about 0.4 ns later
# than on the frozen layout). With a lead of 0.40 ns the ECO's setup read
# +0.042 ns (R14h) and -0.028 ns (R14i) on the same paths. A leg's port
# registers (the SRAM write strobes) take a branch of their own from the
# same tap, of that many trunk cells (odd) and leaves, slowed toward the
# corner less only the bias: in the west leg they stood 0.338 ns before
# the mean with a lead of 0.40 (R14h). With three trunk cells the branch
# read 1.0 ns ahead of its target on placed wires and could be slowed only
# to 0.74 ns ahead within the trunks' slew; with five, to 0.08 ns ahead at
# a slew of 0.50 ns (R14j) and 0.51 ns ahead at 0.40 ns, and the write
# strobes then stood 0.566 ns before the mean (R14k).
set cts_leg_estimate_bias      0.30
set cts_leg_lead               0.60
set cts_leg_port_trunk         7
set cts_leg_port_leaves        2
set cts_trunk_spacing          *2
set cts_gate_pattern           *dlclkp*
set cts_fabric_buffers         {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

# conb_1 beside some cells breaks npc.2, and so does and2_0 to the right of
# an o21ai, so these keep a site free either side
set tie_master                 sky130_fd_sc_hd__conb_1
set padded_masters             [list $tie_master sky130_fd_sc_hd__and2_0]
set tie_padding                1

# Each SRAM clock pin gets a cell of its own beside the nearest leaf of the
# register tree, sized from these drives to arrive with the leaf's registers
set cts_macro_sizes            {1 2 4 6 8}

# In shift mode one tester clock feeds both trees, so the short clk_fabric
# tree is delayed at its root to the mean arrival of clk_core
set cts_delay_buffer           sky130_fd_sc_hd__clkbuf_2
set cts_setup_margin           0.0

# The scan_en tree is repaired once, on placed wires, so it keeps half of
# the slew limit for what routing adds (a quarter left 0.7502 ns, and 40%
# left 0.8165 ns on layout R13a)
set cts_scan_slew_margin       50
set cts_hold_margin            0.05
set cts_hold_dont_use          {*clkdlybuf*}

# Reset ports whose placement buffers are replaced behind the tree
set cts_rebuffered_ports       {rst_core_n rst_fabric_n}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_signal_layers        met1-met4
set route_clock_layers         met3-met4

# Capacity held back from global routing, set only once the cells are
# placed, because the placer reads it as crowding and spreads the cells.
# At 0.45, 0.20, 0.10 and 0.05 global routes overflowed 262 tracks, mostly
# met1 and met2 in the corner logic. The shares below leave the router
# enough, since detailed routing ends clean and met1 to met3 stay under a
# third used. met2 keeps 0.10, because its last overflow was in the
# vertical channel between the west leg's columns.
#   layer  share
set route_adjustments {
    met1   0.20
    met2   0.10
    met3   0.00
    met4   0.05
}

set route_diode                sky130_fd_sc_hd__diode_2
set route_sram_input_buffer    sky130_fd_sc_hd__buf_4
set route_sram_input_layers    met1-met3
set route_antenna_iterations   5
set route_antenna_margin       30
set route_effort               high
set route_setup_margin         0.10
set route_hold_margin          0.10
set route_hold_pass_setup      -1.0

# Routed repair holds slews below the constraints' 0.75 ns, since sign-off's
# extraction read three pins up to 0.81 ns that the flow's read below it
set route_max_transition       0.68
set route_scan_passes          3

# Routed timing takes the kit's extraction rules, the largest with the slow
# corner and the smallest with the fast one. Estimates on global routes and
# repair on routed wires go by the largest.
set rc_rules_dir               $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules_max               $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set rc_rules_min               $rc_rules_dir/rules.openrcx.sky130A.min.calibre
#   scene       rules
set scene_rc_rules [list \
    func_slow   $rc_rules_max \
    func_fast   $rc_rules_min \
    shift_slow  $rc_rules_max \
    shift_fast  $rc_rules_min]

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

set fill_masters               {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set netlist_removed            [concat $fill_masters $tap_master]
