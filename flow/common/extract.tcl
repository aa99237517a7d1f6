# ==============================================================================
# extract.tcl                  Parasitics of a routed database, as SPEF
# ==============================================================================
# A session of its own: the extractor rewrites the nets' wires into its own
# order, and a detailed route in the same session then misreads them.

source flow/common/asap7.tcl
source flow/common/parasitics.tcl
read_db $::env(INPUT)
extract_routed $::env(OUTPUT) {}
