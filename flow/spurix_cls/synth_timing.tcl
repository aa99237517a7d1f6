# ==============================================================================
# synth_timing.tcl                  Clock gate enables on the synthesized top
# ==============================================================================

source flow/common/asap7.tcl

read_kit_libs ss
read_liberty -corner ss $::env(SLICE_LIB_SS)
read_verilog $::env(NETLIST)
link_design spurix_cls
read_sdc $::env(SDC)
set_units -time ps

# ------------------------------------------------------------------------------
# Worst path of each clock
# ------------------------------------------------------------------------------
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $report
report_worst_slack -max -digits 1

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------
set gates   [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
set enables [get_pins -of_objects $gates -filter "direction == input && name == ENA"]
puts "clock gates: [llength $gates]"
report_checks -to $enables -path_delay max -group_path_count [llength $gates] \
    -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -to $enables -path_delay max -format full -digits 1 >> $report

# ------------------------------------------------------------------------------
# Enables of the ungated groups
# ------------------------------------------------------------------------------
# The grant reaches the crossbar's valid register and rs_valid the receive
# valid register, so their D pins show when either could open a gate.
foreach name {u_crossbar/lk_valid* u_result_return/received_valid*} {
    set registers [get_cells $name]
    set data [get_pins -of_objects $registers -filter "direction == input && name == D"]
    report_checks -to $data -path_delay max -group_path_count [llength $registers] \
        -endpoint_path_count 1 -format end -digits 1 >> $report
}
