# ==============================================================================
# hold_buffer.tcl   Delay buffers at the slices' boundary, placed and routed
# ==============================================================================
# Usage: INPUT=db OUTPUT=db LOAD=load.tcl BUFFERS=list BUFFER_CELL=cell
#        THREADS=n [ROUTE_END_ITER=n] openroad hold_buffer.tcl
#
# Each line of BUFFERS (flow/spurix_cls/hold_buffer_list.tcl) names a pin, a
# slice's input or a data input of one of the top's registers, and a count:
# that many buffers are put in a chain between the pin and the net that
# drives it, so that they delay that pin's input alone, each placed at the pin and then legalized with every other cell
# locked. The nets whose pins changed are routed again
# (flow/common/eco_reroute.tcl); every other wire stays.

source $::env(LOAD)
set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir
source flow/common/eco_reroute.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell $::env(BUFFER_CELL)
if {![llength [get_lib_cells -quiet */$cell]]} {
    error "hold_buffer: no library cell $cell"
}

set entries {}
set file [open $::env(BUFFERS)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]]} {
        error "hold_buffer: line not understood: $line"
    }
    lappend entries [lrange $line 0 1]
}
close $file

set before [eco_snapshot]
global_route -start_incremental
set made 0
foreach entry $entries {
    lassign $entry pin_name count
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        # The database escapes the brackets of the slices' names.
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "hold_buffer: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "hold_buffer: no pin $pin_name"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set i 0} {$i < $count} {incr i} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "hold_buffer: $pin_name has no net"
        }
        set sta_pin [sta::find_pin [string map {\\ {}} $pin_name]]
        if {$sta_pin eq "NULL"} {
            set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        }
        set name flat_hold_[incr made]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $sta_pin \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        puts "hold_buffer: $name ($cell) in front of $pin_name"
    }
}
global_connect
puts "hold_buffer: $made buffers before [llength $entries] pins"
eco_reroute $before $report_dir
write_db $::env(OUTPUT)
