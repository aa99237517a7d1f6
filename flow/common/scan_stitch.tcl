# ==============================================================================
# scan_stitch.tcl                       Placement-ordered scan chain stitching
# ==============================================================================

source $::env(LOAD)

set block       [ord::get_db_block]
set chains      [llength [get_ports {scan_in[*]}]]
set ring_chain  [expr {$chains - 1}]
set scan_order  $::env(SCAN_ORDER)
set async_ports {}
if {[info exists ::env(ASYNC_INPUTS)]} {
    set async_ports $::env(ASYNC_INPUTS)
}

# ------------------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------------------
# Chains 0 to N-2 take the clk registers, the last chain the ring_clk ones, so
# no chain crosses domains and none needs a lockup latch.
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

set core_flops [scan_flops clk]
set ring_flops [scan_flops ring_clk]

set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
if {$flop_count != [llength $core_flops] + [llength $ring_flops]} {
    error "$flop_count scan flops, but clk reaches [llength $core_flops] and ring_clk [llength $ring_flops]"
}

# ------------------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------------------
proc split_even {ordered count} {
    set total [llength $ordered]
    set parts {}
    for {set k 0} {$k < $count} {incr k} {
        lappend parts [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    }
    return $parts
}

# serpentine: flops are ordered along 5.4 um bands from the south edge, taken
# alternately west to east and back, and cut into consecutive chains.
proc serpentine_chains {flops count} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band  [expr {$y / 5400}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    split_even $ordered $count
}

# lanes: an L-shaped level, whose notch is its one hard placement blockage.
# Each chain takes a lane that runs west along the spine north of the notch
# and then south down the leg, so that it comes from the last block's scan pin
# at the east and ends at the leg's south edge, next to the scan pins. A lane
# keeps the same distance from the L's inner edges in both arms, and every
# lane holds the same number of flops.
proc lanes_chains {flops count} {
    set block [ord::get_db_block]
    set notch ""
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            set notch [$blockage getBBox]
        }
    }
    if {$notch eq ""} {
        error "lane order needs the notch, a hard placement blockage"
    }
    set leg_width  [$notch xMin]
    set notch_top  [$notch yMax]
    set die_height [[$block getDieArea] yMax]

    set spine_depth 1
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$x >= $leg_width} {
            set spine_depth [expr {max($spine_depth, $y - $notch_top)}]
        }
    }

    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$x >= $leg_width} {
            set across [expr {double($y - $notch_top) / $spine_depth}]
            set along  [expr {$die_height + $x}]
        } else {
            set across [expr {double($leg_width - $x) / $leg_width}]
            set along  $y
        }
        lappend keyed [list $across $along $inst]
    }

    set lanes {}
    foreach lane [split_even [lsort -real -index 0 $keyed] $count] {
        set ordered {}
        foreach entry [lsort -integer -decreasing -index 1 $lane] {
            lappend ordered [lindex $entry 2]
        }
        lappend lanes $ordered
    }
    return $lanes
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer. Such a flop has a
# flop of the other clock, or an input that no clock times, within a few gates
# up its D input, and is moved up the chain.
proc first_stage {inst other_names} {
    global async_ports
    set frontier [list [$inst findITerm D]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $async_ports} { return 1 }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $other_names [$source getName]]} { return 1 }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} { lappend next $input }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Nor may a chain start or end on a register behind a clock gate: its clock
# arrives after the gate's, and as the register next to a scan port it sets
# the ports' clock skew (the A0 slice's sign-off run 65 read 60.9 ps at SS
# against 47.05 ps, on two separator registers that the stitch had put at
# the ends of chains 7 and 8). Such flops are moved into the chain.
proc gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc settle_end {chain other_flops} {
    set other_names {}
    foreach inst $other_flops { dict set other_names [$inst getName] 1 }
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        set inst [lindex $chain $i]
        if {![first_stage $inst $other_names] && ![gated $inst]} break
    }
    if {$i == 0} {
        error "no flop of a chain can end it: all are synchronizer first stages or gated"
    }
    set tail [lindex $chain $i]
    set chain [concat [lreplace $chain $i $i] [list $tail]]
    for {set i 0} {$i < $last} {incr i} {
        if {![gated [lindex $chain $i]]} break
    }
    if {$i == $last} {
        error "no flop of a chain can start it: all are gated"
    }
    set head [lindex $chain $i]
    return [concat [list $head] [lreplace $chain $i $i]]
}

# ------------------------------------------------------------------------------
# Chain heads
# ------------------------------------------------------------------------------
# The netlist leaves each scan_out[k] driven by a tie, through a buffer after
# synthesis, or by the scan output of the last block in the chain. A tie and
# its buffer go, and the level's segment starts at scan_in[k]. A block's pin
# moves to a net of its own, and the segment follows that block.
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc release_port {index} {
    set block [ord::get_db_block]
    set port  [$block findBTerm "scan_out\[$index\]"]
    set net   [$port getNet]
    $port disconnect

    set head ""
    while {$net ne "NULL"} {
        set next   NULL
        set driver [output_driver $net]
        set alone  [expr {[llength [$net getITerms]] == 1}]
        if {$driver ne "NULL"} {
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                $driver disconnect
                set head [odb::dbNet_create $block scan_segment_$index]
                $driver connect $head
            } elseif {[string match TIE* $master]} {
                if {$alone} { odb::dbInst_destroy $inst }
            } elseif {[string match BUF* $master] && $alone} {
                set next [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
            } else {
                error "scan_out\[$index\] is driven by [$inst getName], neither a tie nor a block"
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        set net $next
    }
    if {$head ne ""} {
        return $head
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set head [$scan_in getNet]
    if {$head eq "NULL"} {
        set head [odb::dbNet_create $block scan_in_$index]
        $scan_in connect $head
    }
    return $head
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

proc stitch {index chain} {
    set previous [release_port $index]
    set head [$previous getName]
    foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net $inst]
    }
    [[ord::get_db_block] findBTerm "scan_out\[$index\]"] connect $previous
    return $head
}

set chain_sets [dict create \
    clk      [${scan_order}_chains $core_flops $ring_chain] \
    ring_clk [${scan_order}_chains $ring_flops 1]]

set report [open $::env(CHAIN_REPORT) w]
puts $report [format "%-6s %-7s %-9s %-20s %s" chain flops clock head "first ... last"]
set index 0
foreach {clock others} [list clk $ring_flops ring_clk $core_flops] {
    foreach chain [dict get $chain_sets $clock] {
        set chain [settle_end $chain $others]
        set head  [stitch $index $chain]
        puts $report [format "%-6d %-7d %-9s %-20s %s ... %s" $index [llength $chain] $clock $head \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
}
close $report

puts "scan stitch: [llength $core_flops] clk flops in $ring_chain chains, [llength $ring_flops] ring_clk flops in one, $scan_order order"

# ------------------------------------------------------------------------------
# Test control trees
# ------------------------------------------------------------------------------
# scan_en reaches every flop and test_mode every clock gate. The placer's own
# buffering of such nets is a chain of slew repeaters, so it is taken out and
# replaced by a tree of clusters of at most 20 loads, built bottom up from the
# placed pins. Later repair only resizes it.
set tree_fanout 20

proc merge_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        set load $iterm
        $load disconnect
        $load connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbNet_destroy $output
}

proc strip_buffers {net} {
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                merge_buffer $inst
                set found 1
                break
            }
        }
    }
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Median splits, alternating x and y, until every cluster fits one buffer.
proc clusters {loads limit axis} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [pin_location $iterm] $axis] $iterm]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend sorted [lindex $entry 1] }
    set half [expr {[llength $sorted] / 2}]
    set next [expr {1 - $axis}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $next] \
           [clusters [lrange $sorted $half end] $limit $next]
}

proc build_tree {port_name limit} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    strip_buffers $net
    set level 0
    set buffers 0
    while {[llength [$net getITerms]] > $limit} {
        set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]]
        foreach cluster [clusters [$net getITerms] $limit 0] {
            set sum_x 0
            set sum_y 0
            foreach iterm $cluster {
                lassign [pin_location $iterm] x y
                incr sum_x $x
                incr sum_y $y
            }
            set name ${port_name}_tree_${level}_$buffers
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
            $buffer setPlacementStatus PLACED
            incr buffers
        }
        incr level
    }
    puts "test tree: $port_name has $buffers buffers in $level levels"
}

build_tree scan_en   $tree_fanout
build_tree test_mode $tree_fanout
global_connect

write_db $::env(OUTPUT)
