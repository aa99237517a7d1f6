# ==============================================================================
# load_corner.tcl          Opens a slice database with one corner's views
# ==============================================================================
# As load.tcl, with the one corner named by CORNER (ss or ff), as each of
# sign-off's runs loads it. The hold stage (flow/common/hold_eco.tcl) times
# hold at FF, and its setup guard (flow/common/setup_guard.tcl) times setup
# at SS.

source flow/common/asap7.tcl
read_db $::env(INPUT)
read_kit_libs $::env(CORNER)
apply_kit_settings

set ::flow_test_pins_free 1
set ::clock_tree_built 1
read_sdc constraints/cls_slice_func.sdc
