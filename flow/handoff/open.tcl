# ==============================================================================
# open.tcl                   A final database, extracted, for hand-off views
# ==============================================================================

source flow/common/kit_mend.tcl
source flow/common/parasitics.tcl
read_db $::env(INPUT)

# The clock gate's arc mended, as sign-off reads it, or shift mode, with
# test_mode held at 1, passes no rising edge to the gated registers.
set corners $::env(CORNERS)
read_kit_libs_mended $corners
if {[info exists ::env(SLICE_VIEWS)]} {
    foreach corner $corners {
        read_liberty -corner $corner $::env(SLICE_VIEWS)/cls_slice_$corner.lib
    }
}
apply_kit_settings
read_routed_parasitics $::env(SPEF) $corners

# The mode's SDC is read as sign-off reads it: test pins held by case
# analysis, and port budgets taken from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
