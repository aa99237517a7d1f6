# ==============================================================================
# hold_eco.tcl                 Hold repair on a repaired level, at FF alone
# ==============================================================================
# The ports' budgets count from the register whose clock arrives nearest the
# mean (the constraints' at_mean_arrival), and with both corners loaded the
# one register is chosen for both. Sign-off times each corner in a run of its
# own and chooses at each: at FF it took a register 13.6 ps earlier than the
# repair stage's, so the repair stage read +9.2 ps of hold on
# up_data[16] -> up_data_q[16] where sign-off read -4.4 ps (runs/slice_rework.rst,
# run 39). This stage loads the FF views alone (LOAD, a level's one-corner
# load script), as sign-off's FF run does, repairs hold there and routes
# again only the nets that the repair touched.
#
# Setup at SS is not timed in this session, and on run 40 a buffer that the
# 4 ps margin called for (30.4 ps at SS) broke setup on up_data[18] by
# 3.7 ps. The setup guard stage (flow/common/setup_guard.tcl) lists the
# endpoints with little setup slack at SS, from a session of the SS views
# alone. The repair runs twice: first with the margin, the guarded endpoints
# out of it (a hold false path for this session only, never written out),
# then on every endpoint without margin, so that a guarded endpoint gets a
# buffer only where FF hold is missed outright. Such an endpoint is named in
# the log, since its setup at SS is then at risk.

source $::env(LOAD)

source flow/common/parasitics.tcl
read_routed_parasitics $::env(SPEF) ff
# The constraints are read again on the extracted wires, as sign-off reads them.
read_sdc $::env(SDC)

set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir

proc report_hold {when} {
    puts "hold_eco: state $when"
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay min -group_path_count 10 -format end -digits 1
}
report_hold before

# The guard file's names are literal. A pin is found by its path, which
# also holds for a pin of an instance whose name has brackets (a slice copy's
# bus pin), where an escaped pattern finds nothing.
proc guard_object {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        return $pin
    }
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set object [get_pins -quiet $pattern]
    if {![llength $object]} {
        set object [get_ports -quiet $pattern]
    }
    if {[llength $object] != 1} {
        error "setup guard: $name names no single pin or port of the design"
    }
    return [lindex $object 0]
}

proc guard_objects {file} {
    set objects {}
    set names {}
    set input [open $file]
    foreach line [split [read $input] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
            error "setup guard: unparsed line '$line' in $file"
        }
        set name [lindex $line 0]
        lappend objects [guard_object $name]
        lappend names $name
    }
    close $input
    return [list $objects $names]
}
lassign [guard_objects $::env(HOLD_GUARD)] guarded guarded_names
puts "hold_eco: [llength $guarded] endpoints guarded for setup at SS"

proc report_guarded {names} {
    set slacks {}
    foreach name $names {
        set slack [get_property [guard_object $name] slack_min]
        if {![string is double -strict $slack]} continue
        lappend slacks [list $name $slack]
    }
    foreach entry [lrange [lsort -real -index 1 $slacks] 0 9] {
        puts [format "hold_eco: guarded %s hold %.1f" {*}$entry]
    }
}

source flow/common/eco_reroute.tcl
set before [eco_snapshot]
global_route -start_incremental
if {[llength $guarded]} {
    set_false_path -hold -to $guarded
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_hold "after the repair with margin, guarded endpoints out"
if {[llength $guarded]} {
    unset_path_exceptions -hold -to $guarded
    report_guarded $guarded_names
    repair_timing -hold -hold_margin 0
}
global_connect
report_hold "after repair, before routing"
if {[llength $guarded]} {
    report_guarded $guarded_names
}

eco_reroute $before $report_dir
write_db $::env(OUTPUT)
