# ==============================================================================
# global_route.tcl                  Top global routing and repair on its wires
# ==============================================================================
# The top's nets are long: the update and result buses run from the leg along
# the spine to six slices. Sourced from the shared stage, the setup repairs on
# global routes removed 245 of their buffers (UnbufferMove), which left each
# update bit on one net from a BUFx10 to five slices (128.6 fF, 464 ps of
# wire, 1.40 ns of slew at slice 4), and the hold repair then put its buffers
# ahead of the net's split, where the far slices pay for the near ones. Here
# every repair keeps the placement stage's bound on wire length (150 um), the
# setup repairs keep the buffers, and slew and capacitance are repaired with
# a margin for detailed routing's detours before hold is repaired.

source $::env(LOAD)
set max_wire  150
set margin    $::env(TOP_SLEW_MARGIN)

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
source flow/common/global_route_start.tcl

# Cells moved or added by a repair are legalized and their nets routed again.
proc reroute {report} {
    global_connect
    global_route -start_incremental
    detailed_placement -max_displacement {40 60}
    global_route -end_incremental -congestion_report_file $report
}

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------
# The ports' budgets count from the register whose clock arrives nearest the
# mean; read again, the constraints choose it on the global routes.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
repair_design -max_wire_length $max_wire -slew_margin $margin -cap_margin $margin
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
# As at the tree stage, hold repair keeps within the setup slack: with
# -allow_setup_violations the globally routed top read TNS -229.6 ps on 15
# endpoints, without it -92.3 ps on 6 and hold +7.8 ps (run 38).
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
reroute $report_dir/congestion_repair.rpt

# Legalizing the hold buffers moves cells, and their nets come back longer:
# slew, setup and hold are repaired once more on the new routes.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
repair_design -max_wire_length $max_wire -slew_margin $margin -cap_margin $margin
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
reroute $report_dir/congestion_top.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every failing endpoint with its start, for reading the stage's result by
# interface.
set endpoints [open $report_dir/grt_setup_endpoints.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    puts $endpoints [format "%.1f %s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $endpoints

write_db $::env(OUTPUT)
write_guides [file rootname $::env(OUTPUT)].guide
