# ==============================================================================
# eco.tcl                      Timing and slew repair on the routed database
# ==============================================================================
# Reads the routed database with its extracted parasitics (one SPEF for each
# corner), repairs slew, setup and hold, places only the new and resized
# cells, takes the wires off the nets whose pins changed or moved, routes
# those nets again on fresh global routes and leaves every other wire as it
# was.

source $::env(LOAD)
source flow/common/parasitics.tcl
read_routed_parasitics $::env(SPEF)
# The ports' budgets count from the register whose clock arrives nearest the
# mean, and the load script chose it before any wire was annotated. Read
# again, the constraints choose it on the extracted wires, as sign-off does;
# the lookup inputs' setup slack moved from +1.8 to -14.7 ps with that.
read_sdc $::env(SDC)

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir

proc report_state {when} {
    puts "eco: state $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
report_state before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Each cell's place and master and each net's pins are noted first, so that
# only the nets that the repair touched lose their wires (eco_reroute.tcl).
source flow/common/eco_reroute.tcl
set before [eco_snapshot]
global_route -start_incremental

# Clock nets: long leaf wires to the SRAMs' clock pins get repeaters. A level
# whose tree was balanced by hand gives 0 and keeps its clock wires.
if {$::env(ECO_CLOCK_WIRE) > 0} {
    repair_clock_nets -max_wire_length $::env(ECO_CLOCK_WIRE)
}
# Slew and capacitance on the extracted wires, then setup and hold. The
# margins cover the difference between this session's timer and sign-off's.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
global_connect

eco_reroute $before $report_dir
write_db $::env(OUTPUT)
