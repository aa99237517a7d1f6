# ==============================================================================
# clock_trim.tcl            Clock balance trimmed on global routes
# ==============================================================================
# A stage of its own between the tree and the global-route stage: repairs in
# the session that had added and removed its elements stopped with EST-0104
# (inconsistent parasitics state). The tree stage balanced the clocks on placement estimates, which on the last
# trial moved by up to 40 ps once the wires were routed globally: the six
# slice branches spread over 40 ps and the mean gap between the slices' and
# the top's registers changed by 26 ps. Here the branches are evened out by
# sizing their stages, and the gap is closed by the bare elements ahead of
# the registers' tree, added or taken out one at a time and then sized.

source $::env(LOAD)
source flow/common/global_route_start.tcl

set trim_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trim_limit_ps 4.0

foreach file $::env(SLICE_LATENCY) {
    set latency_file [open $file]
    foreach line [split [string trim [read $latency_file]] \n] {
        lassign $line corner clock value
        set trim_latency($clock,$corner) $value
    }
    close $latency_file
}

proc trim_arrival {iterm clock corner} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# A slice's branch: the buffers from its clock pin back to the split, where
# the net fans out to all branches.
proc slice_branch {iterm} {
    set branch {}
    set net [$iterm getNet]
    while {[llength [$net getITerms]] == 2} {
        set buffer [driver_of $net]
        lappend branch $buffer
        set net [[$buffer findITerm A] getNet]
    }
    if {![llength $branch]} {
        error "[$iterm getName] hangs on a net of [llength [$net getITerms]] pins"
    }
    return $branch
}

# One step up or down the size list; empty at either end.
proc next_size {inst direction} {
    global trim_sizes
    set index [lsearch -exact $trim_sizes [[$inst getMaster] getName]]
    if {$index < 0} {
        return ""
    }
    return [lindex $trim_sizes [expr {$index + $direction}]]
}

proc resize {inst master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
}

proc slice_arrivals {clock} {
    global trim_pins
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    set arrivals {}
    foreach iterm $trim_pins($clock) {
        lappend arrivals [expr {([trim_arrival $iterm $clock ss] + [trim_arrival $iterm $clock ff]) / 2.0}]
    }
    return $arrivals
}

proc register_gaps {clock} {
    global trim_pins trim_latency
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    set gaps {}
    foreach corner {ss ff} {
        set total 0.0
        foreach iterm $trim_pins($clock) {
            set total [expr {$total + [trim_arrival $iterm $clock $corner]}]
        }
        set slices [expr {$total / [llength $trim_pins($clock)] + $trim_latency($clock,$corner)}]
        lappend gaps [expr {$slices - [mean_clock_arrival $clock $corner]}]
    }
    return $gaps
}

set block [ord::get_db_block]
foreach clock {clk ring_clk} {
    set trim_pins($clock) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cls_slice"} {
            lappend trim_pins($clock) [$inst findITerm $clock]
        }
    }

    # ------------------------------------------------------------------------
    # Slice branches
    # ------------------------------------------------------------------------
    # The earliest branch is slowed, one stage a size smaller at a time, or
    # the latest sped up where the earliest has no smaller stage left.
    set arrivals [slice_arrivals $clock]
    puts [format "trim %s: slice pins %s ps, mean of SS and FF" $clock [lmap value $arrivals { format %.1f $value }]]
    for {set round 0} {$round < 80} {incr round} {
        set early [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]
        set late  [lsearch -exact $arrivals [tcl::mathfunc::max {*}$arrivals]]
        if {[lindex $arrivals $late] - [lindex $arrivals $early] <= $trim_limit_ps} break
        set done 0
        foreach {index direction} [list $early -1 $late 1] {
            foreach buffer [slice_branch [lindex $trim_pins($clock) $index]] {
                set size [next_size $buffer $direction]
                if {$size ne ""} {
                    resize $buffer $size
                    set done 1
                    break
                }
            }
            if {$done} break
        }
        if {!$done} break
        set arrivals [slice_arrivals $clock]
    }
    puts [format "trim %s: slice pins %s ps after %d resizes" $clock \
        [lmap value $arrivals { format %.1f $value }] $round]

    # ------------------------------------------------------------------------
    # Registers' tree
    # ------------------------------------------------------------------------
    # The bare elements stand at the tree's root and are the last cells ahead
    # of it. Whole elements close the mean gap, then sizes close what is left.
    lassign [register_gaps $clock] ss ff
    puts [format "trim %s: registers %.1f ps early at SS and %.1f at FF" $clock $ss $ff]
    for {set round 0} {$round < 6} {incr round} {
        set mean [expr {($ss + $ff) / 2.0}]
        set elements [lmap inst [$block getInsts] {
            expr {[string match ${clock}_registers_delay* [$inst getName]] ? $inst : [continue]}
        }]
        if {![llength $elements]} {
            error "$clock has no delay element ahead of its registers' tree"
        }
        set last [lindex [lsort -dictionary [lmap inst $elements { $inst getName }]] end]
        set last [$block findInst $last]
        set out_net [[$last findITerm Y] getNet]
        if {abs($mean) < 10.0} break
        global_route -start_incremental
        if {$mean > 0} {
            lassign [$last getLocation] x y
            set name ${clock}_registers_delay[expr {[llength $elements] + 1}]
            set buffer [odb::dbInst_create $block [$last getMaster] $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set loads [lmap iterm [$out_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            foreach iterm $loads {
                $iterm disconnect
            }
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $out_net
            [$buffer findITerm Y] connect $net
            foreach iterm $loads {
                $iterm connect $net
            }
        } else {
            set in_net [[$last findITerm A] getNet]
            set loads [lmap iterm [$out_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            odb::dbInst_destroy $last
            odb::dbNet_destroy $out_net
            foreach iterm $loads {
                $iterm connect $in_net
            }
        }
        global_connect
        detailed_placement -max_displacement {40 60}
        global_route -end_incremental
        lassign [register_gaps $clock] ss ff
        puts [format "trim %s: %s an element, registers %.1f ps early at SS and %.1f at FF" \
            $clock [expr {$mean > 0 ? "added" : "removed"}] $ss $ff]
    }

    # Sizes: a smaller element is slower.
    set elements [lmap inst [$block getInsts] {
        expr {[string match ${clock}_registers_delay* [$inst getName]] ? $inst : [continue]}
    }]
    for {set round 0} {$round < 20} {incr round} {
        set mean [expr {($ss + $ff) / 2.0}]
        if {abs($mean) <= $trim_limit_ps} break
        set direction [expr {$mean > 0 ? -1 : 1}]
        set done 0
        foreach buffer $elements {
            set size [next_size $buffer $direction]
            if {$size ne ""} {
                resize $buffer $size
                set done 1
                break
            }
        }
        if {!$done} break
        lassign [register_gaps $clock] ss ff
    }
    puts [format "trim %s: registers %.1f ps early at SS and %.1f at FF after sizing" $clock $ss $ff]
}

# Resized cells are legalized and their nets routed again.
global_route -start_incremental
global_connect
detailed_placement -max_displacement {40 60}
global_route -end_incremental

write_db $::env(OUTPUT)
