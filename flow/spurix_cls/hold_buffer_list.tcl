# ==============================================================================
# hold_buffer_list.tcl    Slice inputs that need a delay buffer, timed flat at FF
# ==============================================================================
# Usage: TOP_NETLIST=v TOP_SPEF=spef SLICE_NETLIST=v SLICE_SPEF=spef SDC=sdc
#        OUTPUT=list BELOW_PS=ps HOLD_MARGIN=ps PER_BUFFER_PS=ps
#        sta -no_init -exit flow/spurix_cls/hold_buffer_list.tcl
#
# Both levels flat at FF in func mode (checks/flat_session.tcl). Each
# endpoint inside a slice whose hold slack is under BELOW_PS is traced back
# to the slice's input pin on its worst hold path; the pin is listed with
# as many buffers as its worst endpoint's shortfall to HOLD_MARGIN needs, at
# PER_BUFFER_PS each. A buffer in front of one slice pin delays that slice's
# input alone, where the cells ahead of it may be shared by the paths into
# other slices, whose setup they carry (B0's update data reach all six
# slices from one register and inverter a bit). Lines: "PIN COUNT SLACK_PS".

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
set corner        ff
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
read_sdc $sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]

set slice_names [lmap slice $slices { get_full_name $slice }]
set below  $::env(BELOW_PS)
set margin $::env(HOLD_MARGIN)
set per    $::env(PER_BUFFER_PS)

set pins {}
foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max $below -sort_by_slack] {
    set slack [get_property $end slack]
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
puts $file "# slice inputs under $below ps of hold at FF, flat, written by flow/spurix_cls/hold_buffer_list.tcl"
set total 0
dict for {pin slack} $pins {
    set count [expr {int(ceil(($margin - $slack) / $per))}]
    puts $file [format "%s %d %.1f" [string map {\\ {}} $pin] $count $slack]
    puts [format "hold buffer list: %s %.1f ps, %d buffers" $pin $slack $count]
    incr total $count
}
close $file
puts "hold buffer list: [dict size $pins] slice inputs, $total buffers"
