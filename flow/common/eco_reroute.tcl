# ==============================================================================
# eco_reroute.tcl              Placing and routing what a routed repair changed
# ==============================================================================
# Sourced by the repair stages on a routed database (eco.tcl and
# hold_eco.tcl). A stage notes the database with eco_snapshot before it
# repairs, opens an incremental global route, repairs, and then calls
# eco_reroute: new and resized cells are placed, every other cell staying
# where it was, and the nets whose pins changed or moved are routed again
# with those whose wires the repair took off. Every other wire stays as it
# was.

# Each cell's place and master and each net's pins.
proc eco_snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst:[$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set state net:[$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return $state
}

proc eco_reroute {before report_dir} {
    set block [ord::get_db_block]
    set stage [file rootname [file tail $::env(OUTPUT)]]
    # Only new and resized cells move: every other cell is locked meanwhile.
    set locked {}
    foreach inst [$block getInsts] {
        set key inst:[$inst getName]
        if {[dict exists $before $key] && [$inst getPlacementStatus] eq "PLACED"} {
            set was [dict get $before $key]
            if {[lindex $was 2] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement -max_displacement {40 60}
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set after [eco_snapshot]

    set touched {}
    dict for {key value} $after {
        if {[dict exists $before $key] && [dict get $before $key] eq $value} continue
        lassign [split $key :] kind name
        if {$kind eq "net"} {
            lappend touched [$block findNet $name]
        } else {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL"} { lappend touched [$iterm getNet] }
            }
        }
    }

    # Pins that an earlier attempt's router could not reach (flow/eco.sh):
    # their nets are routed again too.
    if {[info exists ::env(ECO_RIPUP_PINS)]} {
        foreach pin [split [string trim $::env(ECO_RIPUP_PINS)]] {
            if {$pin eq ""} continue
            set slash [string last / $pin]
            set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: $pin names no cell"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            puts "eco: [$net getName] is routed again, for $pin"
            lappend touched $net
        }
    }
    set touched [lsort -unique $touched]
    set destroyed 0
    foreach net $touched {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: [llength $touched] nets touched, $destroyed wires taken off"
    # ECO_ALLOW_CONGESTION=1 lets the incremental global route end with
    # overflow and leaves the nets to the detailed router, whose markers then
    # decide. The repair itself can take the wires off many more nets than it
    # changes: the B0 top's hold repair (flow of 1f0a864) changed 169 nets
    # but left 811 without wires, 316 of them in the leg at x 40 to 50 um,
    # y 20 to 30 um, and their global route ended with GRT-0116. The
    # incremental route writes no congestion report.
    set allow {}
    if {[info exists ::env(ECO_ALLOW_CONGESTION)] && $::env(ECO_ALLOW_CONGESTION)} {
        set allow -allow_congestion
    }
    global_route -end_incremental {*}$allow -congestion_report_file $report_dir/congestion_$stage.rpt

    # The touched nets are routed. A bound on the router's passes
    # (ROUTE_END_ITER) keeps it from re-checking the whole block for dozens
    # of passes over a few markers that do not move: the slice's first repair
    # run took 64 passes and 1 h 45 min for its last 4. The drc report and the
    # congestion report take the name of the stage's output.
    set_thread_count $::env(THREADS)
    set end_iter {}
    if {[info exists ::env(ROUTE_END_ITER)]} {
        set end_iter [list -droute_end_iter $::env(ROUTE_END_ITER)]
    }
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -or_seed 1 -verbose 1 {*}$end_iter
    check_antennas
}
