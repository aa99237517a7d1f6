# ==============================================================================
# hold_eco.tcl                 Hold repair on a repaired level, at FF alone
# ==============================================================================
# The ports' budgets count from the register whose clock arrives nearest the
# mean (the constraints' at_mean_arrival), and with both corners loaded the
# one register is chosen for both. Sign-off times each corner in a run of its
# own and chooses at each: at FF it took a register 13.6 ps earlier than the
# repair stage's, so the repair stage read +9.2 ps of hold on
# up_data[16] -> up_data_q[16] where sign-off read -4.4 ps (runs/slice_rework.rst,
# run 39). This stage loads the FF views alone (LOAD, a level's one-corner
# load script), as sign-off's FF run does, repairs hold there and routes
# again only the nets that the repair touched. Setup is not timed at SS here:
# sign-off and the final stage's report time it.

source $::env(LOAD)

source flow/common/parasitics.tcl
read_routed_parasitics $::env(SPEF) ff
# The constraints are read again on the extracted wires, as sign-off reads them.
read_sdc $::env(SDC)

set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir

proc report_hold {when} {
    puts "hold_eco: state $when"
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay min -group_path_count 10 -format end -digits 1
}
report_hold before

source flow/common/eco_reroute.tcl
set before [eco_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
global_connect
report_hold "after repair, before routing"

eco_reroute $before $report_dir
write_db $::env(OUTPUT)
