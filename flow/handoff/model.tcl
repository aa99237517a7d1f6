# ==============================================================================
# model.tcl                               Top Liberty view at one corner
# ==============================================================================

# The view is written from the resolved func constraints less the clock
# ports' driving cells, because write_timing_model counts a clock port's
# driver into every arc.
set resolved [open $::env(RESOLVED_SDC)]
set lines [split [read $resolved] \n]
close $resolved

set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
        lappend clock_ports $port
    }
}
set kept {}
set undriven {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        lappend undriven $port
        continue
    }
    lappend kept $line
}
if {![llength $clock_ports] || [lsort $undriven] ne [lsort $clock_ports]} {
    error "$::env(RESOLVED_SDC): clock ports {$clock_ports}, driving cells taken off {$undriven}"
}

set corner $::env(CORNERS)
set ::env(SDC) $::env(WORK)/model_$corner.sdc
set model_sdc [open $::env(SDC) w]
puts -nonewline $model_sdc [join $kept \n]
close $model_sdc

source flow/handoff/open.tcl
# mean_clock_arrival, which the resolved constraints do not define.
source /opt/signoff/sdc.tcl

# The clock latency that the model's arcs already count, as the mean clock
# arrival of the top's own registers (the slices' are balanced to it), goes
# beside the view in the slice's latency format: corner, clock, ps.
set latency_file [file rootname $::env(OUTPUT)]_latency.txt
set latency [open $latency_file w]
foreach port $clock_ports {
    set mean [mean_clock_arrival $port]
    if {$mean <= 0} {
        error "clock $port has no propagated arrival at the top's registers"
    }
    puts $latency [format "%s %s %.1f" $corner $port $mean]
    puts [format "latency %s at %s: %.1f ps" $port $corner $mean]
}
close $latency

write_timing_model -library_name spurix_cls_$corner -cell_name spurix_cls $::env(OUTPUT)

# The model's setup, hold and clock-to-output arcs count the clock latency
# from the clock pins, and its clock tree path arcs give that latency again,
# which a timer such as OpenSTA adds to the pin's arrival. They are taken
# out, as from the slice's views.
set model [open $::env(OUTPUT)]
set lines [split [read $model] \n]
close $model
set kept {}
set removed 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] ne "timing() \{"} {
        lappend kept $line
        continue
    }
    set group [list $line]
    set depth 1
    while {$depth > 0} {
        incr index
        if {$index >= [llength $lines]} {
            error "$::env(OUTPUT): a timing group is not closed"
        }
        set inner [lindex $lines $index]
        lappend group $inner
        incr depth [expr {[regexp -all {\{} $inner] - [regexp -all {\}} $inner]}]
    }
    if {[regexp {timing_type : (max|min)_clock_tree_path} [join $group \n]]} {
        incr removed
    } else {
        lappend kept {*}$group
    }
}
if {$removed == 0} {
    error "$::env(OUTPUT): the timing model has no clock tree path arc to take out"
}
set model [open $::env(OUTPUT) w]
puts -nonewline $model [join $kept \n]
close $model
puts "timing model: $removed clock tree path arcs taken out"
puts "timing model: $corner view in $::env(OUTPUT), clock ports $clock_ports undriven"
