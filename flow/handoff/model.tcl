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
write_timing_model -library_name spurix_cls_$corner -cell_name spurix_cls $::env(OUTPUT)
puts "timing model: $corner view in $::env(OUTPUT), clock ports $clock_ports undriven"
