# ==============================================================================
# hold_buffer_list.tcl   Pins at the slices' boundary that need a delay buffer
# ==============================================================================
# Usage: TOP_NETLIST=v TOP_SPEF=spef SLICE_NETLIST=v SLICE_SPEF=spef SDC=sdc
#        OUTPUT=list BELOW_PS=ps HOLD_MARGIN=ps PER_BUFFER_PS=ps [MODE=func]
#        [CORNER=ff] [PORT_BELOW_PS=ps]
#        sta -no_init -exit flow/spurix_cls/hold_buffer_list.tcl
#
# Both levels flat at one corner in one mode (checks/flat_session.tcl),
# against the mode's constraints as sign-off resolves them at that corner (an
# effective SDC from flow/spurix_cls/effective_sdc.tcl, read in its units).
# Each
# endpoint inside a slice whose hold slack is under BELOW_PS is traced back
# to the slice's input pin on its worst hold path; the pin is listed with
# as many buffers as its worst endpoint's shortfall to HOLD_MARGIN needs, at
# PER_BUFFER_PS each. A buffer in front of one slice pin delays that slice's
# input alone, where the cells ahead of it may be shared by the paths into
# other slices, whose setup they carry (B0's update data reach all six
# slices from one register and inverter a bit). An endpoint of the top's
# own whose worst path starts inside a slice is listed itself, its data pin,
# since neither its launching register nor, often, that register's clock
# is the top's to swap: on A0, u_result_return/received_result[1] reads
# -11.1 ps at SS from slice 0's rs_tag[1] through one R buffer, and the
# faster capture clock buffers that would mend it cost setup at
# g_port[1].u_key_port/head_table[13], 2.6 ps left. An endpoint whose worst path
# starts at one of the top's ports is listed under PORT_BELOW_PS (default
# BELOW_PS): such a path has no launching register or clock on the top's
# side for the close stage's swaps, and its budget counts from the register
# nearest the mean clock arrival, which moves with the layout's last changes
# (B0: scan_in[2] into slice 0 read +1.2 ps on the balance stage's database
# and -0.5 ps after this stage and the close stage's first swaps, as that
# register changed). Lines: "PIN COUNT SLACK_PS".

proc fail {message} {
    puts "FAIL hold buffer list: $message"
    exit 1
}
proc show {text {limit 20}} {
    foreach line [lrange [split [string trimright $text] "\n"] 0 [expr {$limit - 1}]] {
        puts "  $line"
    }
}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC OUTPUT BELOW_PS HOLD_MARGIN PER_BUFFER_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner        [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "ff"}]
if {$corner ni {ss ff}} {
    fail "CORNER must be ss or ff"
}
set mode          [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
set top_netlist   $::env(TOP_NETLIST)
set top_spef      $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef    $::env(SLICE_SPEF)
set sdc           $::env(SDC)

source checks/flat_session.tcl
set missing [loaded_unannotated $drivers]
if {[llength $missing]} {
    show [join $missing "\n"]
    fail "loaded drivers lack parasitics"
}
set ::clock_tree_built 1
if {[file tail $sdc] eq "effective.sdc"} {
    set_cmd_units -time ns -capacitance fF -resistance kohm
}
read_sdc $sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]

set slice_names [lmap slice $slices { get_full_name $slice }]
set below  $::env(BELOW_PS)
set margin $::env(HOLD_MARGIN)
set per    $::env(PER_BUFFER_PS)
set port_below [expr {[info exists ::env(PORT_BELOW_PS)] && $::env(PORT_BELOW_PS) ne "" ?
                      $::env(PORT_BELOW_PS) : $below}]

set pins {}
foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max [expr {max($below, $port_below)}] -sort_by_slack] {
    set slack [get_property $end slack]
    set from_port [[get_property $end startpoint] is_top_level_port]
    if {$slack >= ($from_port ? $port_below : $below)} continue
    # The top's net that reaches the first point inside a slice holds the
    # slice's input pin.
    set entry ""
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set slice [string range $name 0 [expr {[string first / $name] - 1}]]
        if {$slice ni $slice_names} {
            set previous $pin
            continue
        }
        if {$previous ne ""} {
            foreach other [get_pins -quiet -of_objects [get_nets -of_objects $previous]] {
                set other_name [get_full_name $other]
                if {[string first $slice/ $other_name] == 0
                    && [string first / $other_name [string length $slice/]] < 0} {
                    set entry $other_name
                }
            }
        }
        break
    }
    # A path from inside a slice to one of the top's registers: the
    # register's data pin.
    set end_pin  [get_property $end endpoint]
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name [get_property $end startpoint]]
    set end_slice   [string range $end_name 0 [expr {[string first / $end_name] - 1}]]
    set start_slice [string range $start_name 0 [expr {[string first / $start_name] - 1}]]
    if {$entry eq "" && $start_slice in $slice_names && $end_slice ni $slice_names
        && ![$end_pin is_top_level_port]} {
        set entry $end_name
    }
    if {$entry eq ""} {
        if {[info exists ::env(DEBUG)]} {
            puts "DBG [get_full_name [get_property $end endpoint]] [get_property $end slack]: [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]"
        }
        continue
    }
    if {![dict exists $pins $entry] || $slack < [dict get $pins $entry]} {
        dict set pins $entry $slack
    }
}
set file [open $::env(OUTPUT) w]
puts $file "# pins at the slices' boundary under $below ps of hold at [string toupper $corner] in $mode mode, flat, written by flow/spurix_cls/hold_buffer_list.tcl"
set total 0
dict for {pin slack} $pins {
    set count [expr {int(ceil(($margin - $slack) / $per))}]
    puts $file [format "%s %d %.1f" [string map {\\ {}} $pin] $count $slack]
    puts [format "hold buffer list: %s %s %s %.1f ps, %d buffers" $mode $corner $pin $slack $count]
    incr total $count
}
close $file
puts "hold buffer list: $mode $corner [dict size $pins] pins, $total buffers"
