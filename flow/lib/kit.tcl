# ASAP7 VIEWS
# The Makefile lists the kit's files; the SRAM views have a typical corner only, so timing
# through them is an estimate at every corner.

proc read_kit {} {
    foreach lef $::env(KIT_LEFS) {
        read_lef $lef
    }
    read_kit_libs
}

# Repairs obey the same barred cells as synthesis.
proc read_kit_libs {} {
    foreach lib $::env(KIT_LIBS) {
        read_liberty $lib
    }
    set_dont_use $::env(DONT_USE)
}

proc read_kit_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc make_kit_tracks {} {
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}
