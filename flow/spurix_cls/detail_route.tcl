# ==============================================================================
# detail_route.tcl                  Detailed routing of the top
# ==============================================================================
# As the slice's, with a bound on the router's passes. On the top the last 28
# markers lie against the slices' obstructions and the supply grid; they did
# not move from the 6th to the 8th pass, and each pass there took five
# minutes on one thread, so the route ends after its 8th pass and the markers
# that are left go to the report.

source $::env(LOAD)

set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt \
    -or_seed 1 -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(ROUTE_END_ITER)

check_antennas

write_db $::env(OUTPUT)
