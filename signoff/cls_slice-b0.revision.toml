# cls_slice B0: the A0 slice less its north strip. The six copies sit in the
# same top, so every pin keeps the shape that A0 gave it.
#
# The logic cannot be held here. B0 is built from the same synthesis netlist
# as A0, but its own placement gives other scan chains (they are stitched by
# location) and its own repairs give other buffers and sizes, and the frozen
# check compares with one start database only, A0's layout: with "logic"
# kept it found 4,006 registers whose cell or an input differs (run 67).
# Equivalence with the synthesis netlist (equiv) holds the logic instead.
[frozen]
start  = "build/cls_slice-a0/final.odb"
keep   = ["pins"]
reason = "B0 replaces A0 in the same top: the pins keep A0's shapes and layers"
