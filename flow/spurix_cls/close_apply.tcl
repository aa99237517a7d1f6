# ==============================================================================
# close_apply.tcl           Threshold-voltage swaps named as the timer names them
# ==============================================================================
# Usage: INPUT=db OUTPUT=db NETLIST=v [SWAPS=file] openroad close_apply.tcl
#
# As flow/spurix_cls/clock_trim_apply.tcl, for the close stage's swaps, which
# the flat sessions name as the netlist's escaped identifiers read back: with
# no backslash. The database keeps a backslash before some brackets and
# dividers, according to the tool that made the instance (the tree builder
# escapes its dividers, synthesis does not), so each name is looked up with
# every backslash taken out. A name that matches no instance, or two, fails
# the run. A flavour keeps the cell's footprint and pins, so the routed
# wires stay as they are; a swap to a master of another size is refused.

read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set by_name {}
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[dict exists $by_name $plain]} {
        dict set by_name $plain ""
    } else {
        dict set by_name $plain $inst
    }
}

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
        set plain [string map {\\ {}} $name]
        if {![dict exists $by_name $plain]} {
            error "no instance $name"
        }
        set inst [dict get $by_name $plain]
        if {$inst eq ""} {
            error "more than one instance is named $plain without backslashes"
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
puts "close apply: $count swaps"

write_db $::env(OUTPUT)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST)
