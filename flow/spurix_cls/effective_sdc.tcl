# ==============================================================================
# effective_sdc.tcl        A mode's constraints resolved as sign-off resolves them
# ==============================================================================
# Usage: INPUT=db SPEF=spef CORNER=ss|ff SLICE_LIB_SS|FF=lib SDC=source.sdc
#        OUTPUT=dir/effective.sdc openroad effective_sdc.tcl
#
# The source SDC takes each port budget from the register nearest the mean
# clock arrival. Read in a flat session, that mean counts the slices'
# registers and picks another reference than sign-off, which reads the top
# with the slices' views. The flat sessions read this file instead.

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
# The flow's SPEF divides with '/', sign-off's with '|'
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
read_routed_parasitics $::env(SPEF) $corner
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Written in sign-off's units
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
# Every reference must be one of the top's own registers
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    if {[string match {g_slice\[*} $pin]} {
        puts "FAIL effective_sdc: reference $pin is in a slice"
        exit 1
    }
    puts "effective_sdc $corner: reference $pin"
}
puts "effective_sdc $corner: wrote $::env(OUTPUT)"
