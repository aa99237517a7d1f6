# ==============================================================================
# cts.tcl                  Top clock trees balanced to the slices' registers
# ==============================================================================

source flow/spurix_cls/load.tcl

set block  [ord::get_db_block]
set slices [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "cls_slice" ? $inst : [continue]}
}]]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The builder gives the slices' clock pins a branch of their own beside the
# registers' branch.
set clocks {clk ring_clk}
foreach clock $clocks {
    set slice_pins($clock) [lmap inst $slices { $inst findITerm $clock }]
}

set_wire_rc -clock -layer M5
# The slice pins' branch crosses the spine on long nets (229 ps of wire to
# one pin at FF), which get repeaters every 60 um. The builder's own latency
# balancing is left out, because the balance below counts the slices'
# internal delay, which the builder does not know.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -dont_use_dummy_load \
    -macro_clustering_size 1 -macro_clustering_max_diameter 10 \
    -delay_buffer_derate 0
repair_clock_nets -max_wire_length 60

proc new_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The cells from the clock port down to a sink, in that order.
proc clock_path {iterm port_net} {
    set net  [$iterm getNet]
    set path {}
    while {$net ne "NULL" && $net ne $port_net} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { error "no driver on [$net getName]" }
        set path [linsert $path 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne $port_net} { error "[$iterm getName] is not reached from the clock port" }
    return $path
}

# ------------------------------------------------------------------------------
# Clock port buffers
# ------------------------------------------------------------------------------
# The builder leaves the port driving the slice branch's root half the die
# away, through 350 ps of wire at FF. A buffer at the port drives both roots.
foreach clock $clocks {
    set bterm    [$block findBTerm $clock]
    set port_net [$bterm getNet]
    set box      [$bterm getBBox]
    set buffer [new_buffer ${clock}_port_buffer BUFx12_ASAP7_75t_L \
        [expr {[$box xMax] + 2000}] [$box yMin]]
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set net [odb::dbNet_create $block ${clock}_port]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
}
global_connect

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# The slice's own insertion delay is written with its views. The top's
# registers must arrive that much after the slice pins, so delay elements go
# ahead of whichever root is early. The pins' branch is mostly wire, which
# does not speed up at FF as buffers do, so buffers alone balance only one
# corner: balanced at SS the slice inputs missed hold at FF by 115 ps, and
# balanced at FF the slice outputs missed it at SS. A chain of buffers and
# buffered wire closes both (below).
set ::clock_tree_built 1
read_sdc constraints/spurix_cls_func.sdc
estimate_parasitics -placement

foreach file $::env(SLICE_LATENCY) {
    set latency_file [open $file]
    foreach line [split [string trim [read $latency_file]] \n] {
        lassign $line corner clock value
        set slice_latency($clock,$corner) $value
    }
    close $latency_file
}

proc pin_arrival {iterm clock corner} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc slice_arrival {clock corner} {
    global slice_pins
    sta::worst_slack_cmd max
    set total 0.0
    foreach iterm $slice_pins($clock) {
        set total [expr {$total + [pin_arrival $iterm $clock $corner]}]
    }
    return [expr {$total / [llength $slice_pins($clock)]}]
}

proc register_arrival {clock corner} {
    return [mean_clock_arrival $clock $corner]
}

proc delay_root {root_inst master count} {
    set block [ord::get_db_block]
    set input [$root_inst findITerm A]
    for {set index 0} {$index < $count} {incr index} {
        set net [$input getNet]
        lassign [$root_inst getLocation] x y
        set name [$root_inst getName]_delay[incr ::delay_count]
        set buffer [new_buffer $name $master $x $y]
        $input disconnect
        [$buffer findITerm A] connect $net
        set between [odb::dbNet_create $block ${name}_net]
        $between setSigType CLOCK
        [$buffer findITerm Y] connect $between
        $input connect $between
    }
}

proc corner_gaps {clock} {
    global slice_latency
    estimate_parasitics -placement
    set gaps {}
    foreach corner {ss ff} {
        set pins      [slice_arrival $clock $corner]
        set registers [register_arrival $clock $corner]
        puts [format "balance %s at %s: slice pins %.1f ps, slice registers %.1f ps, top registers %.1f ps" \
            $clock $corner $pins [expr {$pins + $slice_latency($clock,$corner)}] $registers]
        lappend gaps [expr {$pins + $slice_latency($clock,$corner) - $registers}]
    }
    return $gaps
}

proc balance_gap {clock} {
    lassign [corner_gaps $clock] ss ff
    return [expr {($ss + $ff) / 2.0}]
}

# A chain of delay elements ahead of the registers' root. A buffer beside the
# root drives almost no wire: its delay at FF is about 0.55 of that at SS, as
# any cell's is. The slices' registers sit behind the pins' branch, mostly
# wire, and the slice's own tree, and arrive at FF at about 0.65 of SS, so
# buffers alone left the top's registers 22 ps late at SS and 21 ps early at
# FF. Each element here is a BUFx12 that drives a wire to the next one, the
# elements standing alternately at the root and at a point the same distance
# away (north to the middle of the spine, then east along it), so that part
# of every element's delay is the wire's own, which falls less at FF: at
# 158 um an element added 87.9 ps at SS and 64.3 ps at FF, the ratio of the
# gap. The count of elements is fixed from one measured at that length, and
# the length is then bisected until the two corners' gaps, on average, are
# closed.
set slice_y [lindex [lsort -integer [lmap inst $slices { lindex [$inst getLocation] 1 }]] 0]
set notch_top 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set notch_top [[$blockage getBBox] yMax]
    }
}
set spine_y [expr {($notch_top + $slice_y) / 2}]
set dbu     [$block getDbUnitsPerMicron]

proc clear_chain {root_inst} {
    global chain chain_input
    set key [$root_inst getName]
    if {![info exists chain($key)]} return
    set input [$root_inst findITerm A]
    $input disconnect
    foreach {inst net} $chain($key) {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    $input connect $chain_input($key)
    unset chain($key)
}

# The point a wire of length um away from (x0, y0): north to the spine's
# middle, then east.
proc far_point {x0 y0 length} {
    global spine_y dbu
    set reach [expr {round($length * $dbu)}]
    set north [expr {max(0, $spine_y - $y0)}]
    if {$reach <= $north} {
        return [list $x0 [expr {$y0 + $reach}]]
    }
    return [list [expr {$x0 + $reach - $north}] [expr {$y0 + $north}]]
}

# A chain's net is never named as a cell: read back from SPEF, nets named as
# their driving buffers kept no wire (six drivers partially annotated), and
# the top's registers read 250 ps early on the routed database.
proc build_chain {root_inst count length} {
    global chain chain_input
    set block [ord::get_db_block]
    clear_chain $root_inst
    set key   [$root_inst getName]
    set input [$root_inst findITerm A]
    set chain_input($key) [$input getNet]
    set chain($key) {}
    lassign [$root_inst getLocation] x0 y0
    set net $chain_input($key)
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
        # The first element stands at the root, so that the net that the
        # branches share does not grow.
        if {$index % 2 == 0} {
            set point [list $x0 $y0]
        } else {
            set point [far_point $x0 $y0 $length]
        }
        set name ${key}_delay[incr ::delay_count]
        set buffer [new_buffer $name BUFx12_ASAP7_75t_L {*}$point]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend chain($key) $buffer $net
    }
    $input connect $net
}

proc chain_gap {clock root_inst count length} {
    build_chain $root_inst $count $length
    lassign [corner_gaps $clock] ss ff
    return [list [expr {($ss + $ff) / 2.0}] $ss $ff]
}

set ::delay_count 0
foreach clock $clocks {
    set port_net [$block findNet ${clock}_port]
    # The branches part at the first cell that the paths to a slice pin and
    # to a top register do not share.
    set register_pin ""
    foreach pin [sta::all_registers -clock_pins] {
        set inst [[ord::get_db_block] findInst [sta::get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [$pin port_name]]
        if {[catch {clock_path $iterm $port_net} register_path]} continue
        set register_pin $iterm
        break
    }
    if {$register_pin eq ""} {
        puts "balance $clock: the top has no register of its own on this clock"
        continue
    }
    set slice_path [clock_path [lindex $slice_pins($clock) 0] $port_net]
    set split 0
    while {[lindex $slice_path $split] eq [lindex $register_path $split]} {
        incr split
    }
    set slice_root    [lindex $slice_path $split]
    set register_root [lindex $register_path $split]
    foreach pin $slice_pins($clock) {
        if {[lsearch -exact [clock_path $pin $port_net] $slice_root] < 0} {
            error "the slices' $clock pins are on more than one branch"
        }
    }

    set base [corner_gaps $clock]
    if {[lindex $base 0] > 0 && [lindex $base 1] > 0} {
        # The registers are early at both corners. Each even count near the
        # one that two elements at 100 um suggest is tried, the length
        # bisected for it, and the count that leaves the smaller worst gap is
        # kept. Fewer, longer wires fall less at FF.
        set gap [expr {([lindex $base 0] + [lindex $base 1]) / 2.0}]
        lassign [chain_gap $clock $register_root 2 100.0] two
        set per_element [expr {($gap - $two) / 2.0}]
        set guess [expr {max(2, 2 * int(round($gap / $per_element / 2.0)))}]
        set best {}
        foreach count [lsort -unique -integer [list [expr {max(2, $guess - 2)}] $guess [expr {$guess + 2}]]] {
            set low 0.0
            set high 300.0
            for {set round 0} {$round < 10} {incr round} {
                set length [expr {($low + $high) / 2.0}]
                lassign [chain_gap $clock $register_root $count $length] mean ss ff
                if {abs($mean) < 2.0} break
                if {$mean > 0} {
                    set low $length
                } else {
                    set high $length
                }
            }
            set worst [expr {max(abs($ss), abs($ff))}]
            puts [format "balance %s: %d elements %.1f um apart leave %.1f ps at SS and %.1f at FF" \
                $clock $count $length $ss $ff]
            if {$best eq "" || $worst < [lindex $best 0]} {
                set best [list $worst $count $length]
            }
        }
        lassign $best worst count length
        lassign [chain_gap $clock $register_root $count $length] mean ss ff
        puts [format "balance %s: kept %d elements %.1f um apart, %.1f ps left at SS and %.1f at FF" \
            $clock $count $length $ss $ff]
    } else {
        # The registers are late: cells ahead of the slices' root close the
        # mean gap.
        set step 0.0
        for {set round 0} {$round < 12} {incr round} {
            set gap [balance_gap $clock]
            if {abs($gap) < 12.0} break
            # The first buffer measures the step, and the rest of the gap is
            # closed in one go.
            set count [expr {$step > 5.0 ? max(1, int(round(abs($gap) / $step))) : 1}]
            if {$gap > 0} {
                delay_root $register_root BUFx2_ASAP7_75t_L $count
            } else {
                delay_root $slice_root BUFx2_ASAP7_75t_L $count
            }
            if {$step == 0.0} {
                set step [expr {abs($gap - [balance_gap $clock])}]
            }
        }
    }
}
global_connect

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
read_sdc constraints/spurix_cls_func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold repair may not spend setup slack, as at global route (run 38, where
# this stage's result did not change with it).
repair_timing -hold -hold_margin 10
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
foreach blockage [$block getBlockages] {
    $blockage setSoft
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(OUTPUT)
