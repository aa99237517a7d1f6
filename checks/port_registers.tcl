# ==============================================================================
# port_registers.tcl          Port registers of clk and their clock arrivals
# ==============================================================================
# Sourced by the clock balance check and by the top's routed clock trim, in a
# flat session that checks/flat_session.tcl has opened and whose constraints
# are read, with clock set to clk and fail defined. It leaves the dict levels
# (top and each slice copy, with the names of their port registers), the dict
# clock_pins (register name to clock pin), slice_inputs, slice_outputs and
# slice_clocks (each copy's pins), and the procedure level_figures.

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
# For each level: its count of port registers and the mean, least and most
# late arrival of the rising edge at their clock pins, as setup launches.
proc level_figures {levels} {
    set figures {}
    dict for {level names} $levels {
        if {[llength $names] == 0} {
            fail "no port register found in $level"
        }
        set arrivals {}
        foreach name $names {
            set pin [dict get $::clock_pins $name]
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
                fail "no clock arrival at $name/[get_property $pin name] ($arrival)"
            }
            lappend arrivals $arrival
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set figures $level [list [llength $arrivals] $mean \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $figures
}
