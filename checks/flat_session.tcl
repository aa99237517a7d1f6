# ==============================================================================
# flat_session.tcl          Both levels' netlists and parasitics in one session
# ==============================================================================
# Sourced by the flat checks after they have named their files (corner,
# slice_netlist, top_netlist, slice_spef, top_spef, sdc) and defined fail and
# show. It leaves the drivers that report_parasitic_annotation counts in the
# dict drivers, for the caller to judge, and the procedure loaded_unannotated.

foreach file [list $slice_netlist $top_netlist $slice_spef $top_spef $sdc] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------
# The kit's views with the clock gate's arc mended (flow/common/kit_mend.tcl),
# so that shift mode is timed through the gates as sign-off times it.
# KIT_VIEWS=unmended reads them as the kit gives them, for the flat timing
# check's own test (make test-flat-timing) alone.
source flow/common/kit_mend.tcl
if {[info exists ::env(KIT_VIEWS)] && $::env(KIT_VIEWS) eq "unmended"} {
    read_kit_libs $corner
} else {
    read_kit_libs_mended $corner
}

read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes spurix_cls]} {
    fail "spurix_cls does not link"
}

# The slice must come from its netlist, never from a Liberty view, so that
# its registers and wires are in the session.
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

# In the report, a partially annotated driver is followed by its loads,
# indented by one more space.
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

# Loaded drivers without parasitics: every partially annotated driver, and
# each unannotated one that drives a load. The search stops at 20, which is
# enough to fail.
proc loaded_unannotated {drivers} {
    set missing [dict get $drivers {partially unannotated}]
    foreach name [dict get $drivers unannotated] {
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
    return $missing
}
