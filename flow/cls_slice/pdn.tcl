# ==============================================================================
# pdn.tcl                                    Slice power grid, pins on M6
# ==============================================================================

read_db $::env(INPUT)

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------
# Every M6 strap is a block pin, so the top can drop onto the slice from M7
# anywhere along it. M5 straps stand at half the stock pitch: the rails
# between them carry most of the drop, and the slice has 1% to spend.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAMs' supplies are M4 stripes across the whole macro. M5 straps over
# each macro join them to the M6 straps above. The offset keeps the last pair
# inside the narrowest macro (8.36 um), clear of the pin edge.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram_256x64} \
    -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Rows off the grid
# ------------------------------------------------------------------------------
# The core grid stops short of each macro's halo, so the last row below or
# above a macro keeps an M1 rail that a via reaches only where no macro stands
# over it. A cell there draws its current along tens of microns of rail: B0's
# sign-off run 67 read its worst VDD drop (1.031%) at a clock buffer 15 um from
# the nearest via on such a rail, and A0's run 65 read its two worst rows
# there. Every stretch of row whose rails lie farther than one M5 pitch
# (2.7 um, twice the grid's own spacing) from a via gets a hard blockage, so
# no cell is placed on it.
set ::unfed_reach_um 2.7
proc unfed_row_blockages {block} {
    set dbu [$block getDbUnitsPerMicron]
    # Rail segments on M1, and the M3 landings of the grid's via stacks, by net
    set rails {}
    set landings {}
    foreach net {VDD VSS} {
        foreach sw [[$block findNet $net] getSWires] {
            foreach b [$sw getWires] {
                if {[$b isVia]} continue
                set layer [[$b getTechLayer] getName]
                set yc [expr {([$b yMin] + [$b yMax]) / 2}]
                if {$layer eq "M1" && [$b getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails [list $yc [$b xMin] [$b xMax]]
                } elseif {$layer eq "M3"} {
                    dict lappend landings $yc [expr {([$b xMin] + [$b xMax]) / 2}]
                }
            }
        }
    }
    # Fed stretches: within reach of a via landing on the rail itself
    set reach [expr {round($::unfed_reach_um * $dbu)}]
    set fed {}
    foreach r $rails {
        lassign $r yc x0 x1
        if {![dict exists $landings $yc]} continue
        foreach x [dict get $landings $yc] {
            if {$x < $x0 || $x > $x1} continue
            dict lappend fed $yc [list [expr {max($x0, $x - $reach)}] [expr {min($x1, $x + $reach)}]]
        }
    }
    set count 0
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rx0 [$box xMin]; set rx1 [$box xMax]
        # uncovered x intervals of either rail
        set gaps {}
        foreach y [list [$box yMin] [$box yMax]] {
            set segs {}
            if {[dict exists $fed $y]} { set segs [lsort -integer -index 0 [dict get $fed $y]] }
            set x $rx0
            foreach s $segs {
                lassign $s s0 s1
                if {$s1 <= $x} continue
                if {$s0 > $x} { lappend gaps [list $x [expr {min($s0, $rx1)}]] }
                set x [expr {max($x, $s1)}]
                if {$x >= $rx1} break
            }
            if {$x < $rx1} { lappend gaps [list $x $rx1] }
        }
        foreach g $gaps {
            lassign $g g0 g1
            if {$g1 <= $g0} continue
            odb::dbBlockage_create $block $g0 [$box yMin] $g1 [$box yMax]
            incr count
            set area [expr {$area + double($g1 - $g0) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
            puts [format "unfed row: x %.3f to %.3f um, y %.3f to %.3f um" [expr {double($g0)/$dbu}] [expr {double($g1)/$dbu}] [expr {double([$box yMin])/$dbu}] [expr {double([$box yMax])/$dbu}]]
        }
    }
    puts [format "unfed rows: %d blockages, %.1f um2" $count $area]
    return $count
}

unfed_row_blockages [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# Rails that reach the side edges come out as M1 and M2 pin shapes as well.
# The top joins the slice on M6 only, so each pin is rebuilt from its M6
# shapes alone.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
        odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
}

write_db $::env(OUTPUT)
