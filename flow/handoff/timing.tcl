# ==============================================================================
# timing.tcl                    Setup and hold of one mode at one corner
# ==============================================================================

source flow/handoff/open.tcl

# The two clocks are asynchronous, so they share no period, and the warning
# would open every report.
suppress_message STA 1010

set mode   $::env(MODE)
set corner $::env(CORNERS)
set stem   $::env(OUTPUT)

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set summary [open $stem.summary w]
puts -nonewline $summary [format "%-6s %-6s" $mode $corner]
foreach side {max min} {
    puts -nonewline $summary [format " %9.1f %10.1f %6d" \
        [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}
puts $summary ""
close $summary

# ------------------------------------------------------------------------------
# Ten worst paths
# ------------------------------------------------------------------------------
# report_checks counts paths by group, so the tenth worst slack over all
# groups bounds the report instead.
foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set bound [get_property [lindex $ends [expr {min(9, [llength $ends] - 1)}]] slack]
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -slack_max $bound -fields {slew cap fanout} -digits 1 > $stem.$name.rpt
}
