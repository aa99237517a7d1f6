# ==============================================================================
# port_skew_swap.tcl       Port registers' clock arrivals brought into the band
# ==============================================================================
# Usage: INPUT=db SPEF=spef OUTPUT=db LOAD=load_corner.tcl CORNER=ss SDC=sdc
#        SLICE_LIB_SS=lib [PORT_SKEW_MARGIN=ps] [PORT_SKEW_CHECK=1]
#        openroad port_skew_swap.tcl
#
# The interface specification holds each register on a port path to within
# 5% of the period of the clock's mean arrival at the top's registers, at
# every corner. That mean is taken over all registers of clk that are not
# macros, each at the midpoint of its early and late arrival, as sign-off
# reads it; the port registers are those that capture from a data input or
# launch to a data output. The spread is widest at SS, and with the SS views
# alone loaded (LOAD with CORNER=ss) this stage swaps clock buffers on the
# paths to the registers outside the band, less PORT_SKEW_MARGIN, for their
# twins of another threshold voltage: faster ahead of a late register,
# slower ahead of an early one. A twin keeps the cell's footprint and pins,
# so every wire stays, and the extraction of the input stands for the output.
#
# Each step takes the register furthest outside the band, tries each buffer
# on its clock path from the register up to the first clock gate or port,
# keeps the one swap that most reduces the worst excess over all port
# registers, and stops when none is left outside the band or no swap helps.
# A swap that brings another port register outside the band is not taken.

source $::env(LOAD)
source flow/common/parasitics.tcl
read_routed_parasitics $::env(SPEF) $::env(CORNER)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set margin [expr {[info exists ::env(PORT_SKEW_MARGIN)] ? $::env(PORT_SKEW_MARGIN) : 3.0}]
set clock [get_clocks clk]
set period [get_property $clock period]
set limit [expr {0.05 * $period}]
set band [expr {$limit - $margin}]

proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
    }
    return $count
}
set wired [wired_nets]

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Clock pins of the registers of clk that are not macros, by register name.
set clock_pins {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    dict set clock_pins [$inst getName] $pin
}

# Port registers: behind a data input or ahead of a data output.
set excluded {^(clk|ring_clk|scan_en|test_mode)$}
set inputs {}
foreach port [all_inputs] {
    if {![regexp $excluded [get_full_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
    if {![regexp $excluded [get_full_name $port]]} { lappend outputs $port }
}
set port_registers {}
# Names are the database's, which the timer's would give with escapes.
proc register_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} { return "" }
    set name [$inst getName]
    expr {[dict exists $::clock_pins $name] ? $name : ""}
}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                    [get_fanin -to $outputs -flat -startpoints_only]] {
    set name [register_of $pin]
    if {$name ne ""} {
        dict set port_registers $name 1
    }
}
set port_registers [dict keys $port_registers]
puts "port_skew_swap: [llength $port_registers] port registers, [llength $inputs] inputs, [llength $outputs] outputs"
if {![llength $port_registers]} {
    error "port_skew_swap: no port register of clk"
}

# A register's arrival: the midpoint of its early and late rising edge, ps.
proc arrival {name} {
    set pin [dict get $::clock_pins $name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e5} {
        error "port_skew_swap: no clock arrival at $name"
    }
    expr {($late + $early) / 2.0}
}

# {mean, {register deviation}} with the deviations of the port registers.
proc measure {} {
    set sum 0.0
    foreach name [dict keys $::clock_pins] {
        set sum [expr {$sum + [arrival $name]}]
    }
    set mean [expr {$sum / [dict size $::clock_pins]}]
    set deviations {}
    foreach name $::port_registers {
        dict set deviations $name [expr {[arrival $name] - $mean}]
    }
    list $mean $deviations
}

# The worst excess over the band (0 when all are inside), the number outside,
# and the register with the worst excess.
proc excess {deviations} {
    set worst 0.0
    set count 0
    set who ""
    dict for {name deviation} $deviations {
        set over [expr {abs($deviation) - $::band}]
        if {$over > 0} {
            incr count
            if {$over > $worst} {
                set worst $over
                set who $name
            }
        }
    }
    list $worst $count $who
}

proc report {when deviations mean} {
    set values [dict values $deviations]
    lassign [excess $deviations] worst count who
    puts [format "port_skew_swap: %s: mean %.1f ps over %d registers, port registers %+.1f to %+.1f ps,\
                  %d outside +-%.2f ps (limit %.2f less margin %.1f)" $when $mean [dict size $::clock_pins] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count $::band $::limit $::margin]
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
proc pin_names {master} {
    lsort [lmap mterm [$master getMTerms] { $mterm getName }]
}
# The twin one threshold voltage faster (step 1) or slower (step -1), of the
# same size and pins, or "" where there is none.
proc vt_twin {master step} {
    set order {R L SL}
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
        return ""
    }
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
        || [pin_names $twin] ne [pin_names $master]} {
        return ""
    }
    return $twin
}

# The buffers and inverters that drive a register's clock pin, nearest first,
# up to the first cell of another kind (a clock gate) or a port.
proc clock_stages {name} {
    set stages {}
    set pin [dict get $::clock_pins $name]
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver ""
        foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver $other
        }
        if {$driver eq ""} break
        set inst [sta::sta_to_db_inst [$driver instance]]
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
        lappend stages $inst
        set pin [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] 0]
    }
    return $stages
}

lassign [measure] mean deviations
report before $deviations $mean

# With PORT_SKEW_CHECK set, a verdict on the full limit alone: no swap, and
# nothing written.
if {[info exists ::env(PORT_SKEW_CHECK)] && $::env(PORT_SKEW_CHECK)} {
    set band $limit
    lassign [excess $deviations] worst count who
    set values [dict values $deviations]
    set spread [format "%+.1f to %+.1f ps from the mean, limit %.2f ps" \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $limit]
    if {$count} {
        puts [format "FAIL port skew %s: %d port registers outside, worst %s; %s" $::env(CORNER) $count $who $spread]
        exit 1
    }
    puts "PASS port skew $::env(CORNER): $spread"
    exit 0
}
set swaps 0
set tried {}
for {set step 1} {$step <= 60} {incr step} {
    lassign [excess $deviations] worst count who
    if {$count == 0} break
    set late [expr {[dict get $deviations $who] > 0}]
    set best ""
    set best_worst $worst
    set best_count $count
    foreach inst [clock_stages $who] {
        set master [$inst getMaster]
        set twin [vt_twin $master [expr {$late ? 1 : -1}]]
        if {$twin eq ""} continue
        $inst swapMaster $twin
        lassign [measure] trial_mean trial
        lassign [excess $trial] trial_worst trial_count trial_who
        # The register itself must move toward the band.
        set moved [expr {abs([dict get $trial $who]) < abs([dict get $deviations $who]) - 0.05}]
        if {$moved && ($trial_worst < $best_worst - 0.05
                       || ($trial_worst <= $best_worst + 0.05 && $trial_count < $best_count))} {
            set best [list $inst $master $twin]
            set best_worst $trial_worst
            set best_count $trial_count
        }
        $inst swapMaster $master
    }
    if {$best eq ""} {
        puts [format "port_skew_swap: %s %+.1f ps: no swap on its clock path helps" \
                  $who [dict get $deviations $who]]
        break
    }
    lassign $best inst master twin
    $inst swapMaster $twin
    incr swaps
    set before [dict get $deviations $who]
    lassign [measure] mean deviations
    puts [format "port_skew_swap: step %d, %s %+.1f ps: %s %s -> %s, %+.1f ps after; worst excess %.1f ps, %d outside" \
              $step $who $before [$inst getName] [$master getName] [$twin getName] \
              [dict get $deviations $who] $best_worst $best_count]
}
report after $deviations $mean
puts "port_skew_swap: $swaps swaps"
lassign [excess $deviations] worst count who
if {$count} {
    puts [format "port_skew_swap: %d port registers outside the band, worst %s by %.1f ps" $count $who $worst]
}
if {[wired_nets] != $wired} {
    error "port_skew_swap: [expr {$wired - [wired_nets]}] nets lost their wires"
}
write_db $::env(OUTPUT)
