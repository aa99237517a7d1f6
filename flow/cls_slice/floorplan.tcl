# ==============================================================================
# floorplan.tcl                       Slice outline, macros, keep-outs and taps
# ==============================================================================

source flow/common/asap7.tcl
read_kit_lefs
read_kit_libs

read_verilog $::env(INPUT)
link_design cls_slice

set block [ord::get_db_block]
set rev   $::env(REV)
if {$rev ni {a0 b0}} {
    error "REV must be a0 or b0, not $rev"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Band heights come from the macro stacks. The width holds the macros plus the
# cell area at 46% in A0; B0 keeps the width and loses the north strip. The
# cell area is that of the routed slice of the frozen netlist (sign-off run 46:
# 4,399 um2, the synthesis's 3,510 um2 with the scan swap, repair, the
# SRAM-input hold buffers and the clock tree added).
set cell_area   4399.0
set utilization 0.46
set a0_height   200.0
set b0_line     190.0
set height      [expr {$rev eq "b0" ? $b0_line : $a0_height}]

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set width_step 0.54
set width [expr {ceil(($macro_area + $cell_area / $utilization) / $a0_height / $width_step - 0.5) * $width_step}]

# Rows start one row up, so that the first VSS rail and its vias lie inside
# the die.
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0    $width $height] \
    -core_area [list 0 0.27 $width $height]
source $platform_dir/openRoad/make_tracks.tcl
apply_kit_settings

puts [format "outline %.2f x %.2f um (rev %s), macros %.1f um2" $width $height $rev $macro_area]

# ------------------------------------------------------------------------------
# Macro lookup
# ------------------------------------------------------------------------------
# Each role is a master and an instance-name expression, and must match
# exactly one instance.
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $master_name $pattern matched [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]
}

# M4 pins sit on the track grid when the macro's y is a multiple of the M4
# pitch. x stays on the manufacturing grid, so that neighbours abut exactly.
proc place_sram {inst x y orient} {
    set x [expr {round($x * 1000) / 1000.0}]
    set y [expr {round($y / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set src_bucket    [find_macro fakeram7_64x256 {^u_src_ip/}]
set dst_bucket    [find_macro fakeram7_64x256 {^u_dst_ip/}]
set sport_bucket  [find_macro fakeram7_64x256 {^u_src_port/}]
set dport_bucket  [find_macro fakeram7_64x256 {^u_dst_port/}]
set pair_a_desc   [find_macro fakeram_256x128 {^u_pair_a/}]
set pair_b_desc   [find_macro fakeram_256x128 {^u_pair_b/}]
set final_desc    [find_macro fakeram_256x128 {^u_final/}]
set region_leaf_a [find_macro fakeram7_256x32 {^u_pair_a/}]
set region_leaf_b [find_macro fakeram7_256x32 {^u_pair_b/}]
set rule_leaf_lo  [find_macro fakeram_256x64  {^u_final/.*\\?\[0\\?\]}]
set rule_leaf_hi  [find_macro fakeram_256x64  {^u_final/.*\\?\[1\\?\]}]

# ------------------------------------------------------------------------------
# Stacked macros
# ------------------------------------------------------------------------------
# Each SRAM's M4 obstruction covers the whole macro, so the lower macro of a
# stack is wide metal along its top edge and needs 72 nm to any M4 wire. The
# lowest pin of the upper macro (rd_out[0]) starts 48 nm above its edge, so
# abutted, the wire on that pin stands only 48 nm from the lower macro. One M4
# pitch between the two gives 96 nm and keeps the upper macro's pins on track.
# The leaf stacks then end 36 nm above the descriptors, in the margin band.
set stack_gap 0.048

proc top_edge {inst} {
    expr {[[$inst getBBox] yMax] / 1e3}
}

# ------------------------------------------------------------------------------
# Field search band
# ------------------------------------------------------------------------------
# Address buckets face east from the west edge, port buckets face west from the
# east edge, and the separators and comparators fill the channel between.
set field_bottom 7.0
lassign [macro_size $src_bucket] bucket_width
set east_x [expr {$width - $bucket_width}]

place_sram $src_bucket   0       $field_bottom MY
place_sram $sport_bucket $east_x $field_bottom R0
place_sram $dst_bucket   0       [expr {[top_edge $src_bucket] + $stack_gap}]   MY
place_sram $dport_bucket $east_x [expr {[top_edge $sport_bucket] + $stack_gap}] R0

# ------------------------------------------------------------------------------
# Mapper band
# ------------------------------------------------------------------------------
# West to east: descriptor A, channel A, region leaves, final descriptor,
# channel F, rule leaves, channel B, descriptor B. Each channel has the pins of
# the macros on both of its sides.
set mapper_bottom 103.5
lassign [macro_size $pair_a_desc]   desc_width desc_height
lassign [macro_size $region_leaf_a] leaf_width
lassign [macro_size $rule_leaf_lo]  rule_width
set channel [expr {($width - 3 * $desc_width - $leaf_width - $rule_width) / 3.0}]

set leaf_x  [expr {$desc_width + $channel}]
set final_x [expr {$leaf_x + $leaf_width}]
set rule_x  [expr {$final_x + $desc_width + $channel}]
set desc_b_x [expr {$width - $desc_width}]

place_sram $pair_a_desc   0         $mapper_bottom MY
place_sram $region_leaf_b $leaf_x   $mapper_bottom R0
place_sram $final_desc    $final_x  $mapper_bottom MY
place_sram $rule_leaf_lo  $rule_x   $mapper_bottom R0
place_sram $pair_b_desc   $desc_b_x $mapper_bottom R0
place_sram $region_leaf_a $leaf_x   [expr {[top_edge $region_leaf_b] + $stack_gap}] R0
place_sram $rule_leaf_hi  $rule_x   [expr {[top_edge $rule_leaf_lo] + $stack_gap}]  R0

puts [format "mapper channels %.2f um" $channel]

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   0.54 \
    -halo_width_y   0.27

# ------------------------------------------------------------------------------
# Pin-edge keep-outs
# ------------------------------------------------------------------------------
# The buckets have a pin on every M4 track and get 3 um of escape; the mapper
# macros' pins are sparse and get 1 um. Cells may fill a quarter of each strip.
proc pin_edge_keepout {inst depth} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1e3}]
    set x1 [expr {[$box xMax] / 1e3}]
    set y0 [expr {[$box yMin] / 1e3}]
    set y1 [expr {[$box yMax] / 1e3}]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -region [list $x1 $y0 [expr {$x1 + $depth}] $y1] -max_density 25
    } else {
        create_blockage -region [list [expr {$x0 - $depth}] $y0 $x0 $y1] -max_density 25
    }
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        pin_edge_keepout $inst 3.0
    } elseif {[[$inst getMaster] isBlock]} {
        pin_edge_keepout $inst 1.0
    }
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_db $::env(OUTPUT)
