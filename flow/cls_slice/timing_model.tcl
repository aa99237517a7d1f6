# ==============================================================================
# timing_model.tcl                        Slice Liberty view at one corner
# ==============================================================================

source flow/common/asap7.tcl
source flow/common/parasitics.tcl
read_db $::env(INPUT)

# One corner a session. With several loaded, the fast view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
read_kit_libs $corner
apply_kit_settings

# The test pins are timed from the clock, so the view keeps their arcs for the
# top's flow. The ports are left undriven, because the model would count the
# driving cell into every arc.
set ::flow_test_pins_free 1
set ::flow_views_undriven 1
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc constraints/cls_slice_func.sdc

# The view's checks are scalars, so they hold for one slew at the pin. Setup
# is written for the slowest edge that the view allows, which the top's
# repair must keep to, and hold for a sharp edge, which reaches the first
# register soonest. The clock pins keep their sharp edge: the top's tree
# holds them to the clock slew limit.
set pin_slew 120.0
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} {
        lappend data_inputs $port
    }
}
set_input_transition -max $pin_slew $data_inputs
set_input_transition -min 0 $data_inputs

# A routed slice is extracted. Before routing the wires are estimated.
if {[info exists ::env(ROUTED)]} {
    extract_routed [file rootname $::env(OUTPUT)].spef $corner
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Port registers' clock arrival
# ------------------------------------------------------------------------------
# The top balances its own registers to the mean arrival at the slice's port
# registers, which the view does not state. A port register takes a core or
# ring input, or drives an output, through logic alone. Scan ports are left
# out, because scan_en reaches every register.
set boundary_inputs {}
foreach port $data_inputs {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
        lappend boundary_inputs $port
    }
}
set boundary_outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend boundary_outputs $port
    }
}
# Cones are traced through the database's nets: forward from the inputs and
# back from the outputs, through cells that are not sequential, up to the
# first register. Macros end a cone.
proc cone_registers {nets direction} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend nets $next
                }
            }
        }
    }
    return $found
}
set block [ord::get_db_block]
set input_nets  [lmap port $boundary_inputs { [$block findBTerm [get_full_name $port]] getNet }]
set output_nets [lmap port $boundary_outputs { [$block findBTerm [get_full_name $port]] getNet }]
set port_cells [dict merge [cone_registers $input_nets forward] [cone_registers $output_nets backward]]
set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set latency [open [file rootname $::env(OUTPUT)]_latency.txt w]
foreach clock {clk ring_clk} {
    if {![dict exists $all_latencies $clock]} {
        error "no register of the slice is clocked by $clock"
    }
    set times {}
    set all_times {}
    dict for {pin corners} [dict get $all_latencies $clock] {
        set time [dict get $corners $corner]
        lappend all_times $time
        if {[dict exists $port_cells [[sta::sta_to_db_inst [$pin instance]] getName]]} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "no port register of the slice is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times] * 1e12}]
    puts [format "latency %s at %s: %d port registers %.1f ps, all %d registers %.1f ps" \
        $clock $corner [llength $times] $mean [llength $all_times] $all_mean]
    puts $latency [format "%s %s %.1f" $corner $clock $mean]
}
close $latency
write_timing_model -library_name cls_slice_$corner -cell_name cls_slice $::env(OUTPUT)

# The model's setup and hold arcs already count the slice's clock latency
# from its clock pins, and its clock tree path arcs give that latency again,
# which the timer adds on top (a hold of 196 ps at the pin then asked for
# 425 ps). The tree path arcs are taken out, and the latency goes beside the
# view for the top's tree instead.
set model [open $::env(OUTPUT)]
set text [read $model]
close $model
set kept {}
set removed 0
set limited 0
set limited_pins {}
foreach port $data_inputs {
    dict set limited_pins [get_full_name $port] 1
}
set group_kind ""
set pin_name ""
set lines [split $text \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    regexp {^\s*(pin|bus|pg_pin)\("([^"]+)"\)} $line -> group_kind pin_name
    if {[string trim $line] eq "direction : input;" && $group_kind eq "pin"
        && [dict exists $limited_pins $pin_name]} {
        lappend kept $line [format "      max_transition : %.1f;" $pin_slew]
        incr limited
        continue
    }
    if {[string trim $line] eq "timing() \{"} {
        set group [list $line]
        set depth 1
        while {$depth > 0} {
            incr index
            set inner [lindex $lines $index]
            lappend group $inner
            incr depth [expr {[regexp -all {\{} $inner] - [regexp -all {\}} $inner]}]
        }
        if {[regexp {timing_type : (max|min)_clock_tree_path} [join $group \n]]} {
            incr removed
            continue
        }
        lappend kept {*}$group
        continue
    }
    lappend kept $line
}
if {$removed == 0} {
    error "the timing model has no clock tree path arc to take out"
}
if {$limited != [llength $data_inputs]} {
    error "the timing model limits the slew of $limited input pins, not of all [llength $data_inputs]"
}
set model [open $::env(OUTPUT) w]
puts -nonewline $model [join $kept \n]
close $model
puts "timing model: $removed clock tree path arcs taken out"
puts "timing model: $limited input pins held to $pin_slew ps of slew"
puts "timing model: $corner view in $::env(OUTPUT)"
