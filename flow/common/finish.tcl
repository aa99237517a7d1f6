# ==============================================================================
# finish.tcl                      Filler cells and the final views of a level
# ==============================================================================

source $::env(LOAD)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------
# Every row is filled, as the layout deck wants. Decap cells are left out,
# because cells added after routing can break spacing to its wires.
# Each threshold flavour needs fillers of its own.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set stem [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $stem.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stem.v

# ------------------------------------------------------------------------------
# Slack on extracted wires
# ------------------------------------------------------------------------------
# No routing follows in this session, so the wires are extracted here.
source flow/common/parasitics.tcl
extract_routed $stem.spef {ss ff}
puts "final slack on extracted wires, worst of SS and FF:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
