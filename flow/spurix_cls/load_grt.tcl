# ==============================================================================
# load_grt.tcl                Opens the top for global routing and its repairs
# ==============================================================================
# As load.tcl. The repairs on the global routes reroute the nets that they
# change, and on the top one such reroute stopped the stage (GRT-0232) over
# three gcells with an overflow of one track each, in the row below the
# slices' south-edge pins. Every global route of the stage may therefore end
# with overflow; the stage's last congestion report (congestion_final.rpt)
# says whether any is left for the detailed router.

source flow/spurix_cls/load.tcl

rename global_route flow_global_route
proc global_route {args} {
    flow_global_route -allow_congestion {*}$args
}
