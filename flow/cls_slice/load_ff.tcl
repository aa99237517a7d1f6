# ==============================================================================
# load_ff.tcl              Opens a slice database with the FF views alone
# ==============================================================================
# As load.tcl, with one corner: the hold stage (flow/common/hold_eco.tcl)
# times hold as sign-off's FF run does.

source flow/common/asap7.tcl
read_db $::env(INPUT)
read_kit_libs ff
apply_kit_settings

set ::flow_test_pins_free 1
set ::clock_tree_built 1
read_sdc constraints/cls_slice_func.sdc
