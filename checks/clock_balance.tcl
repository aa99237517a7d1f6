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

set missing [dict get $drivers {partially unannotated}]
foreach name [dict get $drivers unannotated] {
    if {[llength $missing] >= 20} {
        break
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "report_parasitic_annotation names $name, which is no pin"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_hierarchical] && [$other is_load]} {
            incr loads
        }
    }
    $connected finish
    if {$loads} {
        lappend missing $name
    }
}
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

# ------------------------------------------------------------------------------
# Registers of clk
# ------------------------------------------------------------------------------
# Fanin searches end on a register's clock pin and fanout searches on its data
# pins, so both are indexed by the register's name.
proc owner {pin_name} {
    string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

set clock_pins {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
    }
    dict set clock_pins [get_full_name $cell] $pin
}
set data_pins {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -data_pins] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins [owner $name]]} {
        dict set data_pins $name [owner $name]
    }
}
if {[dict size $clock_pins] == 0} {
    fail "no register clocked by clk"
}

# ------------------------------------------------------------------------------
# Interface pins
# ------------------------------------------------------------------------------
set excluded {^(clk|ring_clk|scan_en|scan_in|scan_out|test_mode|rst_n|ring_rst_n)(\[[0-9]+\])?$}

proc interface_pins {pins direction} {
    set kept {}
    foreach pin $pins {
        if {[get_property $pin direction] eq $direction
            && ![regexp $::excluded [get_property $pin name]]} {
            lappend kept $pin
        }
    }
    return $kept
}

set slice_inputs  {}
set slice_outputs {}
set slice_clocks  {}
foreach slice $slices {
    set pins {}
    set iterator [$slice pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        lappend pins $pin
        if {[get_property $pin name] eq "clk"} {
            dict set slice_clocks [get_full_name $slice] $pin
        }
    }
    $iterator finish
    dict set slice_inputs  [get_full_name $slice] [interface_pins $pins input]
    dict set slice_outputs [get_full_name $slice] [interface_pins $pins output]
}
set top_inputs  [interface_pins [all_inputs] input]
set top_outputs [interface_pins [all_outputs] output]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Registers that capture behind the inputs or launch ahead of the outputs,
# less those that the command keep turns down.
proc port_registers {inputs outputs keep} {
    set found {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
            set name [get_full_name $pin]
            if {[dict exists $::data_pins $name]} {
                dict set found [dict get $::data_pins $name] 1
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
            set name [owner [get_full_name $pin]]
            if {[dict exists $::clock_pins $name]} {
                dict set found $name 1
            }
        }
    }
    set kept {}
    foreach name [dict keys $found] {
        if {[{*}$keep $name]} {
            lappend kept $name
        }
    }
    return $kept
}

proc inside {slice name} {
    string equal -length [string length $slice/] $slice/ $name
}

proc outside_slices {name} {
    foreach slice [dict keys $::slice_inputs] {
        if {[inside $slice $name]} {
            return 0
        }
    }
    return 1
}

set levels [dict create top [port_registers \
    [concat $top_inputs {*}[dict values $slice_outputs]] \
    [concat $top_outputs {*}[dict values $slice_inputs]] outside_slices]]
foreach slice [dict keys $slice_inputs] {
    dict set levels $slice [port_registers [dict get $slice_inputs $slice] \
        [dict get $slice_outputs $slice] [list inside $slice]]
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# The late arrival of the rising edge at each clock pin, as setup launches.
set figures {}
dict for {level names} $levels {
    if {[llength $names] == 0} {
        fail "no port register found in $level"
    }
    set arrivals {}
    foreach name $names {
        set arrival [get_property [dict get $clock_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
            fail "no clock arrival at $name/[get_property [dict get $clock_pins $name] name] ($arrival)"
        }
        lappend arrivals $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures $level [list [llength $arrivals] $mean \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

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
