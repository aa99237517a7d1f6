# ==============================================================================
# drc_fix.tcl            Routes again the nets that the router left markers on
# ==============================================================================
# The routed repairs bound their router's passes (ROUTE_END_ITER), and the
# top's ended with 3 markers on M3 against the VSS via stacks under the M7
# straps: a short of g_port[1].u_key_port/_0917_ and two spacing markers of
# scan-enable tree nets. Sign-off's lvs read the short. Routed again alone
# from fresh global routes, the three nets came back with the same three
# markers: the pins sit under the via stacks, where a strap meets the rails.
# So each cell with a pin of a marker's net within DRC_FIX_REACH um of the
# marker moves DRC_FIX_SHIFT um along its row, away from the marker, and is
# legalized with every other cell locked; then the nets of the marker and of
# the moved cells lose their wires and are routed again, and every other
# wire stays as it was. A report that names no net fails the stage, since
# the stage would have nothing to do; so does a name that the design lacks.

source $::env(LOAD)

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUTPUT)]/reports
set stage [file rootname [file tail $::env(OUTPUT)]]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($::env(DRC_FIX_REACH) * $dbu)}]
set shift [expr {round($::env(DRC_FIX_SHIFT) * $dbu)}]

# Each marker: the signal nets in its sources, and its centre.
set markers {}
set input [open $::env(DRC_REPORT)]
foreach line [split [read $input] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        set names {}
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend names $name
            }
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend markers [list $names [expr {round(($x0 + $x1) / 2.0 * $dbu)}] \
                                     [expr {round(($y0 + $y1) / 2.0 * $dbu)}]]
    }
}
close $input

global_route -start_incremental
set nets {}
set moved {}
foreach marker $markers {
    lassign $marker names x y
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "drc_fix: the marker report names net $name, which the design lacks"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {[$box xMin] - $reach > $x || [$box xMax] + $reach < $x ||
                [$box yMin] - $reach > $y || [$box yMax] + $reach < $y} continue
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ni {PLACED}} continue
            if {$inst in $moved} continue
            lassign [$inst getLocation] ix iy
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set step [expr {$centre < $x ? -$shift : $shift}]
            $inst setLocation [expr {$ix + $step}] $iy
            puts [format "drc_fix: %s moved %.3f um, from a pin of %s" \
                      [$inst getName] [expr {$step / double($dbu)}] $name]
            lappend moved $inst
        }
    }
}
if {![llength $nets]} {
    error "drc_fix: $::env(DRC_REPORT) names no signal net"
}

# Only the moved cells are legalized: every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $moved {
    lassign [$inst getLocation] ix iy
    puts [format "drc_fix: %s at %.3f %.3f um" [$inst getName] \
              [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
}
set nets [lsort -unique $nets]
set destroyed 0
foreach net $nets {
    puts "drc_fix: [$net getName] is routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "drc_fix: [llength $nets] nets, $destroyed wires taken off"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$stage.rpt

set_thread_count $::env(THREADS)
detailed_route -output_drc $report_dir/${stage}_drc.rpt -or_seed 1 -verbose 1 \
    -droute_end_iter $::env(ROUTE_END_ITER)
check_antennas
write_db $::env(OUTPUT)
