# ==============================================================================
# netlist.tcl                         Powered netlist of a final database
# ==============================================================================

read_db $::env(INPUT)

# Fillers are left out. The taps stay, with their supply pins, where the
# final stage's unpowered netlist drops them.
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $::env(OUTPUT)
