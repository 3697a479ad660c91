# Extraction of the layout in hand by OpenRCX, each corner in a process of its own,
# side by side. SPEFS pairs each corner of extraction_rules with its file.
proc extract_corners {folder spefs} {
    file mkdir $folder
    write_def $folder/extract.def
    set jobs {}
    set waits {}
    set index 0
    dict for {corner spef} $spefs {
        file delete -force $spef
        lappend jobs "EXTRACT_DEF=$folder/extract.def EXTRACT_RULES=[dict get $::extraction_rules $corner]\
            EXTRACT_SPEF=$spef $::extraction_command -no_init -no_splash -exit -threads 1 flow/extract.tcl\
            > $folder/extract.$corner.log 2>&1 & job$index=\$!"
        lappend waits "wait \$job$index"
        incr index
    }
    if {[catch {exec sh -c "[join $jobs {; }]; [join $waits { && }]"} message]} {
        error "extraction failed ($message), see $folder/extract.*.log"
    }
    dict for {corner spef} $spefs {
        if {![file exists $spef]} {
            error "extraction wrote no $spef, see $folder/extract.$corner.log"
        }
    }
    file delete $folder/extract.def
}
