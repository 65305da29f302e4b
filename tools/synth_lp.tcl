# gatesyn tools/synth_lp.tcl FILE_LIST SDC OUT_DIR flat
# The base script with register clock gating. synth.tcl is read as it stands, so the other builds
# keep what they read; its synthesize command is wrapped to set up gating before it runs and to
# write the hints for eqcheck after it.

# CLOCK GATING
# An enable of four bits or more gets an ICGx1_ASAP7_75t_R, since below that the gate's own clock
# pin and latch draw about what the held registers save. Enables that are late, untimed or on a
# timing exception keep their multiplexers. With the crossing bounds of dcc_func.sdc in place no
# register of the core units is gated, so the SDC given here is the generated synthesis copy
# without them (constraints/dcc_lp_synth.sdc). The gates' test enables come out tied low and are
# moved to scan_en by scripts/gate_test_enable.py.
rename synthesize base_synthesize
proc synthesize {args} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
    base_synthesize {*}$args
    if {[lsearch -exact $args -stages] >= 0} {
        write_hints [file join $::out_dir hints]
    }
}

source [file join [file dirname [info script]] synth.tcl]
