# ==============================================================================
# flat_restore.tcl     Setup at SS given back where the flat hold swaps took it
# ==============================================================================
# Usage: TOP_NETLIST=v TOP_SPEF=spef SLICE_NETLIST=v SLICE_SPEF=spef SDC=effective.sdc
#        ORIGINS=file SWAPS=out SETUP_MARGIN=ps
#        sta -no_init -exit flow/spurix_cls/flat_restore.tcl
#
# The flat hold repair (flat_repair.tcl) guards setup at SS from one table
# written before its FF sessions, less a multiple of the hold it gains; a
# launching register, its clock or a cell shared by paths to several slices
# costs more at SS than that allows. On B0 (flow before this script) the
# swaps on u_update_front/up_data[32] and its hold buffer, made for hold into
# slice 0 at FF, left its path into slice 5 at -17.7 ps at SS flat.
#
# This session times both levels flat at SS in func mode. Each endpoint
# under SETUP_MARGIN has the instances on its worst setup path that the
# repair swapped (ORIGINS lists them with their flavours before the repair)
# taken back one flavour at a time toward where they were: data cells and
# the launching register's clock buffers toward faster, the capturing
# register's clock buffers toward slower. A step stays if the endpoint's
# setup rises. The steps are written to SWAPS as "instance flavour" lines for
# flow/spurix_cls/close_apply.tcl; the hold that they give back is judged by
# the close stage's verdict.

proc fail {message} {
    puts "FAIL flat restore: $message"
    exit 1
}
proc show {text {limit 20}} {
    foreach line [lrange [split [string trimright $text] "\n"] 0 [expr {$limit - 1}]] {
        puts "  $line"
    }
}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC ORIGINS SWAPS SETUP_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner        ss
set top_netlist   $::env(TOP_NETLIST)
set top_spef      $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef    $::env(SLICE_SPEF)
set sdc           $::env(SDC)
set margin        $::env(SETUP_MARGIN)

source checks/flat_session.tcl
set missing [loaded_unannotated $drivers]
if {[llength $missing]} {
    show [join $missing "\n"]
    fail "loaded drivers lack parasitics"
}
set ::clock_tree_built 1
# An effective SDC (flow/spurix_cls/effective_sdc.tcl) is written in ns, fF
# and kohm, where the kit's units are ps.
if {[file tail $sdc] eq "effective.sdc"} {
    set_cmd_units -time ns -capacitance fF -resistance kohm
}
read_sdc $sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# The repair's instances and the flavours that they had before it.
set origins {}
set file [open $::env(ORIGINS)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2} {
        fail "origins line not understood: $line"
    }
    lassign $line name vt
    if {![dict exists $origins $name]} {
        dict set origins $name $vt
    }
}
close $file
puts "flat restore: [dict size $origins] instances swapped by the repair"

proc db_name {name} {
    string map {\\ {}} $name
}
set order {R L SL}
proc flavour_of {cell} {
    regexp {_ASAP7_75t_(L|R|SL)$} [get_property [get_lib_cells -of_objects $cell] name] -> vt
    return $vt
}
# The twin one step from the present flavour toward the original, or "".
proc toward_origin {cell} {
    set name [db_name [get_full_name $cell]]
    if {![dict exists $::origins $name]} {
        return ""
    }
    set now [lsearch $::order [flavour_of $cell]]
    set was [lsearch $::order [dict get $::origins $name]]
    if {$now == $was} {
        return ""
    }
    set next [lindex $::order [expr {$now < $was ? $now + 1 : $now - 1}]]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$next" target
    set cells [get_lib_cells -quiet */$target]
    if {![llength $cells]} {
        return ""
    }
    return [lindex $cells 0]
}
proc setup_slack {endpoint} {
    set ends [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "no setup path to [get_full_name $endpoint]"
    }
    return [get_property [lindex $ends 0] slack]
}
# The clock buffers ahead of a register, up to its clock gate.
proc clock_buffers {register} {
    set found {}
    set pin [get_pins -of_objects $register -filter "is_clock"]
    for {set depth 0} {$depth < 3 && [llength $pin] == 1} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1 || [$driver is_top_level_port]} break
        set cell [get_cells -of_objects $driver]
        if {![regexp {^BUF} [get_property [get_lib_cells -of_objects $cell] name]]} break
        lappend found $cell
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $found
}

puts [format "flat restore: before, worst setup %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
              -slack_max $margin -sort_by_slack]
set endpoints [lmap end $ends { get_property $end endpoint }]
puts "flat restore: [llength $endpoints] endpoints under $margin ps of setup"
set steps {}
foreach endpoint $endpoints {
    set end [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1] 0]
    if {[get_property $end slack] >= $margin} continue
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        lappend cells [get_cells -of_objects $pin]
    }
    set start [get_cells -quiet -of_objects [get_property $end startpoint]]
    if {[llength $start] == 1} {
        lappend cells {*}[clock_buffers $start]
    }
    set capture [get_cells -quiet -of_objects $endpoint]
    if {[llength $capture] == 1} {
        lappend cells {*}[clock_buffers $capture]
    }
    set slack [setup_slack $endpoint]
    foreach cell $cells {
        if {$slack >= $margin} break
        while {[set twin [toward_origin $cell]] ne ""} {
            set was [get_lib_cells -of_objects $cell]
            replace_cell $cell $twin
            set after [setup_slack $endpoint]
            if {$after <= $slack + 0.05} {
                replace_cell $cell $was
                break
            }
            puts [format "flat restore: setup %s %.1f ps: %s %s -> %s, %.1f ps after" [get_full_name $endpoint] \
                      $slack [get_full_name $cell] [get_property $was name] [get_property $twin name] $after]
            dict set steps [db_name [get_full_name $cell]] [flavour_of $cell]
            set slack $after
            if {$slack >= $margin} break
        }
    }
}
puts [format "flat restore: after, worst setup %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
set file [open $::env(SWAPS) w]
puts $file "# flavours given back for setup at SS, flat, written by flow/spurix_cls/flat_restore.tcl"
dict for {name vt} $steps {
    puts $file [list $name $vt]
}
close $file
puts "flat restore: [dict size $steps] instances stepped back"
