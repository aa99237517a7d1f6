# ==============================================================================
# balance_swap.tcl     What each clock stage's swap does to the balance, flat
# ==============================================================================
# Usage: CORNER=ss|ff TOP_NETLIST=v TOP_SPEF=spef SLICE_NETLIST=v
#        SLICE_SPEF=spef SDC=sdc OUTPUT=table [MEASURE=base|moves]
#        sta -no_init -exit flow/spurix_cls/balance_swap.tcl
#
# One corner in one session, as the clock balance check reads it
# (checks/flat_session.tcl, checks/port_registers.tcl). The table gives each
# level's mean arrival at its port registers ("base LEVEL PS") and, with
# MEASURE=moves, what each threshold-voltage swap of one clock stage does to
# every level's mean ("move INSTANCE FLAVOUR LEVEL PS"), each swap tried
# alone from the present netlist and undone. The stages are the trunk's,
# which every slice's clock passes and the top's registers' does not, each
# slice's branch, and the delay elements ahead of the top's registers' tree,
# which are equal, so one of each present flavour stands for them all.
#
# The routed clock trim (clock_trim_routed.sh) chooses many swaps at once
# from effects measured before any of them, and these do not add exactly:
# on A0's top (run 93) its choice was predicted at 29.2 ps and measured at
# 32.4 ps. flow/spurix_cls/balance_choose.py takes one swap a round from
# these tables, whose effect is then the measured one.

proc fail {message} {
    puts "FAIL balance swap $::corner: $message"
    exit 1
}
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
proc show {text {limit 20}} {
    foreach line [lrange [split [string trimright $text] "\n"] 0 [expr {$limit - 1}]] {
        puts "  $line"
    }
}
foreach name {CORNER TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC OUTPUT} {
    if {[setting $name ""] eq ""} {
        puts "FAIL balance swap: $name is not set"
        exit 1
    }
}
set corner        $::env(CORNER)
set top_netlist   $::env(TOP_NETLIST)
set top_spef      $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef    $::env(SLICE_SPEF)
set sdc           $::env(SDC)
set measure       [setting MEASURE moves]
if {$corner ni {ss ff} || $measure ni {base moves}} {
    fail "CORNER must be ss or ff and MEASURE base or moves"
}

source checks/flat_session.tcl
set missing [loaded_unannotated $drivers]
if {[llength $missing]} {
    show [join $missing "\n"]
    fail "loaded drivers lack parasitics"
}
set ::clock_tree_built 1
read_sdc $sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    fail "no clock clk in $sdc"
}
source checks/port_registers.tcl

proc means {} {
    set result {}
    dict for {level figure} [level_figures $::levels] {
        dict set result $level [lindex $figure 1]
    }
    return $result
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
proc driver_of {pin} {
    set connected [$pin connected_pin_iterator]
    set driver ""
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_hierarchical] && [$other is_driver]} {
            set driver $other
        }
    }
    $connected finish
    return $driver
}
# The buffers from a pin back to the clock port, nearest first.
proc buffers_to_port {pin} {
    set found {}
    while {[set driver [driver_of $pin]] ne "" && ![$driver is_top_level_port]} {
        set inst [$driver instance]
        if {![regexp {^BUF} [get_property [get_lib_cells -of_objects $inst] name]]} break
        lappend found [get_full_name $inst]
        set pin [get_pins [get_full_name $inst]/A]
    }
    return $found
}
set to_slice {}
foreach slice $slices {
    dict set to_slice [get_full_name $slice] [buffers_to_port [get_pins [get_full_name $slice]/clk]]
}
set elements [lsort -dictionary [lmap cell [get_cells -quiet clk_registers_delay*] { get_full_name $cell }]]
if {![llength $elements]} {
    fail "no delay element ahead of the registers' tree (clk_registers_delay*)"
}
set to_top [buffers_to_port [get_pins [lindex $elements 0]/A]]
set shared {}
foreach stage [lindex [dict values $to_slice] 0] {
    set everywhere 1
    dict for {slice stages} $to_slice {
        if {$stage ni $stages} { set everywhere 0 }
    }
    if {$everywhere && $stage ni $to_top} {
        lappend shared $stage
    }
}
if {![llength $shared]} {
    fail "no clock stage is shared by every slice and not by the top's registers"
}
set candidates $shared
dict for {slice stages} $to_slice {
    foreach stage $stages {
        if {$stage ni $shared && $stage ni $to_top} { lappend candidates $stage }
    }
}
# One delay element of each present flavour.
proc flavour_of {inst} {
    set master [get_property [get_lib_cells -of_objects [get_cells $inst]] name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        fail "$inst is a $master, which has no threshold-voltage flavour"
    }
    return $vt
}
set element_flavours {}
foreach inst $elements {
    set vt [flavour_of $inst]
    if {![dict exists $element_flavours $vt]} {
        dict set element_flavours $vt $inst
        lappend candidates $inst
    }
}
proc twin {inst vt} {
    set master [get_property [get_lib_cells -of_objects [get_cells $inst]] name]
    regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} {
        fail "no library cell $name"
    }
    return [lindex $cells 0]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set table [open $::env(OUTPUT) w]
puts $table "# clock balance table, corner $corner, written by flow/spurix_cls/balance_swap.tcl"
set base [means]
dict for {level mean} $base {
    puts $table [format "base %s %.3f" $level $mean]
}
foreach slice [dict keys $to_slice] {
    puts [format "balance %s: %s %+.1f ps from the top's port registers" $corner $slice \
              [expr {[dict get $base $slice] - [dict get $base top]}]]
}
if {$measure eq "moves"} {
    puts "balance $corner: [llength $candidates] stages: [llength $shared] of the trunk,\
          [dict size $element_flavours] delay elements, the rest of the branches"
    foreach inst $candidates {
        set now [flavour_of $inst]
        set was [get_lib_cells -of_objects [get_cells $inst]]
        foreach vt {L R SL} {
            if {$vt eq $now} continue
            replace_cell [get_cells $inst] [twin $inst $vt]
            set after [means]
            replace_cell [get_cells $inst] $was
            dict for {level mean} $after {
                puts $table [format "move %s %s %s %.3f" $inst $vt $level [expr {$mean - [dict get $base $level]}]]
            }
        }
    }
    dict for {vt inst} $element_flavours {
        puts $table "elements $vt [join [lmap other $elements { expr {[flavour_of $other] eq $vt ? $other : [continue]} }] { }]"
    }
}
close $table
puts "balance $corner: table $::env(OUTPUT)"
