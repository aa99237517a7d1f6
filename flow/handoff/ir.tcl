# ==============================================================================
# ir.tcl                            Static IR drop of a final database
# ==============================================================================

source $::env(LOAD)
source flow/common/parasitics.tcl
read_routed_parasitics $::env(SPEF) ss

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# As in the placement report, every net toggles in 10% of the cycles and each
# macro adds MACRO_POWER to its Liberty power: 1.2 mW for an SRAM, and for a
# slice at the top the total of the slice's own analysis.
set_power_activity -global -activity 0.1
set macro_power $::env(MACRO_POWER)
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner ss
        incr macros
    }
}
set power [expr {[lindex [sta::design_power [sta::find_scene ss]] 3] + $macros * $macro_power}]

# ------------------------------------------------------------------------------
# Drop by rail
# ------------------------------------------------------------------------------
# The slice is fed over its own supply pins, as sign-off feeds it. The top is
# fed at its bump feed points, which sign-off takes from power_sources.txt.
set drops {}
foreach {net voltage} {VDD 0.63 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner ss
    set sources {}
    if {[info exists ::env(POWER_SOURCES)]} {
        set table [open $::env(POWER_SOURCES)]
        set vsrc [open $::env(WORK)/sources_$net.csv w]
        gets $table
        while {[gets $table line] >= 0} {
            lassign $line name layer x y
            if {$name eq $net} {
                puts $vsrc "$x,$y,0,$voltage"
            }
        }
        close $table
        close $vsrc
        set sources [list -vsrc $::env(WORK)/sources_$net.csv]
    }
    tee -variable text [list analyze_power_grid -net $net -corner ss {*}$sources]
    if {![regexp {Worstcase IR drop: (\S+) V} $text -> worst] ||
        ![regexp {Percentage drop\s*: (\S+) %} $text -> percent]} {
        error "no worst drop in the report of $net"
    }
    lappend drops [format "%-5s %10.3f %17.2f %16.2f" $net $voltage [expr {$worst * 1e3}] $percent]

    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop GridX 2
    gui::set_heatmap IRDrop GridY 2
    gui::set_heatmap IRDrop ShowLegend 1
    save_image -width 1000 -display_option {* false} -display_option {{Heat Maps/IR Drop} true} \
        $report_dir/ir_$net.png
}

set feed [expr {[info exists ::env(POWER_SOURCES)] ? "at the bump feed points" : "over the supply pins"}]
set summary [open $report_dir/summary.txt w]
puts $summary "Static IR drop at SS, fed $feed, on M1"
puts $summary [format "Power %.2f mW, every net at 10%% activity, %d macros adding %.2f mW each" \
    [expr {$power * 1e3}] $macros [expr {$macro_power * 1e3}]]
puts $summary ""
puts $summary [format "%-5s %10s %17s %16s" Rail "Supply (V)" "Worst drop (mV)" "Worst drop (%)"]
puts $summary [join $drops \n]
close $summary
