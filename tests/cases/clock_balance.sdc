# ==============================================================================
# clock_balance.sdc                 Clock of the small clock balance designs
# ==============================================================================

create_clock -name clk -period 941 [get_ports clk]
