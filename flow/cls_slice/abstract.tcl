# ==============================================================================
# abstract.tcl                              Slice abstract LEF for the top
# ==============================================================================

read_db $::env(INPUT)

# Every layer that the slice uses is blocked over the whole outline, so the
# top routes over it on M7 only. The supply pins are the M6 straps.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

# The writer blocks the bounding box of each layer's shapes, which ends at the
# highest shape: 199.823 um on the placed slice and 199.967 um on the routed
# one, against a 200 um outline. The top is floorplanned with the placed
# slice's abstract and signed off against the routed one's, so sign-off's
# macro check found the two differing on 12 layers. Each blockage is widened
# to the whole outline, which makes both abstracts' blockages the same and
# also keeps the top's wires off the strip above the highest shape.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set outline [format "RECT 0 0 %s %s ;" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set file [open $::env(OUTPUT)]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obs 0
set widened 0
foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
        set in_obs 0
    } elseif {$in_obs && $word eq "RECT"} {
        regexp {^(\s*)} $line -> indent
        set line "$indent$outline"
        incr widened
    } elseif {$in_obs && $word ni {LAYER ""}} {
        error "abstract: unexpected line in the blockages of $::env(OUTPUT): $line"
    }
    lappend kept $line
}
if {$widened == 0} {
    error "abstract: $::env(OUTPUT) has no blockage to widen"
}
set file [open $::env(OUTPUT) w]
puts -nonewline $file [join $kept \n]
close $file
puts "abstract: $widened blockages widened to the outline, $outline"
