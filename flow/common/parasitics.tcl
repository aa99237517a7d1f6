# ==============================================================================
# parasitics.tcl                  Extraction of a routed database
# ==============================================================================

# The technology LEF gives the cuts no resistance, so the extractor would
# count none. The kit's RC file states each cut's resistance in kilohms for
# the estimates; the same figures go on the technology's cut layers.
proc apply_kit_cut_resistance {} {
    global platform_dir
    set tech [ord::get_db_tech]
    set file [open $platform_dir/setRC.tcl]
    set count 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
            set layer [$tech findLayer $cut]
            if {$layer eq "NULL"} {
                error "the kit's RC file names cut $cut, which the technology lacks"
            }
            $layer setResistance [expr {$kohm * 1000.0}]
            incr count
        }
    }
    close $file
    if {$count == 0} {
        error "no cut resistance found in $platform_dir/setRC.tcl"
    }
}

# Extraction for a session that routes no more: the extractor rewrites the
# nets' wires into its own order, which a later detailed route in the same
# session misreads, so a session that routes reads SPEF instead. The
# extractor's result does not reach the timer by itself (a slice's mean clock
# arrival stayed at 183.2 ps, as with no wires at all), so it is written to
# the SPEF file given and read back for each corner named (280.1 ps then).
proc extract_routed {spef corners} {
    global platform_dir
    apply_kit_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    if {[llength $corners]} {
        read_routed_parasitics $spef $corners
    }
}

# The same parasitics for every corner of the session. Read once, they would
# reach only the first corner.
proc read_routed_parasitics {spef {corners {ss ff}}} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
