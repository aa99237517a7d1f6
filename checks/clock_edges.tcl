# ==============================================================================
# clock_edges.tcl          Registers that no clock edge of their own reaches
# ==============================================================================
# Sourced by the flat checks after their constraints are read. A register
# whose clock pin sees no arrival of the edge that it captures on is timed on
# the other edge, half a period off, or not at all: with the kit's views as
# they are, shift mode's test_mode held every clock gate's SE high, the
# timer dropped the gates' rising arc (flow/common/kit_mend.tcl), and 17,122
# of the flat B0 top's 28,198 registers saw a falling edge alone (sign-off
# run 102's netlists at FF), while the check still read a slack and passed.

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
