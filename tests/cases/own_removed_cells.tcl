# ==============================================================================
# own_removed_cells.tcl          Bad utilization case: half the cells gone
# ==============================================================================
# Sourced by checks/utilization.tcl through BAD_INPUT, in memory only. Every
# second standard cell is removed, so the slice falls far under its target and
# the two-sided check must reject it.

set block [ord::get_db_block]
set removed 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[incr index] % 2} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "no standard cells to remove"
}
puts "removed $removed standard cells"
