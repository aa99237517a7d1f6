# ==============================================================================
# flat_timing.tcl                          Top timed flat through the six slices
# ==============================================================================
# Usage: CORNER=ss|ff MODE=func|shift [SLICE_NETLIST=...] [TOP_NETLIST=...]
#        [SLICE_SPEF=...] [TOP_SPEF=...] [SDC=...] sta -no_init -exit checks/flat_timing.tcl

proc fail {message} {
    puts "FAIL flat timing $::mode $::corner: $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Command output, cut short
proc show {text {limit 20}} {
    set lines [split [string trimright $text] "\n"]
    foreach line [lrange $lines 0 [expr {$limit - 1}]] {
        puts "  $line"
    }
    if {[llength $lines] > $limit} {
        puts "  ... [expr {[llength $lines] - $limit}] more lines"
    }
}

set mode   [setting MODE ""]
set corner [setting CORNER ""]
if {$mode ni {func shift} || $corner ni {ss ff}} {
    fail "MODE must be func or shift and CORNER ss or ff"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Each SPEF is taken from the sign-off run that wrote the netlist. Sign-off
# names its ASAP7 corners SS and FF, and its parasitics after the corner.
set slice_netlist [setting SLICE_NETLIST build/signoff/cls_slice-a0/layout/final.v]
set top_netlist   [setting TOP_NETLIST   build/signoff/spurix_cls-a0/layout/final.v]
set spef_name     [string toupper $corner].spef
set slice_spef    [setting SLICE_SPEF [file join [file dirname [file dirname $slice_netlist]] parasitics $spef_name]]
set top_spef      [setting TOP_SPEF   [file join [file dirname [file dirname $top_netlist]] parasitics $spef_name]]
# The constraints are the ones that the top's sign-off run resolved for this
# mode and corner (its effective SDC), whose port budgets count from the
# register that sign-off chose, one of the top's own. Read from the source
# SDC, the flat session would choose the register nearest the mean of every
# flat register, a slice register, and move every port budget by the gap
# between the two levels' trees (162 ps at FF on sign-off run 53). SDC names
# another file, such as the source SDC for a test case.
set top_run       [file dirname [file dirname $top_netlist]]
set sdc           [setting SDC [file join $top_run timing $mode [string toupper $corner] effective.sdc]]

source checks/flat_session.tcl
set unannotated [dict get $drivers unannotated]
set partial     [dict get $drivers {partially unannotated}]

set missing [loaded_unannotated $drivers]
if {[llength $missing]} {
    show [join $missing "\n"]
    fail "loaded drivers lack parasitics ([llength $unannotated] unannotated,\
          [llength $partial] partially annotated)"
}
puts "annotation: every loaded driver, [llength $unannotated] unloaded drivers without parasitics"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A source SDC is read as sign-off reads it, with no flow variables; an
# effective SDC names its reference registers itself, and sign-off writes it
# in its own command units (ns, fF, kohm), where the kit's are ps.
set ::clock_tree_built 1
if {[file tail $sdc] eq "effective.sdc"} {
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $sdc
    set_cmd_units -time ps
} else {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Every register must see a clock on the edge that it captures on, or its
# paths are timed half a period off (checks/clock_edges.tcl).
source checks/clock_edges.tcl
set off_edge [registers_off_edge]
if {[llength $off_edge]} {
    show [join $off_edge "\n"] 10
    fail "[llength $off_edge] registers see no clock on their active edge"
}
puts "clock edges: every register that case analysis leaves clocked sees its active edge"

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Paths into and out of each slice
foreach slice $slices {
    set name    [get_full_name $slice]
    set inputs  {}
    set outputs {}
    set pins [$slice pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        switch [sta::pin_direction $pin] {
            input  { lappend inputs  $pin }
            output { lappend outputs $pin }
        }
    }
    $pins finish
    foreach {direction through} [list into $inputs "out of" $outputs] {
        puts "\nPaths $direction $name"
        report_checks -through $through -path_delay min_max -group_path_count 3 -format end
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The timer gives slack in seconds, and 1e30 where no path is constrained.
set figures {}
foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack_cmd $side]
    if {![string is double -strict $slack] || abs($slack) >= 1e-6} {
        fail "no $check slack can be read ($slack)"
    }
    set slack_ps [expr {$slack * 1e12}]
    puts [format "flat_%s_slack_ps %.1f mode %s corner %s" $check $slack_ps $mode $corner]
    lappend figures $check $slack_ps
}

set summary [format "setup %.1f ps, hold %.1f ps" {*}[dict values $figures]]
if {[dict get $figures setup] < 0 || [dict get $figures hold] < 0} {
    fail $summary
}
puts "PASS flat timing $mode $corner: $summary"
