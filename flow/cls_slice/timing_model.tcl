# ==============================================================================
# timing_model.tcl                        Slice Liberty view at one corner
# ==============================================================================

source flow/common/asap7.tcl
source flow/common/parasitics.tcl
read_db $::env(INPUT)

# One corner a session. With several loaded, the fast view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
read_kit_libs $corner
apply_kit_settings

# The test pins are timed from the clock, so the view keeps their arcs for the
# top's flow. The ports are left undriven, because the model would count the
# driving cell into every arc.
set ::flow_test_pins_free 1
set ::flow_views_undriven 1
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc constraints/cls_slice_func.sdc

# A routed slice is extracted. Before routing the wires are estimated.
if {[info exists ::env(ROUTED)]} {
    extract_routed [file rootname $::env(OUTPUT)].spef $corner
} else {
    estimate_parasitics -placement
}

# The top balances its own registers to the mean arrival at the slice's
# registers, which the view does not state.
set latency [open [file rootname $::env(OUTPUT)]_latency.txt w]
foreach clock {clk ring_clk} {
    puts $latency [format "%s %s %.1f" $corner $clock [mean_clock_arrival $clock]]
}
close $latency
write_timing_model -library_name cls_slice_$corner -cell_name cls_slice $::env(OUTPUT)

# The model's setup and hold arcs already count the slice's clock latency
# from its clock pins, and its clock tree path arcs give that latency again,
# which the timer adds on top (a hold of 196 ps at the pin then asked for
# 425 ps). The tree path arcs are taken out, and the latency goes beside the
# view for the top's tree instead.
set model [open $::env(OUTPUT)]
set text [read $model]
close $model
set kept {}
set removed 0
set lines [split $text \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq "timing() \{"} {
        set group [list $line]
        set depth 1
        while {$depth > 0} {
            incr index
            set inner [lindex $lines $index]
            lappend group $inner
            incr depth [expr {[regexp -all {\{} $inner] - [regexp -all {\}} $inner]}]
        }
        if {[regexp {timing_type : (max|min)_clock_tree_path} [join $group \n]]} {
            incr removed
            continue
        }
        lappend kept {*}$group
        continue
    }
    lappend kept $line
}
if {$removed == 0} {
    error "the timing model has no clock tree path arc to take out"
}
set model [open $::env(OUTPUT) w]
puts -nonewline $model [join $kept \n]
close $model
puts "timing model: $removed clock tree path arcs taken out"
puts "timing model: $corner view in $::env(OUTPUT)"
