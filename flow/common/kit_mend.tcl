# ==============================================================================
# kit_mend.tcl              Kit timing views with the clock gate's arc mended
# ==============================================================================
# The kit's clock gate has a falling-only CLK to GCLK arc with the condition
# "(ENA) + (!ENA * SE)". With SE held high (shift mode), OpenSTA takes the
# condition as met and drops the default arcs, so no rising edge reaches
# the gated registers. Sign-off times with copies that lack the condition,
# and these are the same copies. Each is written to its own file and renamed
# into place, since sessions run side by side.

source flow/common/asap7.tcl

proc mended_seq_lib {path} {
    set dir [expr {[info exists ::env(KIT_MEND_DIR)] && $::env(KIT_MEND_DIR) ne "" ?
                   $::env(KIT_MEND_DIR) : "build/kit_liberty"}]
    file mkdir $dir
    set file [open $path]
    set text [read $file]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        error "kit_mend: no clock gate condition to mend in $path"
    }
    set copy [file join $dir [file tail $path]]
    set temporary $copy.[pid]
    set file [open $temporary w]
    puts -nonewline $file $text
    close $file
    file rename -force $temporary $copy
    puts "kit_mend: [file tail $path], $count clock gate arcs mended"
    return $copy
}

# As read_kit_libs, with the sequential views mended.
proc read_kit_libs_mended {{corners {ss ff}}} {
    global platform_dir srams
    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        foreach vt {LVT RVT SLVT} {
            foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                           SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
                set name asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
                set path $platform_dir/lib/NLDM/$name
                if {[string match *SEQ_* $name]} {
                    set path [mended_seq_lib $path]
                }
                read_liberty -corner $corner $path
            }
        }
        foreach sram $srams {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
        }
    }
}
