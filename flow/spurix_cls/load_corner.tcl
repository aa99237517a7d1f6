# ==============================================================================
# load_corner.tcl            Opens a top database with one corner's views
# ==============================================================================
# As load.tcl, with the one corner named by CORNER (ss or ff), kit and slice
# views alike, as each of sign-off's runs loads it. The hold stage
# (flow/common/hold_eco.tcl) times hold at FF, and its setup guard
# (flow/common/setup_guard.tcl) times setup at SS.

source flow/common/asap7.tcl
read_db $::env(INPUT)
set corner $::env(CORNER)
read_kit_libs $corner
read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
apply_kit_settings
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform leaves M8 and M9 without resistance, as in load.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set ::flow_test_pins_free 1
set ::clock_tree_built 1
read_sdc constraints/spurix_cls_func.sdc
