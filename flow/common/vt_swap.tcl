# ==============================================================================
# vt_swap.tcl          Last setup repair by threshold-voltage swaps, at SS alone
# ==============================================================================
# A routed repair's router moves wires, and the setup that it leaves can
# miss by a few ps where the repair itself had met it: A0's top left
# key_valid[0] to g_port[0].u_key_port/key_ready at -1.3 ps after its last
# DRC stage. A cell swapped for its twin of another threshold voltage keeps
# its footprint and its pins, so no wire changes. This stage loads the SS
# views alone (LOAD with CORNER=ss), reads the extraction of its input and
# repairs setup by such swaps alone; it fails if a net lost its wires.
# Sign-off times hold at SS too, and after the last DRC stage's passes A0's
# top read -1.4 ps there (sign-off run 91, key_data[118] to
# g_port[0].u_key_port/g_entry[0].table_onehot[13], four SL buffers on the
# data path); so, with VT_HOLD_MARGIN set, hold at SS is then repaired by
# swaps the other way (below). Hold at FF is left to the final stage and
# sign-off.

source $::env(LOAD)

source flow/common/parasitics.tcl
read_routed_parasitics $::env(SPEF) $::env(CORNER)
read_sdc $::env(SDC)

proc report_setup {when} {
    puts "vt_swap: state $when"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_checks -path_delay max -group_path_count 10 -format end -digits 1
}
report_setup before

set block [ord::get_db_block]
proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
    }
    return $count
}
set wired [wired_nets]

# The repair's own swaps (repair_timing -sequence vt_swap) need the global
# router's incremental mode, whose end takes the detailed wires off every
# net of a swapped cell (on A0 one swap cost the wires of 5 nets), so the
# swaps are made here with odb, which keeps them. Each round takes every
# endpoint under the margin, walks its worst path and swaps the cell with the
# longest stage delay that has a faster twin (R to L to SL) of the same size
# and pins. Registers and macros are left alone.
proc faster_twin {master} {
    vt_twin $master 1
}
# The twin one threshold voltage faster (step 1) or slower (step -1), of the
# same size and pins, or "" where there is none.
proc vt_twin {master step} {
    set order {R L SL}
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
        return ""
    }
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
    if {$twin eq "NULL"} {
        return ""
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
        || [pin_names $twin] ne [pin_names $master]} {
        return ""
    }
    return $twin
}
proc pin_names {master} {
    lsort [lmap mterm [$master getMTerms] { $mterm getName }]
}

set margin $::env(VT_SETUP_MARGIN)
set swaps 0
set left {}
for {set round 1} {$round <= 40} {incr round} {
    set changed_cells {}
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack]
    if {![llength $ends]} break
    set changed 0
    set left {}
    foreach end $ends {
        set best ""
        set best_delay -1
        set previous ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set inst [sta::sta_to_db_inst [$pin instance]]
                set master [$inst getMaster]
                if {![$master isBlock] && ![$master isSequential]} {
                    set twin [faster_twin $master]
                    set delay [expr {$arrival - $previous}]
                    if {$twin ne "" && $delay > $best_delay} {
                        set best [list $inst $twin]
                        set best_delay $delay
                    }
                }
            }
            set previous $arrival
        }
        set endpoint [get_full_name [get_property $end endpoint]]
        if {$best eq ""} {
            lappend left $endpoint
            continue
        }
        lassign $best inst twin
        # A cell already swapped in this round for another endpoint waits
        # for the next round's timing.
        if {[dict exists $changed_cells $inst]} continue
        puts [format "vt_swap: round %d, %s %.1f ps: %s %s -> %s" $round $endpoint \
                  [get_property $end slack] [$inst getName] [[$inst getMaster] getName] [$twin getName]]
        $inst swapMaster $twin
        dict set changed_cells $inst 1
        incr swaps
        incr changed
    }
    if {$changed == 0} break
}
foreach endpoint $left {
    puts "vt_swap: $endpoint under the margin, with no cell on its worst path left to swap"
}
puts "vt_swap: $swaps cells swapped"

# Hold at this corner, with VT_HOLD_MARGIN set: each endpoint under that
# margin has the cells of its worst hold path, from its startpoint on, tried
# in turn for their slower twin (SL to L to R, same size and pins); a swap
# stays if the endpoint's hold slack rises and the swapped cell's output
# keeps the setup margin, and is undone otherwise. Registers and macros are
# left alone.
proc slower_twin {master} {
    vt_twin $master -1
}
proc hold_slack {endpoint} {
    set ends [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "vt_swap: no hold path to $endpoint"
    }
    return [get_property [lindex $ends 0] slack]
}
set hold_swaps 0
if {[info exists ::env(VT_HOLD_MARGIN)]} {
    set hold_margin $::env(VT_HOLD_MARGIN)
    puts "vt_swap: hold before"
    report_worst_slack -min -digits 1
    report_checks -path_delay min -group_path_count 10 -format end -digits 1
    set hold_left {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $hold_margin -sort_by_slack] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set pin [get_property $end endpoint]
        set cells {}
        foreach point [get_property $end points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin direction] ne "output" || [$point_pin instance] eq "NULL"} continue
            set inst [sta::sta_to_db_inst [$point_pin instance]]
            if {$inst eq "NULL"} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            lappend cells [list $inst [get_full_name $point_pin]]
        }
        foreach cell $cells {
            lassign $cell inst out
            set slack [hold_slack $pin]
            if {$slack >= $hold_margin} break
            while {[set twin [slower_twin [$inst getMaster]]] ne ""} {
                set was [$inst getMaster]
                $inst swapMaster $twin
                set after [hold_slack $pin]
                set setup [get_property [get_pins $out] slack_max]
                if {$after <= $slack || $setup < $margin} {
                    $inst swapMaster $was
                    break
                }
                puts [format "vt_swap: hold %s %.1f ps: %s %s -> %s, %.1f ps after, setup at its output %.1f ps" \
                          $endpoint $slack [$inst getName] [$was getName] [$twin getName] $after $setup]
                set slack $after
                incr hold_swaps
                if {$slack >= $hold_margin} break
            }
        }
        if {[hold_slack $pin] < $hold_margin} {
            lappend hold_left $endpoint
        }
    }
    foreach endpoint $hold_left {
        puts "vt_swap: $endpoint under the hold margin, with no swap on its worst path left to make"
    }
    puts "vt_swap: $hold_swaps swaps for hold"
    puts "vt_swap: hold after"
    report_worst_slack -min -digits 1
}
if {[wired_nets] != $wired} {
    error "vt_swap: [expr {$wired - [wired_nets]}] nets lost their wires"
}
report_setup after

write_db $::env(OUTPUT)
