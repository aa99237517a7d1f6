# ==============================================================================
# setup_guard.tcl          Endpoints that a hold buffer would break at SS
# ==============================================================================
# The hold stage (flow/common/hold_eco.tcl) times hold at FF alone, so it
# cannot see what its buffers cost at SS: on the slice's run 40 it put a
# BUFx2 (30.4 ps at SS) on up_data[18], whose setup slack then fell from
# +26.7 ps to -3.7 ps. This stage loads the SS views alone (LOAD with
# CORNER=ss, as sign-off's SS run), reads the same extraction, and lists
# every setup endpoint whose slack is under GUARD_PS, which the hold stage
# then leaves without margin. The list holds one "pin slack" line each.

source $::env(LOAD)

source flow/common/parasitics.tcl
read_routed_parasitics $::env(SPEF) $::env(CORNER)
# The constraints are read again on the extracted wires, as sign-off reads them.
read_sdc $::env(SDC)

set guard $::env(GUARD_PS)
report_worst_slack -max -digits 1
report_tns -max -digits 1

set ends [find_timing_paths -path_delay max -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $guard]
set lines {}
foreach end $ends {
    set pin [get_full_name [$end pin]]
    lappend lines [list $pin [sta::format_time [$end slack] 1]]
}
set lines [lsort -real -index 1 [lsort -unique $lines]]
set file [open $::env(OUTPUT) w]
foreach line $lines {
    puts $file [join $line]
}
close $file
puts "setup guard: [llength $lines] endpoints under $guard ps at $::env(CORNER)"
foreach line [lrange $lines 0 19] {
    puts "setup guard: [join $line]"
}
