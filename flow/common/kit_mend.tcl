# ==============================================================================
# kit_mend.tcl              Kit timing views with the clock gate's arc mended
# ==============================================================================
# The kit's clock gate (ICGx*) has a falling-only arc from CLK to GCLK whose
# condition is "(ENA) + (!ENA * SE)". Where the constraints hold SE high, as
# shift mode's test_mode does, the timer takes that condition as met, uses the
# conditional arc and drops the default ones, so no rising edge passes the
# gate and the registers behind it get no clock edge that they capture on.
# Sign-off times with copies of the kit's views in which that condition is
# removed; read_kit_libs_mended reads the same copies, written here from the
# kit's files at each session, so that shift mode is timed through the gates
# as sign-off times it. In functional mode, with SE low and ENA free, the
# condition never holds, and both views time alike.
#
# The copies go to KIT_MEND_DIR (default build/kit_liberty), each written to
# a file of its own and renamed into place, since sessions run side by side.
# A copy in which the condition is not found fails the session: a kit whose
# view has changed must be read again before it is trusted.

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
