# ==============================================================================
# utilization.tcl                   Slice standard-cell utilization by revision
# ==============================================================================
# Usage: ODB=slice.odb REV=a0|b0 openroad -no_init -exit utilization.tcl

read_db $::env(ODB)
if {[info exists ::env(BAD_INPUT)]} {
    source $::env(BAD_INPUT)
}

set block [ord::get_db_block]
set target    [dict get {a0 46.0 b0 53.0} $::env(REV)]
set tolerance 0.5
if {[$block getName] ne "cls_slice"} {
    error "[$block getName] is not a cls_slice database"
}

set dbu   [$block getDbUnitsPerMicron]

proc area {box} { expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu} }

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
# Macros count only where they lie over the core.
set core       [$block getCoreArea]
set macro_area 0.0
set cell_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        set macro_area [expr {$macro_area + double(max(0, $dx)) * max(0, $dy) / $dbu / $dbu}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
              && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cell_count
    }
}
if {$cell_count == 0 || $macro_area == 0} {
    error "no standard cells or no macros in $::env(ODB)"
}
set free [expr {[area $core] - $macro_area}]
if {$free <= 0} {
    error [format "macros (%.0f um2) cover the core (%.0f um2)" $macro_area [area $core]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The target is two-sided: a slice under it has an outline larger than its
# cells need.
set util [expr {100.0 * $cell_area / $free}]
set met  [expr {abs($util - $target) <= $tolerance}]
puts [format "utilization_pct %.1f" $util]
puts [format "%s utilization %.1f%% (target %.1f%% +/- %.1f), %d cells of %.0f um2 in %.0f um2 core less %.0f um2 macros" \
    [expr {$met ? "PASS" : "FAIL"}] $util $target $tolerance $cell_count $cell_area [area $core] $macro_area]
exit [expr {!$met}]
