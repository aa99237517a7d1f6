# ==============================================================================
# setup_eco.tcl              Setup repair on a repaired level, at SS alone
# ==============================================================================
# The routed repair (eco.tcl) times both corners in one session, with the
# wires of the nets that it touches estimated, not extracted. On the top's
# run 43 it ended with setup met within its margin, and a session of the SS
# views alone on the repair's own extraction then read -19.3 ps, TNS -45 ps,
# on the update bus into slice 4: the repair's hold buffers and their routed
# wires came after its setup repair. This stage loads the SS views alone
# (LOAD with CORNER=ss, as sign-off's SS run), reads the repaired database's
# extraction, repairs setup there and routes again only the nets that the
# repair touched. Hold at FF is not timed here: the hold stage that may
# follow, and sign-off, time it.

source $::env(LOAD)

source flow/common/parasitics.tcl
read_routed_parasitics $::env(SPEF) $::env(CORNER)
# The constraints are read again on the extracted wires, as sign-off reads them.
read_sdc $::env(SDC)

set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir

proc report_setup {when} {
    puts "setup_eco: state $when"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_checks -path_delay max -group_path_count 10 -format end -digits 1
}
report_setup before

source flow/common/eco_reroute.tcl
set before [eco_snapshot]

# Nets that an earlier attempt's repair could not rebuffer (flow/eco.sh) are
# left as they are. On B0's top the repair stopped with RSZ-0074 on net12039:
# building its buffer tree from the incremental global route, it found a
# route to one of the two pins in the driver's tile, although the net's
# guides cover that tile. The net keeps its cells and wires; every other net
# is repaired as before.
set kept_nets {}
if {[info exists ::env(ECO_KEEP_NETS)]} {
    foreach name [split [string trim $::env(ECO_KEEP_NETS)]] {
        if {$name eq ""} continue
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "setup_eco: ECO_KEEP_NETS names $name, which the design lacks"
        }
        $net setDoNotTouch 1
        lappend kept_nets $net
        puts "setup_eco: [$net getName] is left out of the repair"
    }
}

global_route -start_incremental
# Buffer removal is left out: on the top's run 43 it crashed the repair
# (signal 11 in Resizer::stitchTrees under UnbufferMove).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffer_removal
foreach net $kept_nets { $net setDoNotTouch 0 }
global_connect
report_setup "after repair, before routing"

eco_reroute $before $report_dir
write_db $::env(OUTPUT)
