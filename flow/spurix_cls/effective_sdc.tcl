# ==============================================================================
# effective_sdc.tcl        A mode's constraints resolved as sign-off resolves them
# ==============================================================================
# Usage: INPUT=db SPEF=spef CORNER=ss|ff SLICE_LIB_SS|FF=lib SDC=source.sdc
#        OUTPUT=dir/effective.sdc openroad effective_sdc.tcl
#
# The top's source SDC takes each port budget from a reference register, the
# register nearest the mean clock arrival (at_mean_arrival). Sign-off reads it
# with the slices' timing views, so the mean counts the top's registers alone,
# and a flat session of the whole hierarchy would count the slices' registers
# too and choose another reference (B0, sign-off run 102: a flat hold path
# from scan_in[2] read +3.1 ps against the source SDC and -0.5 ps against
# sign-off's). This session loads the top as sign-off does, one corner with
# the slices' views, the routed parasitics and no flow variables, reads the
# source SDC and writes what the timer holds, in ns, fF and kohm, as sign-off
# writes its effective SDC, so that the flat sessions time the ports against
# the same references. The file is named effective.sdc, by which the flat
# scripts know its units. Reads only.

foreach name {INPUT SPEF CORNER SDC OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "effective_sdc: $name is not set"
        exit 1
    }
}
if {[file tail $::env(OUTPUT)] ne "effective.sdc"} {
    puts "effective_sdc: OUTPUT must be named effective.sdc"
    exit 1
}

source flow/common/kit_mend.tcl
source flow/common/parasitics.tcl
set corner $::env(CORNER)
read_db $::env(INPUT)
read_kit_libs_mended $corner
read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
# The flow writes its SPEF with the divider '/', sign-off with '|'; either is
# read with its own, or the nets whose names hold the other go unannotated.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
read_routed_parasitics $::env(SPEF) $corner
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Every reference register must be one of the top's own; a slice pin or a
# missing reference would leave the budgets as the flat session would read
# them.
set_cmd_units -time ns -capacitance fF -resistance kohm
file mkdir [file dirname $::env(OUTPUT)]
write_sdc -no_timestamp -digits 6 $::env(OUTPUT)
set file [open $::env(OUTPUT)]
set text [read $file]
close $file
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {![llength $references]} {
    puts "FAIL effective_sdc: no port budget with a reference register in $::env(OUTPUT)"
    exit 1
}
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    if {[string match {g_slice\[*} $pin]} {
        puts "FAIL effective_sdc: reference $pin is in a slice"
        exit 1
    }
    puts "effective_sdc $corner: reference $pin"
}
puts "effective_sdc $corner: wrote $::env(OUTPUT)"
