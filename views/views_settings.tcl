# ---------------------------------------------------------------------------
# views_settings.tcl  Kit, database and corners of the hand-off views
# ---------------------------------------------------------------------------

source flow/settings.tcl

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

# The make include names the kit, so that the views of a database routed
# under a released kit are written with that kit's cells, layers and rules
foreach {name variable} {
    VIEWS_TECH_LEF   tech_lef
    VIEWS_CELL_LEF   cell_lef
    VIEWS_RC_SCRIPT  rc_script
    VIEWS_LIB_DIR    liberty_dir
    VIEWS_RCX_DIR    rc_rules_dir
} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
}
if {![info exists liberty_dir]} { set liberty_dir [file dirname $slow_lib] }

# ---------------------------------------------------------------------------
# Database and outputs
# ---------------------------------------------------------------------------

set views_db     $::env(VIEWS_DB)
set views_dir    $::env(VIEWS_DIR)
set handoff_name $design

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

#   corner         cell library                                 extraction rules
set views_corners [list \
    ss_100C_1v60   $liberty_dir/${cell_prefix}ss_100C_1v60.lib  $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80   $liberty_dir/${cell_prefix}tt_025C_1v80.lib  $rc_rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95   $liberty_dir/${cell_prefix}ff_n40C_1v95.lib  $rc_rules_dir/rules.openrcx.sky130A.min.calibre]

foreach {corner library rules} $views_corners {
    set corner_library($corner) $library
    set corner_rules($corner)   $rules
    set corner_spef($corner)    $views_dir/$handoff_name.[lindex [split [file tail $rules] .] 3].spef
}

proc read_views_db {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_db  $::views_db
}
