# ==============================================================================
# clock_trim_routed.tcl        The top's clock balance on routed wires, flat
# ==============================================================================
# Usage: CORNER=ss|ff TOP_NETLIST=... TOP_SPEF=... SLICE_NETLIST=...
#        SLICE_SPEF=... SDC=... OUTPUT=table [MEASURE=balance|moves]
#        sta -no_init -exit flow/spurix_cls/clock_trim_routed.tcl
#
# One corner in one session, as the clock balance check and sign-off read
# them. Both levels' netlists and parasitics are read flat, so the slices'
# own trees are timed on their extracted wires and with the slew that the
# top's branches bring to their clock pins; the registers that count are the
# check's (checks/port_registers.tcl). The table gives each level's mean
# arrival, and with MEASURE=moves also what each threshold-voltage swap of a
# branch stage or a delay element ahead of the top's registers' tree does to
# those means. A swap keeps the cell's footprint and pins, so the routed
# wires and their parasitics stay as they are.

proc fail {message} {
    puts "FAIL clock trim $::corner: $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc show {text {limit 20}} {
    foreach line [lrange [split [string trimright $text] "\n"] 0 [expr {$limit - 1}]] {
        puts "  $line"
    }
}

foreach name {CORNER TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC OUTPUT} {
    if {[setting $name ""] eq ""} {
        puts "FAIL clock trim: $name is not set"
        exit 1
    }
}
set corner        $::env(CORNER)
set top_netlist   $::env(TOP_NETLIST)
set top_spef      $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef    $::env(SLICE_SPEF)
set sdc           $::env(SDC)
set measure       [setting MEASURE balance]
if {$corner ni {ss ff}} {
    fail "CORNER must be ss or ff"
}
if {$measure ni {balance moves}} {
    fail "MEASURE must be balance or moves"
}

source checks/flat_session.tcl
set missing [loaded_unannotated $drivers]
if {[llength $missing]} {
    show [join $missing "\n"]
    fail "loaded drivers lack parasitics"
}

set ::clock_tree_built 1
read_sdc $sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    fail "no clock clk in $sdc"
}
source checks/port_registers.tcl

# ------------------------------------------------------------------------------
# Branches and delay elements
# ------------------------------------------------------------------------------
# A slice's branch: the buffers from its clock pin back to the split, where
# the net fans out to all branches. Each is found from the pin, by
# connection.
proc leaf_pins {pin} {
    set driver ""
    set loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_hierarchical]} continue
        if {[$other is_driver]} {
            set driver $other
        } elseif {[$other is_load]} {
            lappend loads $other
        }
    }
    $connected finish
    return [list $driver $loads]
}

proc branch_of {slice} {
    set pin [get_pins $slice/clk]
    set branch {}
    lassign [leaf_pins $pin] driver loads
    while {$driver ne ""} {
        set inst [$driver instance]
        set name [get_full_name $inst]
        if {![regexp {^BUF} [get_property [get_lib_cells -of_objects $inst] name]]} break
        lappend branch $name
        lassign [leaf_pins [get_pins $name/A]] driver loads
        if {[llength $loads] != 1} break
    }
    if {![llength $branch]} {
        fail "no buffer drives $slice/clk"
    }
    return $branch
}

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cls_slice" *] { get_full_name $cell }]]
foreach slice $slices {
    set branches($slice) [branch_of $slice]
}
set elements [lsort -dictionary [lmap cell [get_cells -quiet clk_registers_delay*] { get_full_name $cell }]]
if {![llength $elements]} {
    fail "no delay element ahead of the registers' tree (clk_registers_delay*)"
}

proc vt_of {inst} {
    set master [get_property [get_lib_cells -of_objects [get_cells $inst]] name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        fail "$inst is a $master, which has no threshold-voltage flavour"
    }
    return [list $master $vt]
}

proc flavour {master vt} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} {
        fail "no library cell $name"
    }
    return [lindex $cells 0]
}

proc means {} {
    set result {}
    dict for {level figure} [level_figures $::levels] {
        dict set result $level [lindex $figure 1]
    }
    return $result
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set table [open $::env(OUTPUT) w]
puts $table "# clock trim table, corner $corner, written by flow/spurix_cls/clock_trim_routed.tcl"
set base [means]
dict for {level mean} $base {
    puts $table [format "mean %s %.2f" $level $mean]
}
set top_mean [dict get $base top]
foreach slice $slices {
    puts [format "trim %s: %s %+.1f ps from the top's port registers (%s)" $corner $slice \
        [expr {[dict get $base $slice] - $top_mean}] \
        [join [lmap inst $branches($slice) { lindex [vt_of $inst] 0 }] " "]]
}

if {$measure eq "moves"} {
    # Each branch position in all six branches at once: the branches are
    # apart, so each slice's change is its own stage's.
    set depth [tcl::mathfunc::max {*}[lmap slice $slices { llength $branches($slice) }]]
    for {set position 0} {$position < $depth} {incr position} {
        foreach vt {L R SL} {
            set changed {}
            foreach slice $slices {
                set inst [lindex $branches($slice) $position]
                if {$inst eq ""} continue
                lassign [vt_of $inst] master now
                if {$now eq $vt} {
                    puts $table "move branch $slice $position $inst $vt 0.00"
                    continue
                }
                replace_cell [get_cells $inst] [flavour $master $vt]
                lappend changed $slice $inst $master $now
            }
            if {![llength $changed]} continue
            set after [means]
            foreach {slice inst master now} $changed {
                puts $table [format "move branch %s %d %s %s %.2f" $slice $position $inst $vt \
                    [expr {[dict get $after $slice] - [dict get $base $slice]}]]
                replace_cell [get_cells $inst] [flavour $master $now]
            }
        }
    }
    # The delay elements: all of those not yet of a flavour swapped at once,
    # and the change shared out among them.
    foreach vt {L R SL} {
        set changed {}
        foreach inst $elements {
            lassign [vt_of $inst] master now
            if {$now eq $vt} continue
            replace_cell [get_cells $inst] [flavour $master $vt]
            lappend changed $inst $master $now
        }
        if {![llength $changed]} continue
        set after [means]
        set count [expr {[llength $changed] / 3}]
        set shift [expr {([dict get $after top] - $top_mean) / $count}]
        foreach {inst master now} $changed {
            puts $table [format "move element top 0 %s %s %.2f" $inst $vt $shift]
            replace_cell [get_cells $inst] [flavour $master $now]
        }
    }
    foreach inst $elements {
        lassign [vt_of $inst] master now
        puts $table "move element top 0 $inst $now 0.00"
    }
}
close $table
puts "trim $corner: table $::env(OUTPUT)"
