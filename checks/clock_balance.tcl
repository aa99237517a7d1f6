# ==============================================================================
# clock_balance.tcl                 Top and slice clock arrivals, timed flat
# ==============================================================================
# Usage: CORNER=ss|ff [LIMIT_PS=30] [SLICE_NETLIST=...] [TOP_NETLIST=...]
#        [SLICE_SPEF=...] [TOP_SPEF=...] [SDC=...] sta -no_init -exit checks/clock_balance.tcl
#
# Port registers are the registers clocked on the rising edge of clk that
# launch into or capture from an interface pin through combinational logic
# only (a register whose D an interface input reaches, or whose output
# reaches an interface output, with no register between). At the top the
# interface is every top port and every pin of the six slices, and only the
# top's own registers count. In a slice copy it is the pins of that copy, and
# only the registers inside it count. Clock pins, the test pins (scan_en,
# scan_in, scan_out, test_mode) and the top's asynchronous resets (rst_n,
# ring_rst_n) are left out, as in sign-off's port skew. SRAMs are no registers
# here. The check compares the mean late clock arrival of each slice copy's
# port registers with that of the top's.

proc fail {message} {
    puts "FAIL clock balance $::corner: $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc show {text {limit 20}} {
    set lines [split [string trimright $text] "\n"]
    foreach line [lrange $lines 0 [expr {$limit - 1}]] {
        puts "  $line"
    }
    if {[llength $lines] > $limit} {
        puts "  ... [expr {[llength $lines] - $limit}] more lines"
    }
}

set corner   [setting CORNER ""]
set limit_ps [setting LIMIT_PS 30]
if {$corner ni {ss ff}} {
    fail "CORNER must be ss or ff"
}
if {![string is double -strict $limit_ps] || $limit_ps <= 0} {
    fail "LIMIT_PS must be a positive number of ps, not '$limit_ps'"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Both levels come from their sign-off runs, which name the parasitics after
# the corner. The constraints are the functional ones that the top's sign-off
# run resolved for this corner.
set slice_netlist [setting SLICE_NETLIST build/signoff/cls_slice-a0/layout/final.v]
set top_netlist   [setting TOP_NETLIST   build/signoff/spurix_cls-a0/layout/final.v]
set spef_name     [string toupper $corner].spef
set slice_spef    [setting SLICE_SPEF [file join [file dirname [file dirname $slice_netlist]] parasitics $spef_name]]
set top_spef      [setting TOP_SPEF   [file join [file dirname [file dirname $top_netlist]] parasitics $spef_name]]
set top_run       [file dirname [file dirname $top_netlist]]
set sdc           [setting SDC [file join $top_run timing func [string toupper $corner] effective.sdc]]

source checks/flat_session.tcl

set missing [loaded_unannotated $drivers]
if {[llength $missing]} {
    show [join $missing "\n"]
    fail "loaded drivers lack parasitics"
}
puts "annotation: every loaded driver"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Sign-off writes its effective SDC in ns, fF and kohm. Every figure below is
# in ps.
set ::clock_tree_built 1
if {[file tail $sdc] eq "effective.sdc"} {
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $sdc
} else {
    read_sdc $sdc
}
set_cmd_units -time ps
set_propagated_clock [all_clocks]

set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    fail "no clock clk in $sdc"
}

source checks/port_registers.tcl
set figures [level_figures $levels]

# Where each copy's clock enters it: the mean arrival at the cells that its
# clk pin drives, which parts the top's branch from the slice's own tree.
set entries {}
dict for {slice pin} $slice_clocks {
    set arrivals {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_hierarchical] && [$other is_load] && [inside $slice [get_full_name $other]]} {
            set arrival [get_property $other arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
                fail "no clock arrival at [get_full_name $other] ($arrival)"
            }
            lappend arrivals $arrival
        }
    }
    $connected finish
    if {[llength $arrivals] == 0} {
        fail "the clk pin of $slice drives no cell inside it"
    }
    dict set entries $slice [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set top_mean [lindex [dict get $figures top] 1]
puts [format "\nClock arrivals of port registers, clk, corner %s (ps)" $corner]
puts [format "%-20s %9s %8s %8s %8s %8s %12s" level registers "clk pin" mean min max "slice - top"]
set over  {}
set worst ""
dict for {level figure} $figures {
    lassign $figure count mean least most
    if {$level eq "top"} {
        puts [format "%-20s %9d %8s %8.1f %8.1f %8.1f" $level $count "" $mean $least $most]
        continue
    }
    set difference [expr {$mean - $top_mean}]
    puts [format "%-20s %9d %8.1f %8.1f %8.1f %8.1f %+12.1f" \
        $level $count [dict get $entries $level] $mean $least $most $difference]
    if {$worst eq "" || abs($difference) > abs([lindex $worst 1])} {
        set worst [list $level $difference]
    }
    if {abs($difference) > $limit_ps} {
        lappend over [format "%s %+.1f ps" $level $difference]
    }
}
puts ""
dict for {level figure} $figures {
    lassign $figure count mean
    set difference [expr {$level eq "top" ? 0.0 : $mean - $top_mean}]
    puts [format "balance_mean_ps %s %.1f difference %+.1f registers %d corner %s" \
        $level $mean $difference $count $corner]
}

if {[llength $over]} {
    fail "[join $over {, }] from the top's port registers, limit $limit_ps ps"
}
puts [format "PASS clock balance %s: worst %s %+.1f ps, limit %s ps" $corner {*}$worst $limit_ps]
