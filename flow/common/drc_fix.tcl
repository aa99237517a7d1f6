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
# marker moves along its row, away from the marker, just far enough that the
# pin clears the marker's box widened by the minimum spacing of the marker's
# layer, rounded up to whole sites. The cells that a moved cell lands on make
# room for it, with every other cell locked; then the nets of the marker and
# of the moved cells lose their wires and are routed again, and every other
# wire stays as it was. A report
# that names no net fails the stage, since the stage would have nothing to
# do; so do a line that it cannot read, a name that the design lacks, and a
# moved pin that legalization puts back within the widened box.

source $::env(LOAD)

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUTPUT)]/reports
set stage [file rootname [file tail $::env(OUTPUT)]]

set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set reach [expr {round($::env(DRC_FIX_REACH) * $dbu)}]

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------
# Each marker: the signal nets in its sources, its box and its layer.
set markers {}
set names   {}
set obstructed 0
set input [open $::env(DRC_REPORT)]
foreach line [split [read $input] \n] {
    if {[string trim $line] eq "" || [regexp {^violation type: } $line]} {
        set names {}
        set obstructed 0
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend names $name
            } elseif {$source eq "obstruction:"} {
                set obstructed 1
            }
        }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                   $line -> x0 y0 x1 y1 layer_name]} {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "drc_fix: a marker of $::env(DRC_REPORT) is on layer $layer_name, which the technology lacks"
        }
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        lappend markers [list $names $box $layer $obstructed]
    } else {
        error "drc_fix: unparsed line in $::env(DRC_REPORT): $line"
    }
}
close $input

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
# The pin must leave the marker's box widened by the layer's spacing. Only x
# is free along a row, and the move is a whole count of the cell's sites.
proc clearance {pin_box box spacing toward_low} {
    lassign $box x0 y0 x1 y1
    if {$toward_low} {
        return [expr {min(0, $x0 - $spacing - [$pin_box xMax])}]
    }
    return [expr {max(0, $x1 + $spacing - [$pin_box xMin])}]
}

global_route -start_incremental
set nets  {}
set moved {}
set kept  {}
# With DRC_FIX_POWER_COLUMN set, a marker against a supply net is widened in
# x to the supply's upright wires that overlap it on its own layer or above,
# the strap over a via stack (the rails below and the straps across span
# whole rows and are left out). After the top's hold repair, B0's and A0's last
# markers were M3 shorts between hold buffers under the leg's VSS strap at
# x 45.6 to 46.2 um, where every rail's via stack puts an M3 pad; the
# buffers' pins cleared the marker's own box, so no cell moved, and routed
# again the nets came back with the same shorts. Their cells must leave the
# column (below).
proc power_column {box names layer} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    set level [$layer getRoutingLevel]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] < $level} continue
                if {[$shape getDX] > [$shape getDY]} continue
                if {[$shape xMin] > $x1 || [$shape xMax] < $x0 ||
                    [$shape yMin] > $y1 || [$shape yMax] < $y0} continue
                set x0 [expr {min($x0, [$shape xMin])}]
                set x1 [expr {max($x1, [$shape xMax])}]
            }
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

# With DRC_FIX_OBSTRUCTION_STRIP set, a marker between a net and a block
# obstruction puts strips of obstruction along the edge of that obstruction
# that the marker touches, on the marker's layer and every layer above it on
# which the block has the same obstruction and no supply shape meets the
# strip, while the nets are routed again; the strips are taken off
# before the database is written. A layer's strip is two of its minimum
# widths deep, so that it takes the layer's wide-metal spacing, and runs
# along the edge over the net's pins' box widened by DRC_FIX_REACH. On the
# A0 top, the router put a VIA56 of net15068 on the M6 track 0.096 um above
# the notch, its M5 enclosure 0.069 um from the notch's M5 obstruction,
# where the spacing table asks 0.072 um of wide metal; routed again from
# fresh global routes, the net came back with the same marker, and with a
# strip on M5 alone it came back with the same marker on M7. With the
# strips, the net's shapes keep twice their layer's width and the wide
# spacing from the notch (0.120 um on M5); in run 86's layout no other net
# had a shape that near on M5 to M7, while eight nets run on the first M2
# and M4 tracks above the notch, which the layers below the marker's keep.
proc supply_meets {layer rect} {
    lassign $rect x0 y0 x1 y1
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} { set via [$shape getTechVia] }
                    if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
                } elseif {[$shape getTechLayer] ne $layer} continue
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc obstruction_strip {box names layer reach} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    set span {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set term [$net getTermBBox]
        set span [list [expr {[$term xMin] - $reach}] [expr {[$term yMin] - $reach}] \
                       [expr {[$term xMax] + $reach}] [expr {[$term yMax] + $reach}]]
    }
    set strips {}
    if {$span eq {}} {
        return $strips
    }
    lassign $span sx0 sy0 sx1 sy1
    foreach obstruction [$block getObstructions] {
        set obox [$obstruction getBBox]
        if {[$obox getTechLayer] ne $layer || [$obstruction getInstance] ne "NULL"} continue
        if {[$obox xMin] > $x1 || [$obox xMax] < $x0 || [$obox yMin] > $y1 || [$obox yMax] < $y0} continue
        set edge [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
        foreach twin [$block getObstructions] {
            set tbox [$twin getBBox]
            if {[$twin getInstance] ne "NULL" ||
                [list [$tbox xMin] [$tbox yMin] [$tbox xMax] [$tbox yMax]] ne $edge} continue
            set tlayer [$tbox getTechLayer]
            if {[$tlayer getType] ne "ROUTING" || [$tlayer getRoutingLevel] < [$layer getRoutingLevel]} continue
            set depth [expr {2 * [$tlayer getWidth]}]
            set ox0 [expr {max([$obox xMin], $sx0)}]
            set ox1 [expr {min([$obox xMax], $sx1)}]
            set oy0 [expr {max([$obox yMin], $sy0)}]
            set oy1 [expr {min([$obox yMax], $sy1)}]
            if {$y0 >= [$obox yMax]} {
                set strip [list $ox0 [$obox yMax] $ox1 [expr {[$obox yMax] + $depth}]]
            } elseif {$y1 <= [$obox yMin]} {
                set strip [list $ox0 [expr {[$obox yMin] - $depth}] $ox1 [$obox yMin]]
            } elseif {$x0 >= [$obox xMax]} {
                set strip [list [$obox xMax] $oy0 [expr {[$obox xMax] + $depth}] $oy1]
            } elseif {$x1 <= [$obox xMin]} {
                set strip [list [expr {[$obox xMin] - $depth}] $oy0 [$obox xMin] $oy1]
            } else {
                error "drc_fix: the marker at [lrange $box 0 1] on [$layer getName] lies inside an obstruction"
            }
            if {[supply_meets $tlayer $strip]} {
                puts "drc_fix: no strip on [$tlayer getName], where a supply's shape meets it"
                continue
            }
            lappend strips [odb::dbObstruction_create $block $tlayer {*}$strip]
            puts [format "drc_fix: strip of obstruction on %s at x %.3f to %.3f um, y %.3f to %.3f um while routing" \
                      [$tlayer getName] {*}[lmap value [list [lindex $strip 0] [lindex $strip 2] [lindex $strip 1] [lindex $strip 3]] \
                                                { expr {$value / double($::dbu)} }]]
        }
    }
    if {![llength $strips]} {
        puts [format "drc_fix: the marker at %.3f %.3f um on %s meets no obstruction of the block, so it gets no strip" \
                  [expr {[lindex $box 0] / double($::dbu)}] [expr {[lindex $box 1] / double($::dbu)}] [$layer getName]]
    }
    return $strips
}
set strips {}

foreach marker $markers {
    lassign $marker names box layer obstructed
    if {$obstructed && [info exists ::env(DRC_FIX_OBSTRUCTION_STRIP)] && $::env(DRC_FIX_OBSTRUCTION_STRIP)} {
        lappend strips {*}[obstruction_strip $box $names $layer $reach]
    }
    set column 0
    if {[info exists ::env(DRC_FIX_POWER_COLUMN)] && $::env(DRC_FIX_POWER_COLUMN)} {
        set widened [power_column $box $names $layer]
        if {$widened ne $box} {
            set column 1
            puts [format "drc_fix: marker on %s at %.3f %.3f um widened to x %.3f to %.3f um by its supply's column" \
                      [$layer getName] [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] \
                      [expr {[lindex $widened 0] / double($dbu)}] [expr {[lindex $widened 2] / double($dbu)}]]
            set box $widened
        }
    }
    lassign $box x0 y0 x1 y1
    set spacing [$layer getSpacing]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "drc_fix: the marker report names net $name, which the design lacks"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            set pin_box [$iterm getBBox]
            if {[$pin_box xMin] - $reach > $x1 || [$pin_box xMax] + $reach < $x0 ||
                [$pin_box yMin] - $reach > $y1 || [$pin_box yMax] + $reach < $y0} continue
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ni {PLACED}} continue
            if {$inst in $moved} continue

            # Out of a supply's column the whole cell moves: on A0's top two
            # buffers whose pins had just left the column kept their net's
            # short to the column's M3 pads, reached from the tracks beside it.
            set subject [expr {$column ? [$inst getBBox] : $pin_box}]
            set toward_low [expr {[$subject xMin] + [$subject xMax] < $x0 + $x1}]
            set needed [clearance $subject $box $spacing $toward_low]
            if {$needed == 0} {
                puts [format "drc_fix: %s stays, its %s of %s already clears %s by its spacing" \
                          [$inst getName] [expr {$column ? "cell" : "pin"}] $name [$layer getName]]
                continue
            }
            set site [[$inst getMaster] getSite]
            set width [expr {$site eq "NULL" ? 1 : [$site getWidth]}]
            set step [expr {($needed < 0 ? -1 : 1) * ((abs($needed) + $width - 1) / $width) * $width}]

            lassign [$inst getLocation] ix iy
            $inst setLocation [expr {$ix + $step}] $iy
            puts [format "drc_fix: %s moved %.3f um, its %s of %s %.3f um clear of the %s marker and spacing" \
                      [$inst getName] [expr {$step / double($dbu)}] [expr {$column ? "cell" : "pin"}] $name \
                      [expr {abs($step - $needed) / double($dbu)}] [$layer getName]]
            lappend moved $inst
            lappend kept [list $iterm $box $spacing $toward_low $column]
        }
    }
}
if {![llength $nets]} {
    error "drc_fix: $::env(DRC_REPORT) names no signal net"
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Legalized itself, a moved cell goes back to the site that it left, the
# nearest free one. So the moved cells keep their new sites and the cells
# that they now overlap make room; every other cell is locked meanwhile.
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set neighbours {}
foreach inst [$block getInsts] {
    if {$inst in $moved} continue
    set box [$inst getBBox]
    foreach other $moved {
        if {![overlaps $box [$other getBBox]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} {
            error "drc_fix: [$other getName] would overlap [$inst getName],\
                   which is [string tolower [$inst getPlacementStatus]]"
        }
        dict set neighbours $inst [$inst getLocation]
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $neighbours $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

foreach item $kept {
    lassign $item iterm box spacing toward_low column
    set subject [expr {$column ? [[$iterm getInst] getBBox] : [$iterm getBBox]}]
    if {[clearance $subject $box $spacing $toward_low] != 0} {
        error "drc_fix: legalization put [[$iterm getInst] getName] back within the marker's spacing"
    }
}
dict for {inst location} $neighbours {
    if {[$inst getLocation] ne $location} {
        lappend moved $inst
    }
}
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
foreach strip $strips { odb::dbObstruction_destroy $strip }
write_db $::env(OUTPUT)
