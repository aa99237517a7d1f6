# ==============================================================================
# flat_repair.tcl       Hold repaired on the flat netlist, by threshold swaps
# ==============================================================================
# Usage: MODE=func|shift CORNER=ss|ff TOP_NETLIST=v TOP_SPEF=spef
#        SLICE_NETLIST=v SLICE_SPEF=spef SDC=effective.sdc SWAPS=out
#        HOLD_MARGIN=ps SETUP_MARGIN=ps [SETUP_TABLE=file] [WRITE_SETUP_TABLE=file]
#        [GUARD_FACTOR=2.0]
#        sta -no_init -exit flow/spurix_cls/flat_repair.tcl
#
# The top's repairs time the paths into and out of the slices with the
# slices' timing views, and those read more hold on some of them than the
# flat netlist does: the views' checks are scalars for one clock edge and one
# input slew. Sign-off's flat timing reads both levels' netlists and
# extractions in one session a corner, and so does this stage, as the clock
# balance check and the routed clock trim do (checks/flat_session.tcl).
#
# Each endpoint under HOLD_MARGIN has the top's cells on its worst hold path,
# from its startpoint on and the launching register last, tried in turn for
# their slower twin (SL to L to R, same size and pins), as the
# threshold-voltage stage does with the views (flow/common/vt_swap.tcl). On
# B0's top, the path from u_update_front/up_data[4] into slice 0 had only an
# R inverter and an R hold buffer on the top's side, and its SL register
# (run 90, -11.0 ps at FF), and with the register at R the path still
# missed by 1.7 ps. An endpoint still under the margin then has the clock
# buffers ahead of its launching register (up to three, below the first
# clock gate) tried for their slower twins, which launch it later (below),
# and then those ahead of its capturing register for their faster twins,
# which capture it earlier: on A0, once the balance stage had clocked the
# top's registers later, the path from g_slice[0].u_slice/rs_tag[1] to
# u_result_return/received_result[1] read -11.1 ps at SS flat, with an R
# hold buffer alone on the top's side. Cells inside the slices and clock
# gates are left alone: the slices are signed off as they are. A swap stays if the
# endpoint's hold slack rises and the setup guard holds, and is undone
# otherwise. The guard is setup slack at SS in func mode (setup_left below):
# in an SS session of func mode the session's own; in any other session the
# one that SETUP_TABLE lists (written by an SS func session with
# WRITE_SETUP_TABLE), less GUARD_FACTOR times the hold slack that the swaps
# on the endpoint's path gained, since a stage's delay grows more at SS than
# at FF (about twice for a buffer; more for a register's clock-to-output).
# A swap keeps every wire, so the extraction stands. The swaps are written
# to SWAPS as "instance flavour" lines for flow/spurix_cls/close_apply.tcl.

proc fail {message} {
    puts "FAIL flat repair $::mode $::corner: $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc show {text {limit 20}} {
    foreach line [lrange [split [string trimright $text] "\n"] 0 [expr {$limit - 1}]] {
        puts "  $line"
    }
}

foreach name {MODE CORNER TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC SWAPS HOLD_MARGIN SETUP_MARGIN} {
    if {[setting $name ""] eq ""} {
        puts "FAIL flat repair: $name is not set"
        exit 1
    }
}
set mode          $::env(MODE)
set corner        $::env(CORNER)
set top_netlist   $::env(TOP_NETLIST)
set top_spef      $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef    $::env(SLICE_SPEF)
set sdc           $::env(SDC)
set hold_margin   $::env(HOLD_MARGIN)
set setup_margin  $::env(SETUP_MARGIN)
set own_setup     [expr {$corner eq "ss" && $mode eq "func"}]
# How many times the hold gained at FF a swap is taken to cost setup at SS.
set guard_factor  [setting GUARD_FACTOR 2.0]
if {$mode ni {func shift} || $corner ni {ss ff}} {
    fail "MODE must be func or shift and CORNER ss or ff"
}
if {!$own_setup && [setting SETUP_TABLE ""] eq ""} {
    fail "SETUP_TABLE is needed outside an SS session of func mode"
}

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

# ------------------------------------------------------------------------------
# The top's own cells
# ------------------------------------------------------------------------------
set slice_names [lmap slice $slices { get_full_name $slice }]
proc in_slice {name} {
    foreach slice $::slice_names {
        if {[string equal -length [string length $slice/] $slice/ $name]} {
            return 1
        }
    }
    return 0
}
# The name that the database gives an instance of the top: the timer escapes
# brackets and dividers that the flat netlist's names hold.
proc db_name {name} {
    string map {\\ {}} $name
}

proc pin_names {cell} {
    lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]
}
# The slower twin of a library cell (SL to L to R), of the same footprint and
# pins, or "" where there is none.
proc slower_twin {cell} {
    set name [get_property $cell name]
    if {![dict exists $::twins $name]} {
        dict set ::twins $name [find_slower_twin $cell $name]
    }
    dict get $::twins $name
}
set twins {}
proc find_slower_twin {cell name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt]} {
        return ""
    }
    set next [dict get {SL L L R} $vt]
    set twins [get_lib_cells -quiet */${base}_ASAP7_75t_$next]
    if {![llength $twins]} {
        return ""
    }
    set twin [lindex $twins 0]
    if {[get_property $twin area] != [get_property $cell area] || [pin_names $twin] ne [pin_names $cell]} {
        return ""
    }
    return $twin
}
# The pins whose setup slack guards a swap: a cell's outputs, and a
# register's data and scan inputs.
proc guarded_pins {cell} {
    set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[regexp {^(DFF|SDF)} [get_property [get_lib_cells -of_objects $cell] name]]} {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin name] in {D SI}} {
                lappend pins $pin
            }
        }
    }
    return $pins
}
proc flavour {cell} {
    regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell name] -> vt
    return $vt
}

# ------------------------------------------------------------------------------
# Setup guard
# ------------------------------------------------------------------------------
# Setup slack (ps) at the output of each of the top's cells on a hold path
# under the margin is what the guard needs; an SS func session writes it for
# every output pin of the top's combinational cells.
set setup_table {}
if {$own_setup && [setting WRITE_SETUP_TABLE ""] ne ""} {
    set table [open $::env(WRITE_SETUP_TABLE) w]
    puts $table "# setup slack (ps) at SS in func mode at the top's cell outputs, written by flow/spurix_cls/flat_repair.tcl"
    set count 0
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[in_slice $name] || [get_property $cell is_hierarchical]} continue
        set lib [get_lib_cells -quiet -of_objects $cell]
        if {$lib eq "" || [slower_twin $lib] eq ""} continue
        foreach pin [guarded_pins $cell] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e5} {
                puts $table [format "%s %.2f" [db_name [get_full_name $pin]] $slack]
                incr count
            }
        }
    }
    close $table
    puts "flat repair $mode $corner: setup slack of $count pins written"
}
if {!$own_setup} {
    set file [open $::env(SETUP_TABLE)]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 2} {
            fail "setup table line not understood: $line"
        }
        dict set setup_table [lindex $line 0] [lindex $line 1]
    }
    close $file
    if {![dict size $setup_table]} {
        fail "the setup table $::env(SETUP_TABLE) lists no pin"
    }
}

# Setup slack at SS in func mode that the guard allows for a cell after the
# swaps on its path have gained the hold slack gained: at its output, less
# twice the gain, and for a register also at its data inputs, less the
# 15 ps by which a slower register's setup time may grow.
proc setup_left {cell gained} {
    set left 1e9
    foreach pin [guarded_pins $cell] {
        if {$::own_setup} {
            set slack [get_property $pin slack_max]
        } else {
            set name [db_name [get_full_name $pin]]
            if {![dict exists $::setup_table $name]} {
                return -1e9
            }
            set slack [dict get $::setup_table $name]
        }
        if {[get_property $pin direction] eq "output"} {
            set slack [expr {$slack - ($::own_setup ? 0.0 : $::guard_factor * $gained)}]
        } else {
            set slack [expr {$slack - 15.0}]
        }
        set left [expr {min($left, $slack)}]
    }
    return $left
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
proc hold_slack {endpoint} {
    set ends [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "no hold path to [get_full_name $endpoint]"
    }
    return [get_property [lindex $ends 0] slack]
}

# The faster twin of a library cell (R to L to SL), of the same footprint
# and pins, or "" where there is none.
proc faster_twin {cell} {
    set name [get_property $cell name]
    if {![dict exists $::faster $name]} {
        set twin ""
        if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} {
            set cells [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get {R L L SL} $vt]]
            if {[llength $cells] && [get_property [lindex $cells 0] area] == [get_property $cell area]
                && [pin_names [lindex $cells 0]] eq [pin_names $cell]} {
                set twin [lindex $cells 0]
            }
        }
        dict set ::faster $name $twin
    }
    dict get $::faster $name
}
set faster {}
# Setup slack at SS in func mode that the guard allows at a register's data
# and scan inputs once its clock comes earlier by what the swap gained here,
# counted twice as at SS.
proc capture_setup_left {register gained} {
    set left 1e9
    foreach pin [guarded_pins $register] {
        if {[get_property $pin direction] eq "output"} continue
        if {$::own_setup} {
            set slack [get_property $pin slack_max]
        } else {
            set name [db_name [get_full_name $pin]]
            if {![dict exists $::setup_table $name]} {
                return -1e9
            }
            set slack [expr {[dict get $::setup_table $name] - $::guard_factor * $gained}]
        }
        if {$slack < $left} {
            set ::guard_pin [get_full_name $pin]
        }
        set left [expr {min($left, $slack)}]
    }
    return $left
}
# Hold slack at the endpoints that registers launch to.
proc fanout_holds {registers} {
    set outputs {}
    foreach register $registers {
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
            lappend outputs $pin
        }
    }
    set slacks {}
    if {![llength $outputs]} {
        return $slacks
    }
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            dict set slacks [get_full_name $pin] [get_property [lindex $ends 0] slack]
        }
    }
    return $slacks
}

# The clock buffers that drive a register of the top, nearest first, up to
# the first cell of another kind (a clock gate) and at most three.
proc clock_stages {register} {
    set stages {}
    set pin [get_pins -of_objects $register -filter "is_clock"]
    for {set depth 0} {$depth < 3 && [llength $pin] == 1} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1 || [$driver is_top_level_port]} break
        set cell [get_cells -of_objects $driver]
        if {[in_slice [get_full_name $cell]]
            || ![regexp {^BUF} [get_property [get_lib_cells -of_objects $cell] name]]} break
        lappend stages $cell
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $stages
}
# The registers that a clock buffer drives, through buffers.
proc clocked_registers {cell} {
    set found {}
    set cells [list $cell]
    while {[llength $cells]} {
        set cells [lassign $cells next]
        foreach out [get_pins -of_objects $next -filter "direction == output"] {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
                set owner [get_cells -of_objects $load]
                set lib [get_property [get_lib_cells -quiet -of_objects $owner] name]
                if {[regexp {^BUF} $lib]} {
                    lappend cells $owner
                } elseif {[regexp {^(DFF|SDF)} $lib]} {
                    lappend found $owner
                }
            }
        }
    }
    return $found
}
# Hold slack at the data and scan inputs of registers.
proc input_holds {registers} {
    set slacks {}
    foreach register $registers {
        foreach pin [get_pins -of_objects $register -filter "direction == input"] {
            if {[get_property $pin name] ni {D SI}} continue
            set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends]} {
                dict set slacks [get_full_name $pin] [get_property [lindex $ends 0] slack]
            }
        }
    }
    return $slacks
}

# Each swap is kept by instance, with the flavour that the instance had
# before this session's first swap of it, for the restore session
# (flow/spurix_cls/flat_restore.tcl).
set swaps {}
set origins {}
# A clock swap tried and undone, with what refused it, for the log.
proc refused {side endpoint stage twin gained setup hold_at} {
    lassign $setup left at
    set reason [format "gain %.1f ps, setup guard %.1f ps" $gained $left]
    if {[llength $setup] > 1} {
        append reason " [lrange $setup 1 end]"
    }
    if {$hold_at ne ""} {
        append reason ", hold at $hold_at"
    }
    puts [format "flat repair %s %s: %s %s clock %s -> %s undone: %s" $::mode $::corner $endpoint $side \
              [get_full_name $stage] [get_property $twin name] $reason]
}

proc note_swap {cell was twin} {
    set name [db_name [get_full_name $cell]]
    if {![dict exists $::origins $name]} {
        dict set ::origins $name [flavour $was]
    }
    dict set ::swaps $name [flavour $twin]
}

proc report_hold {when} {
    set worst [sta::worst_slack_cmd min]
    puts [format "flat repair %s %s: %s, worst hold %.1f ps" $::mode $::corner $when [expr {$worst * 1e12}]]
    report_checks -path_delay min -group_path_count 10 -format end -digits 1
}

report_hold before
set left {}
set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
              -slack_max $hold_margin -sort_by_slack]
puts "flat repair $mode $corner: [llength $ends] endpoints under $hold_margin ps of hold"
# A swap retimes the design, and the path ends found before it go stale: each
# endpoint's worst path is found again when its turn comes.
set endpoints [lmap end $ends { get_property $end endpoint }]
foreach endpoint $endpoints {
    set endpoint_name [get_full_name $endpoint]
    set end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1] 0]
    if {[get_property $end slack] >= $hold_margin} continue
    # The path end goes stale at the first swap: all that is read from it is
    # read here.
    set start_cell [get_cells -quiet -of_objects [get_property $end startpoint]]
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[in_slice $name]} continue
        set lib [get_lib_cells -quiet -of_objects $cell]
        if {$lib eq "" || [regexp {^(DHL|DLL|ICG)} [get_property $lib name]]} continue
        if {[regexp {^(DFF|SDF)} [get_property $lib name]]} {
            set register [list $cell $pin]
        } else {
            lappend cells [list $cell $pin]
        }
    }
    if {[info exists register]} {
        lappend cells $register
        unset register
    }
    set start [hold_slack $endpoint]
    set slack $start
    foreach entry $cells {
        lassign $entry cell pin
        if {$slack >= $hold_margin} break
        while {[set twin [slower_twin [set was [get_lib_cells -of_objects $cell]]]] ne ""} {
            replace_cell $cell $twin
            set after [hold_slack $endpoint]
            set setup [setup_left $cell [expr {$after - $start}]]
            if {$after <= $slack + 0.05 || $setup < $setup_margin} {
                replace_cell $cell $was
                break
            }
            puts [format "flat repair %s %s: hold %s %.1f ps: %s %s -> %s, %.1f ps after, setup guard %.1f ps" \
                      $mode $corner $endpoint_name $slack [get_full_name $cell] [get_property $was name] \
                      [get_property $twin name] $after $setup]
            note_swap $cell $was $twin
            set slack $after
            if {$slack >= $hold_margin} break
        }
    }
    # With no data-path swap left, the launching register's clock: a slower
    # twin of a clock buffer ahead of it launches later. It stays if the
    # endpoint gains, the setup guard holds at every register that the
    # buffer clocks, and hold at their own inputs stays above the margin or
    # where it was.
    if {$slack < $hold_margin && [llength $start_cell] == 1 && ![in_slice [get_full_name $start_cell]]
        && [regexp {^(DFF|SDF)} [get_property [get_lib_cells -of_objects $start_cell] name]]} {
        foreach stage [clock_stages $start_cell] {
            if {$slack >= $hold_margin} break
            set registers [clocked_registers $stage]
            set holds [input_holds $registers]
            while {[set twin [slower_twin [set was [get_lib_cells -of_objects $stage]]]] ne ""} {
                replace_cell $stage $twin
                set after [hold_slack $endpoint]
                set gained [expr {$after - $slack}]
                set setup 1e9
                foreach register $registers {
                    set setup [expr {min($setup, [setup_left $register [expr {$after - $start}]])}]
                }
                set hold_ok 1
                dict for {pin now} [input_holds $registers] {
                    if {$now < min($hold_margin, [dict get $holds $pin]) - 0.05} {
                        set hold_ok 0
                        set hold_at [format "%s %.1f ps, was %.1f ps" $pin $now [dict get $holds $pin]]
                        break
                    }
                }
                if {$gained <= 0.05 || $setup < $setup_margin || !$hold_ok} {
                    refused launch $endpoint_name $stage $twin $gained $setup [expr {$hold_ok ? "" : $hold_at}]
                    replace_cell $stage $was
                    break
                }
                puts [format "flat repair %s %s: hold %s %.1f ps: clock %s %s -> %s (%d registers), %.1f ps after, setup guard %.1f ps" \
                          $mode $corner $endpoint_name $slack [get_full_name $stage] [get_property $was name] \
                          [get_property $twin name] [llength $registers] $after $setup]
                note_swap $stage $was $twin
                set slack $after
                set holds [input_holds $registers]
                if {$slack >= $hold_margin} break
            }
        }
    }
    # Then the capturing register's clock: a faster twin of a clock buffer
    # ahead of it captures earlier. It stays if the endpoint gains, setup at
    # the data inputs of every register that the buffer clocks keeps the
    # guard, and hold where those registers launch to stays above the margin
    # or where it was.
    set end_cell [get_cells -quiet -of_objects $endpoint]
    if {$slack < $hold_margin && [llength $end_cell] == 1 && ![in_slice [get_full_name $end_cell]]
        && [regexp {^(DFF|SDF)} [get_property [get_lib_cells -of_objects $end_cell] name]]} {
        foreach stage [clock_stages $end_cell] {
            if {$slack >= $hold_margin} break
            set registers [clocked_registers $stage]
            set holds [fanout_holds $registers]
            set stage_start $slack
            while {[set twin [faster_twin [set was [get_lib_cells -of_objects $stage]]]] ne ""} {
                replace_cell $stage $twin
                set after [hold_slack $endpoint]
                set gained [expr {$after - $stage_start}]
                set setup 1e9
                set guard_at ""
                foreach register $registers {
                    set left [capture_setup_left $register $gained]
                    if {$left < $setup} {
                        set guard_at $::guard_pin
                    }
                    set setup [expr {min($setup, $left)}]
                }
                set hold_ok 1
                dict for {pin now} [fanout_holds $registers] {
                    if {[dict exists $holds $pin] && $now < min($hold_margin, [dict get $holds $pin]) - 0.05} {
                        set hold_ok 0
                        set hold_at [format "%s %.1f ps, was %.1f ps" $pin $now [dict get $holds $pin]]
                        break
                    }
                }
                if {$after <= $slack + 0.05 || $setup < $setup_margin || !$hold_ok} {
                    refused capture $endpoint_name $stage $twin [expr {$after - $slack}] "$setup at $guard_at" \
                        [expr {$hold_ok ? "" : $hold_at}]
                    replace_cell $stage $was
                    break
                }
                puts [format "flat repair %s %s: hold %s %.1f ps: capture clock %s %s -> %s (%d registers), %.1f ps after, setup guard %.1f ps" \
                          $mode $corner $endpoint_name $slack [get_full_name $stage] [get_property $was name] \
                          [get_property $twin name] [llength $registers] $after $setup]
                note_swap $stage $was $twin
                set slack $after
                set holds [fanout_holds $registers]
                if {$slack >= $hold_margin} break
            }
        }
    }
    if {[hold_slack $endpoint] < $hold_margin} {
        lappend left [format "%s %.1f ps" $endpoint_name [hold_slack $endpoint]]
        if {[llength $left] <= 5} {
            report_checks -path_delay min -to $endpoint -format full_clock_expanded -digits 1
        }
    }
}
foreach entry $left {
    puts "flat repair $mode $corner: $entry, under the hold margin with no swap left on its worst path"
}
report_hold after

set file [open $::env(SWAPS) w]
puts $file "# threshold-voltage swaps for hold, flat, $mode $corner, written by flow/spurix_cls/flat_repair.tcl"
dict for {name vt} $swaps {
    puts $file [list $name $vt]
}
close $file
set file [open $::env(SWAPS).from w]
puts $file "# flavours before the swaps of $::env(SWAPS), written by flow/spurix_cls/flat_repair.tcl"
dict for {name vt} $origins {
    puts $file [list $name $vt]
}
close $file
puts [format "flat repair %s %s: %d swaps, %d endpoints left under the margin" $mode $corner \
          [dict size $swaps] [llength $left]]
