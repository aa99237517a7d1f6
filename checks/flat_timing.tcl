# ==============================================================================
# flat_timing.tcl                          Top timed flat through the six slices
# ==============================================================================
# Usage: CORNER=ss|ff MODE=func|shift [SLICE_NETLIST=...] [TOP_NETLIST=...]
#        [SLICE_SPEF=...] [TOP_SPEF=...] [SDC=...] sta -no_init -exit checks/flat_timing.tcl

proc fail {message} {
    puts "FAIL flat timing $::mode $::corner: $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Command output, cut short
proc show {text {limit 20}} {
    set lines [split [string trimright $text] "\n"]
    foreach line [lrange $lines 0 [expr {$limit - 1}]] {
        puts "  $line"
    }
    if {[llength $lines] > $limit} {
        puts "  ... [expr {[llength $lines] - $limit}] more lines"
    }
}

set mode   [setting MODE ""]
set corner [setting CORNER ""]
if {$mode ni {func shift} || $corner ni {ss ff}} {
    fail "MODE must be func or shift and CORNER ss or ff"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Each SPEF is taken from the sign-off run that wrote the netlist. Sign-off
# names its ASAP7 corners SS and FF, and its parasitics after the corner.
set slice_netlist [setting SLICE_NETLIST build/signoff/cls_slice-a0/layout/final.v]
set top_netlist   [setting TOP_NETLIST   build/signoff/spurix_cls-a0/layout/final.v]
set spef_name     [string toupper $corner].spef
set slice_spef    [setting SLICE_SPEF [file join [file dirname [file dirname $slice_netlist]] parasitics $spef_name]]
set top_spef      [setting TOP_SPEF   [file join [file dirname [file dirname $top_netlist]] parasitics $spef_name]]
# The constraints are the ones that the top's sign-off run resolved for this
# mode and corner (its effective SDC), whose port budgets count from the
# register that sign-off chose, one of the top's own. Read from the source
# SDC, the flat session would choose the register nearest the mean of every
# flat register, a slice register, and move every port budget by the gap
# between the two levels' trees (162 ps at FF on sign-off run 53). SDC names
# another file, such as the source SDC for a test case.
set top_run       [file dirname [file dirname $top_netlist]]
set sdc           [setting SDC [file join $top_run timing $mode [string toupper $corner] effective.sdc]]

foreach file [list $slice_netlist $top_netlist $slice_spef $top_spef $sdc] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
source flow/common/asap7.tcl
read_kit_libs $corner

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes spurix_cls]} {
    fail "spurix_cls does not link"
}

# The slice must come from its netlist, never from a Liberty view.
if {[llength [get_lib_cells -quiet */cls_slice]]} {
    fail "a Liberty library defines cls_slice"
}
set slices [get_cells -quiet -filter "ref_name == cls_slice" *]
if {[llength $slices] != 6} {
    fail "[llength $slices] instances of cls_slice, not 6"
}
foreach slice $slices {
    set children [$slice child_iterator]
    set linked [$children has_next]
    $children finish
    if {!$linked} {
        fail "[get_full_name $slice] is not linked to the slice netlist"
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The reader only warns about names that it can't find. Any message from it
# fails the check, because it means that the SPEF and the netlist differ.
proc read_parasitics {file design args} {
    set header [open $file]
    set found ""
    for {set line 0} {$line < 50 && [gets $header text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> found]} {
            break
        }
    }
    close $header
    if {$found ne $design} {
        fail "$file is of design '$found', not $design"
    }

    sta::redirect_string_begin
    set status [catch {read_spef {*}$args $file} result]
    set messages [sta::redirect_string_end]
    if {$status || !$result || [string trim $messages] ne ""} {
        show "$result\n$messages"
        fail "$file does not read [join $args]"
    }
}

read_parasitics $top_spef spurix_cls
foreach slice $slices {
    read_parasitics $slice_spef cls_slice -path [get_full_name $slice]
}
puts "parasitics: $top_spef, and $slice_spef for each of [llength $slices] slices"

# A driver without parasitics fails unless nothing loads it, such as an SRAM
# data bit that the logic leaves open. In the report, a partially annotated
# driver is followed by its loads, indented by one more space.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set counts  {unannotated -1 {partially unannotated} -1}
set drivers {unannotated {} {partially unannotated} {}}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend drivers $section $name
    } elseif {$line ne "" && !($section eq "partially unannotated" && [regexp {^  \S+$} $line])} {
        show $annotation
        fail "unparsed line in report_parasitic_annotation: $line"
    }
}
dict for {section count} $counts {
    if {[llength [dict get $drivers $section]] != $count} {
        show $annotation
        fail "report_parasitic_annotation does not list the $section drivers it counts"
    }
}
set unannotated [dict get $drivers unannotated]
set partial     [dict get $drivers {partially unannotated}]

# The search stops at 20 loaded drivers, which is enough to fail.
set missing $partial
foreach name $unannotated {
    if {[llength $missing] >= 20} {
        break
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "report_parasitic_annotation names $name, which is no pin"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_hierarchical] && [$other is_load]} {
            incr loads
        }
    }
    $connected finish
    if {$loads} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    show [join $missing "\n"]
    fail "loaded drivers lack parasitics ([llength $unannotated] unannotated,\
          [llength $partial] partially annotated)"
}
puts "annotation: every loaded driver, [llength $unannotated] unloaded drivers without parasitics"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A source SDC is read as sign-off reads it, with no flow variables; an
# effective SDC names its reference registers itself, and sign-off writes it
# in its own command units (ns, fF, kohm), where the kit's are ps.
set ::clock_tree_built 1
if {[file tail $sdc] eq "effective.sdc"} {
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $sdc
    set_cmd_units -time ps
} else {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Paths into and out of each slice
foreach slice $slices {
    set name    [get_full_name $slice]
    set inputs  {}
    set outputs {}
    set pins [$slice pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        switch [sta::pin_direction $pin] {
            input  { lappend inputs  $pin }
            output { lappend outputs $pin }
        }
    }
    $pins finish
    foreach {direction through} [list into $inputs "out of" $outputs] {
        puts "\nPaths $direction $name"
        report_checks -through $through -path_delay min_max -group_path_count 3 -format end
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The timer gives slack in seconds, and 1e30 where no path is constrained.
set figures {}
foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack_cmd $side]
    if {![string is double -strict $slack] || abs($slack) >= 1e-6} {
        fail "no $check slack can be read ($slack)"
    }
    set slack_ps [expr {$slack * 1e12}]
    puts [format "flat_%s_slack_ps %.1f mode %s corner %s" $check $slack_ps $mode $corner]
    lappend figures $check $slack_ps
}

set summary [format "setup %.1f ps, hold %.1f ps" {*}[dict values $figures]]
if {[dict get $figures setup] < 0 || [dict get $figures hold] < 0} {
    fail $summary
}
puts "PASS flat timing $mode $corner: $summary"
