# ==============================================================================
# clock_edges.tcl          Registers that no clock edge of their own reaches
# ==============================================================================
# A register that sees no clock on its active edge is timed half a period
# off, or not at all, while the check still reads a slack (shift mode on the
# kit's unmended clock gate views, flow/common/kit_mend.tcl).

# The edge that a register's clock-to-output arc starts from, or "" for a
# pin that launches nothing (a clock gate's latch, say).
proc register_active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "Reg Clk to Q"} continue
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# Clock pins of registers that no clock arrives at on their active edge,
# leaving out those that case analysis holds constant.
proc registers_off_edge {} {
    sta::worst_slack_cmd max
    set off {}
    foreach pin [all_registers -clock_pins] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [register_active_edge $vertex]
        if {$edge eq ""} continue
        set paths [$vertex path_iterator $edge max]
        set clocked 0
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
                set clocked 1
                break
            }
        }
        $paths finish
        if {!$clocked} {
            lappend off [get_full_name $pin]
        }
    }
    return $off
}
