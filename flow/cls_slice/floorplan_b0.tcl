# ==============================================================================
# floorplan_b0.tcl                     B0 slice plan: A0's, with capped pockets
# ==============================================================================
# floorplan.tcl draws B0's outline (the north strip removed) and writes the
# database. Below each bucket lies a strip as tall as the field band's offset,
# closed by the bucket above and the die edge below. Its cells' wires, the
# ring pins' and the bucket's read data all leave it past the bucket's corner.
# B0's first global route overflowed there by 15 tracks (M4 4, M5 8, M6 3, in
# the gcell column at x 32.5 um, y 1 to 7 um), with cells filling 41% of the
# west strip; A0's cells fill 36% of it and A0 routed there. In B0 cells may
# fill a fifth of each strip.
#
# With those strips capped, the second global route overflowed by 14 tracks
# (M2 2, M4 4, M5 6, M6 2) at the next pinch up: the 2.9 um strip between the
# top of the bucket stacks and the mapper band, where the mapper's macros
# overhang the field channel's edges (region leaf B to x 30.34 um against the
# bucket's 33.25, rule leaf 0 to 85.76 against 82.85). The routes between the
# field channel and the mapper's channels A and B pass there, at x 30.8 to
# 34.2 and 83.8 um. Cells may fill a fifth of that strip too.

source flow/cls_slice/floorplan.tcl

create_blockage -region [list 0 0 $bucket_width $field_bottom] -max_density 20
create_blockage -region [list $east_x 0 $width $field_bottom] -max_density 20
set field_top [top_edge $dst_bucket]
create_blockage -region [list 0 $field_top $width $mapper_bottom] -max_density 20
puts [format "pockets: x 0 to %.2f and %.2f to %.2f um, y 0 to %.2f um, 20%% density" \
          $bucket_width $east_x $width $field_bottom]
puts [format "band gap: y %.3f to %.3f um, 20%% density" $field_top $mapper_bottom]

# B0's mapper channels hold about half their area in cells, against 40% in
# A0. Its first global route at the 110.7 um width overflowed by one track in
# two gcells beside region leaf B's pins (x 27.4 um, y 107 and 117 um), where
# cells filled 39% of the 2 um at the pin edge and A0's filled 22%. In B0 the
# mapper macros' pin-edge keep-out is 2 um deep.
set extra_depth 1.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "fakeram7_64x256"} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / 1e3}]
    set y1 [expr {[$box yMax] / 1e3}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] / 1e3 + 1.0}]
    } else {
        set x0 [expr {[$box xMin] / 1e3 - 1.0 - $extra_depth}]
    }
    create_blockage -region [list $x0 $y0 [expr {$x0 + $extra_depth}] $y1] -max_density 25
}

write_db $::env(OUTPUT)
