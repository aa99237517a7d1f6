# ==============================================================================
# load_final.tcl                  Opens the routed top for its final views
# ==============================================================================
# The tree's balance buffers and their nets were given the same names
# (delaybuf_0_clk_delay1), which a Verilog netlist can't hold: a net that
# shares an instance's name takes the suffix _net.

source flow/spurix_cls/load.tcl

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} {
        error "net ${name}_net exists already, so net $name can't take that name"
    }
    $net rename ${name}_net
    incr renamed
}
puts "names: $renamed nets renamed apart from instances"
