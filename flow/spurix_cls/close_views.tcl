# ==============================================================================
# close_views.tcl        Worst setup and hold of a top with one corner's views
# ==============================================================================
# Usage: INPUT=db SPEF=spef LOAD=load_corner.tcl CORNER=ss|ff SDC=sdc
#        SLICE_LIB_SS|FF=lib openroad close_views.tcl
#
# The slices' views at one corner, as sign-off times the top. Prints the
# worst setup and hold slack and fails when either is negative. Reads only.

source $::env(LOAD)
source flow/common/parasitics.tcl
read_routed_parasitics $::env(SPEF) $::env(CORNER)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts [format "%s close views %s: setup %.1f ps, hold %.1f ps" $verdict $::env(CORNER) $setup $hold]
if {$verdict eq "FAIL"} {
    exit 1
}
