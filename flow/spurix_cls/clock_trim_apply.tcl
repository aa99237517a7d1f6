# ==============================================================================
# clock_trim_apply.tcl         Threshold-voltage swaps on the routed top
# ==============================================================================
# Usage: INPUT=db OUTPUT=db NETLIST=v [SWAPS=file] openroad clock_trim_apply.tcl
#
# Gives each instance named in SWAPS the flavour named beside it. A flavour
# keeps the cell's footprint and pins, so the routed wires stay as they are;
# a swap to a master of another size is refused. Writes the database and its
# netlist, for the flat sessions of clock_trim_routed.tcl.

read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set count 0
if {[info exists ::env(SWAPS)] && $::env(SWAPS) ne ""} {
    set file [open $::env(SWAPS)]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 2} {
            error "swap line not understood: $line"
        }
        lassign $line name vt
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name"
        }
        set old [$inst getMaster]
        if {![regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] "_ASAP7_75t_$vt" new_name]} {
            error "$name is a [$old getName], which has no threshold-voltage flavour"
        }
        set new [$db findMaster $new_name]
        if {$new eq "NULL"} {
            error "no master $new_name"
        }
        if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
            error "$new_name and [$old getName] differ in size"
        }
        if {$new ne $old} {
            $inst swapMaster $new
            incr count
        }
    }
    close $file
}
puts "trim apply: $count swaps"

write_db $::env(OUTPUT)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST)
