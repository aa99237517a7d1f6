# ==============================================================================
# sdc.tcl                     A mode's constraints as resolved on the layout
# ==============================================================================

source flow/handoff/open.tcl
write_sdc -no_timestamp $::env(OUTPUT)
